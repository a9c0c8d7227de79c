# ----------------------------------------------------------------------------
# spare_flops.tcl
# Spare flip-flops to islands and chains, register-port cluster
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Island flip-flops
# ----------------------------------------------------------------------------

# The swap made each spare flip-flop anew and unplaced, and global placement
# put it near its island. It goes back to the slot that the floorplan kept.
set restored 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_i\d+_} [$inst getName]] || ![spare_is_flop $inst]} continue
  set slot [odb::dbStringProperty_find $block spare_slot:[$inst getName]]
  if {$slot eq "NULL" || ![spare_is_scan_flop $inst]} {
    error "spare flops: [$inst getName] has no slot or was not swapped"
  }
  lassign [$slot getValue] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr restored
}

# ----------------------------------------------------------------------------
# Register-port cluster
# ----------------------------------------------------------------------------

# The CONTROL and STATUS registers, where a late change most often lands,
# have their place only after global placement. The cluster is made here at
# their centroid, on legal sites clear of the fixed cells, and fixed, so that
# the legalizer moves the cells that global placement left there. Its
# flip-flops are made as scan flip-flops at once, since the swap is over.
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach inst [$block getInsts] {
  if {[regexp {^u_regport\.(control|status)\[\d+\]\$} [string map {\\ {}} [$inst getName]]]} {
    lassign [spare_centre [list $inst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr registers
  }
}
if {$registers == 0} {
  error "spare flops: no CONTROL or STATUS register found"
}
set clock_net [[$block findBTerm clk] getNet]
set cluster   [spare_create spare_rp $spare_cluster_cells $clock_net 1]
set taken     [spare_taken [[[lindex [$block getRows] 0] getSite] getHeight]]
spare_place $cluster [expr {$sum_x / $registers}] [expr {$sum_y / $registers}] 2.5 taken
lassign [spare_centre $cluster] x y
puts [format "spare flops: register-port cluster of %d cells at %.3f %.3f, centroid of %d registers at %.3f %.3f" \
  [llength $cluster] [expr {$x / $dbu}] [expr {$y / $dbu}] $registers \
  [expr {$sum_x / $registers / $dbu}] [expr {$sum_y / $registers / $dbu}]]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The stitcher banded each spare flip-flop into a chain by where global
# placement left it. Each is linked behind the nearest flip-flop of a core
# chain instead. The cluster's flip-flops take that flip-flop's scan enable.
set chain  [spare_chain_index]
set flops  [spare_chain_flops $chain]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [spare_is_flop $inst]} {
    lappend spares $inst
  }
}
set worst 0.0
foreach spare $spares {
  lassign [spare_nearest_chain_flop $spare $flops] flop distance
  if {$flop eq "NULL"} {
    error "spare flops: no chain flip-flop near [$spare getName]"
  }
  if {[[$spare findITerm SE] getNet] eq "NULL"} {
    [$spare findITerm SE] connect [[$flop findITerm SE] getNet]
  }
  spare_relink $spare $flop
  set worst [expr {max($worst, $distance)}]
}

set chain [spare_chain_index]
set flops [spare_chain_flops $chain]
foreach spare $spares {
  if {![spare_on_nearest_chain $spare $chain $flops]} {
    error "spare flops: [$spare getName] is not on the chain of its nearest chain flip-flop"
  }
}

# Flip-flops and tie nets are held from here through repair.
foreach spare $spares {
  $spare setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}

puts [format "spare flops: %d back on their slots, %d linked behind the nearest chain flip-flop (at most %.1f um away)" \
  $restored [llength $spares] [expr {$worst / $dbu}]]

# ----------------------------------------------------------------------------
# eco_mend.tcl
# Reset term of the register handshake's core start, by ECO on a routed layout
# ----------------------------------------------------------------------------

# C0 and D0 are laid out from the base netlist, synthesized from the RTL with
# eco/glt_base_rtl.patch, in which core_start is the AND3 of the synchronized
# request and the complements of busy_q and ack_q. This stage gives the routed
# database the RTL's core_start: the AND3 becomes an AND4 whose fourth input
# is the complement of the core reset (s2), so no core access starts in reset
# (specification, section 11.2). Every other cell stays where it is, and only
# the nets on the new cell's pins are routed again. The result is the stage's
# routed database, which the finish stage reads.

source flow/setup.tcl
source flow/eco_place.tcl

set ::clock_tree_built 1
load_design $::build/5_route.odb
set_max_transition 80 -clock_path [all_clocks]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc report_mend {title} {
  puts "mend: ---- $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

proc mend_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "mend: no instance $name"
  }
  return $inst
}

proc mend_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "mend: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc mend_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "mend: net [$net getName] has no driving cell"
}

# NET and every net that a chain of buffers drives from it, as a dict of net
# name to 1. Repair splits long nets with buffers, so each carries the value.
proc mend_buffered {net} {
  set found [dict create [$net getName] 1]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$load getMaster] getName]]} {
        continue
      }
      set out [mend_pin_net $load Y]
      if {![dict exists $found [$out getName]]} {
        dict set found [$out getName] 1
        lappend pending $out
      }
    }
  }
  return $found
}

# The outputs of the inverters that read any net of NETS
proc mend_inverted {nets} {
  set found [dict create]
  foreach name [dict keys $nets] {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(CK)?INV} [[$load getMaster] getName]]} {
        dict set found [[mend_pin_net $load Y] getName] 1
      }
    }
  }
  return $found
}

report_mend "base layout"

# ----------------------------------------------------------------------------
# The core start cell and the reset's complement
# ----------------------------------------------------------------------------

# The scan flip-flops have QN only, so ack_q and busy_q are read at QN as the
# complements that core_start takes, and the synchronized request through an
# inverter of its QN.
set ack_n   [mend_buffered [mend_pin_net [mend_inst {u_regport.u_cmd_cdc.ack_q$_DFFE_PP_}] QN]]
set busy_n  [mend_buffered [mend_pin_net [mend_inst {u_regport.u_cmd_cdc.busy_q$_DFFE_PP_}] QN]]
set request [mend_buffered [mend_pin_net [mend_inst {u_regport.u_cmd_cdc.u_req_sync.second_stage$_DFF_P_}] QN]]
set request [mend_inverted $request]
foreach name [dict keys $request] {
  set request [dict merge $request [mend_buffered [$block findNet $name]]]
}

set starts {}
foreach inst [$block getInsts] {
  if {![string match AND3* [[$inst getMaster] getName]]} {
    continue
  }
  set inputs {}
  foreach pin {A B C} {
    lappend inputs [[mend_pin_net $inst $pin] getName]
  }
  set matched 0
  foreach set [list $ack_n $busy_n $request] {
    foreach name $inputs {
      if {[dict exists $set $name]} {
        incr matched
        break
      }
    }
  }
  if {$matched == 3} {
    lappend starts $inst
  }
}
if {[llength $starts] != 1} {
  error "mend: [llength $starts] AND3 cells of the request, ~busy_q and ~ack_q, not one"
}
set start        [lindex $starts 0]
set start_name   [$start getName]
set start_master [[$start getMaster] getName]
set start_net    [mend_pin_net $start Y]
lassign [$start getLocation] start_x start_y
puts "mend: core start $start_name ($start_master) drives [$start_net getName]"

# The reset's complement is the QN of the reset synchronizer's last stage,
# which repair has split into a tree of buffered copies. The copy is chosen
# in the placement below.
set reset_register [mend_inst {u_core_reset.stage2$_DFF_P_}]
set reset_nets     [mend_buffered [mend_pin_net $reset_register QN]]
puts "mend: reset complement in [dict size $reset_nets] buffered copies"

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set start_cells   [dict create]
set start_fillers [eco_fillers]
foreach inst [$block getInsts] {
  if {![eco_is_physical [[$inst getMaster] getName]]} {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
}
puts "mend: [llength $start_fillers] fillers and decaps, [dict size $start_cells] cells"

# ----------------------------------------------------------------------------
# AND3 to AND4
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.20

global_route -start_incremental

# The AND4 of the same drive and threshold flavour takes the AND3's place,
# name and nets, and its D input takes the reset's complement.
regsub {^AND3} $start_master AND4 new_master_name
set new_master [[ord::get_db] findMaster $new_master_name]
if {$new_master eq "NULL"} {
  error "mend: no cell $new_master_name"
}
set start_orient [$start getOrient]
set pin_nets {}
foreach pin {A B C Y} {
  lappend pin_nets $pin [mend_pin_net $start $pin]
}
odb::dbInst_destroy $start
dict unset start_cells $start_name

set mended [odb::dbInst_create $block $new_master $start_name]
foreach {pin net} $pin_nets {
  [$mended findITerm $pin] connect $net
}
$mended setOrient $start_orient
$mended setLocation $start_x $start_y
$mended setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# Placement of the new cell
# ----------------------------------------------------------------------------

# Fillers and decaps are taken out and every other cell is locked, so that
# legalization moves only the new cell. The fillers and decaps clear of it
# are put back under their own names, and gaps take plain fillers.
eco_remove_fillers $start_fillers
dict for {name start_state} $start_cells {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

detailed_placement

set moved {}
dict for {name start_state} $start_cells {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex $start_state 2]
  }
  if {[lrange $start_state 0 1] ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "mend: legalization moved [llength $moved] other cells: [lrange $moved 0 4]"
}
lassign [$mended getLocation] mended_x mended_y
puts [format "mend: $start_name placed at (%.3f, %.3f) um, %.3f um from the AND3" \
  [expr {double($mended_x) / $units}] [expr {double($mended_y) / $units}] \
  [expr {double(abs($mended_x - $start_x) + abs($mended_y - $start_y)) / $units}]]

set box [$mended getBBox]
set fillers_dropped  [eco_restore_fillers $start_fillers \
  [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
set fillers_restored [expr {[llength $start_fillers] - [llength $fillers_dropped]}]
set fillers_added    [eco_fill_gaps MEND_FILLER_]

# ----------------------------------------------------------------------------
# The reset copy that the D input takes
# ----------------------------------------------------------------------------

# The copies far down the buffer tree arrive late, and those near its root
# lie far away. On estimated wires, the six copies with the least arrival at
# their driver plus 1 ps for each um from the new cell (x plus y) are tried
# in turn on the D input, and the one that leaves the most setup slack at D
# is kept, by name between equals.
estimate_parasitics -placement
set ranked {}
foreach name [dict keys $reset_nets] {
  set driver [mend_driver [$block findNet $name]]
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {double(abs($x - $mended_x) + abs($y - $mended_y)) / $units}]
  set pin      [sta::db_to_sta_pin $driver]
  set arrival  [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  lappend ranked [list [expr {$arrival + $distance}] $name $arrival $distance]
}
set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]

set d_pin     [$mended findITerm D]
set reset_net {}
set best      {}
foreach candidate [lrange $ranked 0 5] {
  lassign $candidate cost name arrival distance
  set net [$block findNet $name]
  $d_pin connect $net
  estimate_parasitics -placement
  set slack [get_property [get_pins $start_name/D] slack_max]
  $d_pin disconnect
  puts [format "mend: reset copy %-12s arrival %7.2f ps, %6.2f um away, setup slack at D %7.2f ps" \
    $name $arrival $distance $slack]
  if {$best eq "" || $slack > $best} {
    set best      $slack
    set reset_net $net
  }
}
$d_pin connect $reset_net
puts [format "mend: $start_name is now $new_master_name, D on [$reset_net getName] (%.2f ps by estimate)" $best]

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# The nets on the new cell's pins lose their wires and are routed again. All
# other wires stay as they were routed.
set rerouted [eco_unroute [list $start_name]]

global_route -end_incremental

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $::build/5_mend_drc.rpt \
  -verbose              1

check_antennas -report_file $::build/5_mend_antenna.rpt

puts "mend: cells replaced     1 ($start_master to $new_master_name)"
puts "mend: fillers restored   $fillers_restored"
puts "mend: fillers dropped    [llength $fillers_dropped]"
puts "mend: fillers added      $fillers_added"
puts "mend: nets rerouted      [llength $rerouted] ([join [lsort $rerouted] {, }])"

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

write_db  $::build/5_mend.odb
write_def $::build/5_mend.def

extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
write_spef $::build/5_mend.spef
read_spef  $::build/5_mend.spef
report_mend "mended layout, extracted"
report_checks -path_delay max -through [get_pins $start_name/Y] -format full_clock_expanded

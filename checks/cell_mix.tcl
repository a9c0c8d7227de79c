# ----------------------------------------------------------------------------
# cell_mix.tcl
# SLVT share of cells and hold-buffer share of area
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow libraries.tcl]

set design $::env(CHECK_DESIGN)
set logged [expr {[info exists ::env(LOGGED_HOLD_BUFFERS)] ? $::env(LOGGED_HOLD_BUFFERS) : ""}]

set slvt_limit_pct 25.0
set hold_limit_pct 8.0

set failures 0
proc fail {check message} {
  puts "FAIL $check: $message"
  incr ::failures
}

proc finish {} {
  exit [expr {$::failures > 0}]
}

if {![file isfile $design]} {
  fail cell_mix "no design $design"
  finish
}
if {![string is integer -strict $logged]} {
  fail hold_buffers "no count of inserted hold buffers from the stage logs"
  finish
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_db $design
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

# Taps, fillers and decaps have no function and are left out, as are the
# SRAMs. Hold repair names each buffer that it inserts holdN, the C0 step
# that puts hold cells behind the input ports names them port_hold_N, and no
# other step of the flow uses either name. Both count as hold buffers.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set cells        0
set slvt_cells   0
set cell_area    0.0
set hold_cells   0
set hold_area    0.0
set hold_largest 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
  if {[regexp {^(hold\d+|port_hold_\d+)$} [$inst getName]]} {
    if {![string match BUF* $name] && ![string match HB* $name]} {
      fail hold_buffers "[$inst getName] is a $name, not a buffer or hold cell"
    }
    incr hold_cells
    set hold_area    [expr {$hold_area + $area}]
    set hold_largest [expr {max($hold_largest, $area)}]
  }
}
if {$cells == 0} {
  fail cell_mix "no standard cells in $design"
  finish
}
puts [format "cell_mix: %s, %d standard cells, %.1f um2" [file tail $design] $cells $cell_area]

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set figure [format "%d of %d cells are SLVT, %.2f %% (target at most %.0f %%)" $slvt_cells $cells $slvt_pct $slvt_limit_pct]
if {$slvt_pct > $slvt_limit_pct} {
  fail slvt $figure
} else {
  puts "PASS slvt: $figure"
}

# ----------------------------------------------------------------------------
# Hold-buffer share
# ----------------------------------------------------------------------------

# The stage logs give how many hold buffers were inserted up to this stage.
# More buffers by name than logged means that the name rule takes in other
# cells, and the check fails. Fewer means that later repair took some out
# again, or that some hide under other names. The share is then judged with
# each missing buffer counted at the area of the largest hold buffer, which
# bounds it either way.
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%d hold buffers, %.1f um2, %.2f %% of the cell area (target at most %.0f %%)" \
  $hold_cells $hold_area $hold_pct $hold_limit_pct]
if {$hold_cells > $logged} {
  fail hold_buffers "$figure, but the stage logs report only $logged inserted"
} elseif {$hold_cells < $logged} {
  set missing  [expr {$logged - $hold_cells}]
  set bound    [expr {100.0 * ($hold_area + $missing * $hold_largest) / $cell_area}]
  set figure   [format "%s; the stage logs report %d inserted, and with the %d missing at %.3f um2 each the share is at most %.2f %%" \
    $figure $logged $missing $hold_largest $bound]
  if {$bound > $hold_limit_pct} {
    fail hold_buffers $figure
  } else {
    puts "PASS hold_buffers: $figure"
  }
} elseif {$hold_pct > $hold_limit_pct} {
  fail hold_buffers $figure
} else {
  puts "PASS hold_buffers: $figure"
}

finish

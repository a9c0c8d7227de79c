# ----------------------------------------------------------------------------
# readback.tcl
# Read-back of one hand-off view set in a fresh session
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

set design   glt
set view_set $::env(READBACK)
set handoff  $::env(HANDOFF_DIR)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode     [expr {[info exists ::env(MODE)]   ? $::env(MODE)   : "func"}]

switch $view_set {
  layout   -
  database {set session $view_set}
  liberty  {set session ${view_set}_$corner}
  netlist  {set session ${view_set}_${corner}_$mode}
  default  {error "readback: no view set $view_set"}
}

set output_dir $::env(READBACK_DIR)
file mkdir $output_dir
set facts    [open [file join $output_dir $session.facts] w]
set failures 0

# ----------------------------------------------------------------------------
# Facts and checks
# ----------------------------------------------------------------------------

# Each fact is one line of its key and values. The summary reads them back
# from the session's facts file, and a check line carries pass or fail.
proc fact {key args} {
  puts $::facts "$key [join $args]"
  puts "readback: $key [join $args]"
}

proc check {name condition detail} {
  if {[uplevel 1 [list expr $condition]]} {
    set result pass
  } else {
    set result fail
    incr ::failures
  }
  fact check $name $result $detail
}

proc write_ports {suffix ports} {
  set target [open [file join $::output_dir $::session.$suffix] w]
  foreach name [lsort [dict keys $ports]] {
    puts $target "$name [dict get $ports $name]"
  }
  close $target
}

proc handoff_file {name} {
  set path [file join $::handoff $name]
  if {![file readable $path]} {
    error "readback: no file $path"
  }
  return $path
}

# Up to five names in parentheses, for the detail of a check
proc first_names {names} {
  if {[llength $names] == 0} {
    return ""
  }
  set shown [lrange [lsort $names] 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return " ([join $shown {, }])"
}

proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_kit_libraries {corner} {
  foreach library [concat $::cell_libraries($corner) $::macro_libraries] {
    read_liberty $library
  }
}

proc is_physical {master_name} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]
}

fact session $session

# ----------------------------------------------------------------------------
# Abstract against the DEF
# ----------------------------------------------------------------------------

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc relative_box {box origin_x origin_y} {
  return [list [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
               [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
}

if {$view_set eq "layout"} {
  read_kit_lefs
  read_lef [handoff_file $design.lef]

  set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "readback: the LEF has no macro $design"
  }

  set lef_pins [dict create]
  foreach mterm [$master getMTerms] {
    dict set lef_pins [$mterm getName] \
      [list [string tolower [$mterm getIoType]] [$mterm getSigType] [relative_box [$mterm getBBox] 0 0]]
  }
  set lef_width  [$master getWidth]
  set lef_height [$master getHeight]
  fact lef_class [$master getType]
  fact lef_size  [microns $lef_width] [microns $lef_height]
  fact lef_area  [format %.1f [expr {$lef_width * $lef_height / double($dbu * $dbu)}]]
  fact lef_pins  [dict size $lef_pins]

  read_def [handoff_file $design.def]
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set die_x [$die xMin]
  set die_y [$die yMin]

  set def_pins [dict create]
  foreach bterm [$block getBTerms] {
    dict set def_pins [$bterm getName] \
      [list [string tolower [$bterm getIoType]] [$bterm getSigType] [relative_box [$bterm getBBox] $die_x $die_y]]
  }
  set def_width  [expr {[$die xMax] - $die_x}]
  set def_height [expr {[$die yMax] - $die_y}]
  fact def_design     [$block getName]
  fact def_size       [microns $def_width] [microns $def_height]
  fact def_area       [format %.1f [expr {$def_width * $def_height / double($dbu * $dbu)}]]
  fact def_pins       [dict size $def_pins]
  fact def_components [llength [$block getInsts]]

  check lef_size {$lef_width == $def_width && $lef_height == $def_height} \
    "LEF [microns $lef_width] x [microns $lef_height] um, DEF die [microns $def_width] x [microns $def_height] um"
  check lef_pin_count {[dict size $lef_pins] == [dict size $def_pins]} \
    "LEF [dict size $lef_pins], DEF [dict size $def_pins]"

  set lef_only {}
  set def_only {}
  set direction_differs {}
  set shape_differs {}
  dict for {name pin} $lef_pins {
    if {![dict exists $def_pins $name]} {
      lappend lef_only $name
      continue
    }
    set def_pin [dict get $def_pins $name]
    if {[lrange $pin 0 1] ne [lrange $def_pin 0 1]} {
      lappend direction_differs $name
    }
    # Supply pins are compared by name and use only, since the abstract may
    # draw them other than the DEF's special wires.
    if {[lindex $pin 1] eq "SIGNAL" && [lindex $pin 2] ne [lindex $def_pin 2]} {
      lappend shape_differs $name
    }
  }
  dict for {name pin} $def_pins {
    if {![dict exists $lef_pins $name]} {
      lappend def_only $name
    }
  }
  check lef_pin_names {[llength $lef_only] == 0 && [llength $def_only] == 0} \
    "[llength $lef_only] only in the LEF[first_names $lef_only], [llength $def_only] only in the DEF[first_names $def_only]"
  check lef_pin_directions {[llength $direction_differs] == 0} \
    "[llength $direction_differs] differ[first_names $direction_differs]"
  check lef_pin_shapes {[llength $shape_differs] == 0} \
    "[llength $shape_differs] signal pins differ in place[first_names $shape_differs]"

  set ports [dict create]
  dict for {name pin} $lef_pins {
    if {[lindex $pin 1] eq "SIGNAL"} {
      dict set ports $name [lindex $pin 0]
    }
  }
  fact lef_signal_pins [dict size $ports]
  write_ports lef_ports $ports

  set def_ports [dict create]
  dict for {name pin} $def_pins {
    if {[lindex $pin 1] eq "SIGNAL"} {
      dict set def_ports $name [lindex $pin 0]
    }
  }
  write_ports def_ports $def_ports
}

# ----------------------------------------------------------------------------
# Database and its dont_touch marks
# ----------------------------------------------------------------------------

# MARKS names what the revision's flow or ECO left: none, the frozen set of
# registers, SRAMs and every cell and net of the clock network, or the spare
# cells (spare_*), which D0 marks so that repair leaves them alone.
if {$view_set eq "database"} {
  set expected_marks $::env(MARKS)
  if {$expected_marks ni {none frozen spares}} {
    error "readback: MARKS is none, frozen or spares, not $expected_marks"
  }

  read_kit_libraries slow
  read_db [handoff_file $design.odb]
  set block [ord::get_db_block]

  fact db_design [$block getName]
  fact db_pins   [llength [$block getBTerms]]

  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }

  set clock_nets    0
  set clock_cells   [dict create]
  set marked_nets   0
  set unmarked_nets 0
  foreach net [$block getNets] {
    set is_clock [expr {[$net getSigType] eq "CLOCK"}]
    if {[$net isDoNotTouch]} {
      incr marked_nets
    } elseif {$is_clock} {
      incr unmarked_nets
    }
    if {!$is_clock} {
      continue
    }
    incr clock_nets
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }

  # Every cell falls into the first kind that fits it.
  set kinds {sram register clock_gate clock_network physical other}
  foreach kind $kinds {
    set count($kind)  0
    set marked($kind) 0
  }
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind sram
    } elseif {[dict exists $registers $name]} {
      set kind register
    } elseif {[regexp {^ICG} [$master getName]]} {
      set kind clock_gate
    } elseif {[dict exists $clock_cells $name]} {
      set kind clock_network
    } elseif {[is_physical [$master getName]]} {
      set kind physical
    } else {
      set kind other
    }
    incr count($kind)
    if {[$inst isDoNotTouch]} {
      incr marked($kind)
    }
  }

  set total_cells  0
  set total_marked 0
  foreach kind $kinds {
    fact cells_$kind $count($kind) marked $marked($kind)
    incr total_cells  $count($kind)
    incr total_marked $marked($kind)
  }
  fact db_components $total_cells
  fact db_logic_cells [expr {$total_cells - $count(physical)}]
  fact marked_cells $total_marked
  fact clock_nets   $clock_nets
  fact marked_nets  $marked_nets

  set frozen_kinds {sram register clock_gate clock_network}
  if {$expected_marks eq "none"} {
    check marks {$total_marked == 0 && $marked_nets == 0} \
      "$total_marked cells and $marked_nets nets marked, none expected"
  } elseif {$expected_marks eq "spares"} {
    # Every spare is marked and nothing else, but for nets that join spares
    # alone, such as a spare island's tie nets.
    set spares        0
    set marked_spares 0
    set stray_cells   {}
    foreach inst [$block getInsts] {
      set is_spare [string match spare_* [$inst getName]]
      incr spares $is_spare
      if {[$inst isDoNotTouch]} {
        if {$is_spare} {
          incr marked_spares
        } else {
          lappend stray_cells [$inst getName]
        }
      }
    }
    set stray_nets {}
    foreach net [$block getNets] {
      if {![$net isDoNotTouch]} {
        continue
      }
      set others [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {![string match spare_* [[$iterm getInst] getName]]} {
          incr others
        }
      }
      if {$others > 0} {
        lappend stray_nets [$net getName]
      }
    }
    fact spare_cells $spares marked $marked_spares
    set cells_detail "$marked_spares of $spares spare cells marked, [llength $stray_cells] other cells marked[first_names $stray_cells]"
    set nets_detail  "$marked_nets nets marked, [llength $stray_nets] of them reach other cells or ports[first_names $stray_nets]"
    check marks {$spares > 0 && $marked_spares == $spares && [llength $stray_cells] == 0 && [llength $stray_nets] == 0} \
      "$cells_detail, $nets_detail"
  } else {
    set frozen_cells 0
    set frozen_marked 0
    foreach kind $frozen_kinds {
      incr frozen_cells  $count($kind)
      incr frozen_marked $marked($kind)
    }
    set stray [expr {$total_marked - $frozen_marked}]
    check marks {$frozen_marked == $frozen_cells && $stray == 0 && $unmarked_nets == 0 && $marked_nets == $clock_nets} \
      "$frozen_marked of $frozen_cells frozen cells marked, $stray other cells marked, $marked_nets of $clock_nets clock nets marked"
  }
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The model is placed in a wrapper with every port passed through, so that
# each arc is evaluated at one input transition and one load, as the chip
# team's top will use it.
set input_transition 20
set output_load      5

# Representative ports: name, kind and the clock of their arcs. A reset has
# a setup arc only, since its hold check is dropped in the constraints.
set representatives {
  pg_in    pg_in_tdata[0]   input   clk
  pg_in    pg_in_tready     output  clk
  pg_out   pg_out_tdata[0]  output  clk
  pg_out   pg_out_tready    input   clk
  nd_in    nd_in_data[0]    input   clk
  nd_in    nd_in_ready      output  clk
  nd_out   nd_out_data[0]   output  clk
  nd_out   nd_out_ready     input   clk
  rp       rp_wdata[0]      input   reg_clk
  rp       rp_rdata[0]      output  reg_clk
  scan     scan_in[0]       input   clk
  scan     scan_out[0]      output  clk
  scan     scan_in[32]      input   reg_clk
  scan     scan_out[32]     output  reg_clk
  resets   rst_n            reset   clk
  resets   reg_rst_n        reset   reg_clk
  clocks   clk              clock   clk
  clocks   reg_clk          clock   reg_clk
}

proc edge_role {edge} {
  regexp {^\S+ -> \S+ (.*)$} [get_full_name $edge] -> role
  return $role
}

# Largest and smallest value over the rise and fall arcs of some edges
proc edge_span {edges} {
  set values {}
  foreach edge $edges {
    foreach property {delay_max_rise delay_max_fall delay_min_rise delay_min_fall} {
      set value [get_property $edge $property]
      if {$value ne ""} {
        lappend values $value
      }
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  set values [lsort -real $values]
  return [list [format %.1f [lindex $values 0]] [format %.1f [lindex $values end]]]
}

proc or_none {value} {
  return [expr {$value eq "" ? "none" : $value}]
}

proc edges_by_role {from to role} {
  set found {}
  foreach edge [get_timing_edges -from $from -to $to] {
    if {[edge_role $edge] eq $role} {
      lappend found $edge
    }
  }
  return $found
}

if {$view_set eq "liberty"} {
  read_kit_lefs
  read_lef [handoff_file $design.lef]
  read_kit_libraries $corner
  read_liberty [handoff_file ${design}_$corner.lib]

  set library_name ${design}_$corner
  if {[llength [get_libs -quiet $library_name]] != 1} {
    error "readback: the Liberty holds no library $library_name"
  }
  set cell [get_lib_cells -quiet $library_name/$design]
  if {[llength $cell] != 1} {
    error "readback: the library $library_name has no cell $design"
  }
  fact library $library_name
  fact cell_area [format %.1f [get_property $cell area]]

  set ports  [dict create]
  set clocks {}
  set buses  [dict create]
  foreach pin [get_lib_pins $library_name/$design/*] {
    set name      [get_name $pin]
    set direction [get_property $pin direction]
    dict set ports $name $direction
    if {[get_property $pin is_clock]} {
      lappend clocks $name
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      if {![dict exists $buses $base] || [dict get $buses $base] <= $index} {
        dict set buses $base [expr {$index + 1}]
      }
    }
  }
  fact liberty_ports [dict size $ports]
  fact clock_pins {*}[lsort $clocks]
  write_ports liberty_ports $ports
  check clock_pins {[lsort $clocks] eq {clk reg_clk}} "clock pins [lsort $clocks]"

  set wrapper [file join $output_dir ${design}_readback_$corner.v]
  set names {}
  dict for {name direction} $ports {
    if {![regexp {\[} $name]} {
      lappend names $name
    }
  }
  set names [concat $names [dict keys $buses]]
  set target [open $wrapper w]
  puts $target "module ${design}_readback ([join $names {, }]);"
  dict for {name direction} $ports {
    if {![regexp {\[} $name]} {
      puts $target "  $direction $name;"
    }
  }
  dict for {base width} $buses {
    puts $target "  [dict get $ports ${base}\[0\]] \[[expr {$width - 1}]:0\] $base;"
  }
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  puts $target "  $design u_$design ([join $connections {, }]);"
  puts $target "endmodule"
  close $target

  read_verilog $wrapper
  link_design ${design}_readback
  set_input_transition $input_transition [all_inputs]
  set_load             $output_load      [all_outputs]
  fact arc_condition input_transition $input_transition load $output_load

  # Every port has an arc of its kind. scan_en has none, since the model
  # comes from the functional mode, which holds it at 0.
  set without_arc {}
  dict for {name direction} $ports {
    set pin   [get_pins u_$design/$name]
    set roles {}
    foreach edge [get_timing_edges -to $pin] {
      lappend roles [edge_role $edge]
    }
    if {$name in {clk reg_clk}} {
      set needed period
    } elseif {$direction eq "input"} {
      set needed setup
    } else {
      set needed "Reg Clk to Q"
    }
    if {$needed ni $roles} {
      lappend without_arc $name
    }
  }
  fact ports_without_arc [llength $without_arc] {*}[lsort $without_arc]
  check port_arcs {$without_arc eq {scan_en}} \
    "[llength $without_arc] ports without an arc of their kind[first_names $without_arc]"

  foreach {group name kind clock} $representatives {
    set pin       [get_pins u_$design/$name]
    set clock_pin [get_pins u_$design/$clock]
    switch $kind {
      input {
        set setup [edge_span [edges_by_role $clock_pin $pin setup]]
        set hold  [edge_span [edges_by_role $clock_pin $pin hold]]
        fact arc $group $name $clock setup [or_none [lindex $setup end]] hold [or_none [lindex $hold end]]
        check arc_$name {[llength $setup] && [llength $hold]} "setup $setup hold $hold"
      }
      reset {
        set setup [edge_span [edges_by_role $clock_pin $pin setup]]
        set hold  [edge_span [edges_by_role $clock_pin $pin hold]]
        fact arc $group $name $clock setup [or_none [lindex $setup end]] hold [or_none [lindex $hold end]]
        check arc_$name {[llength $setup] && ![llength $hold]} "setup $setup hold $hold"
      }
      output {
        set delay [edge_span [edges_by_role $clock_pin $pin "Reg Clk to Q"]]
        fact arc $group $name $clock clock_to_output_min [or_none [lindex $delay 0]] clock_to_output_max [or_none [lindex $delay end]]
        check arc_$name {[llength $delay]} "clock to output $delay"
      }
      clock {
        set period [edge_span [edges_by_role $pin $pin period]]
        set width  [edge_span [edges_by_role $pin $pin width]]
        fact arc $group $name $clock minimum_period [or_none [lindex $period end]] pulse_width [or_none [lindex $width end]]
        check arc_$name {[llength $period] && [llength $width]} "period $period width $width"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------

if {$view_set eq "netlist"} {
  read_kit_lefs
  read_kit_libraries $corner
  read_verilog [handoff_file $design.v]
  link_design $design

  set ports [dict create]
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  write_ports netlist_ports $ports
  fact netlist_ports [dict size $ports]
  fact netlist_cells [llength [get_cells *]]

  set unlinked {}
  foreach cell [get_cells *] {
    if {[get_lib_cells -quiet */[get_property $cell ref_name]] eq ""} {
      lappend unlinked [get_full_name $cell]
    }
  }
  check netlist_link {[llength $unlinked] == 0} \
    "[llength $unlinked] cells without a library cell[first_names $unlinked]"

  read_spef [handoff_file ${design}_$corner.spef]

  # A driver whose net has no load carries no parasitics (a tie cell left
  # without a load, say), so only drivers with loads count as unannotated.
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set unannotated {}
  set loadless    {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    # An output pin that the netlist leaves unconnected has no net and no
    # load either.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      lappend loadless $pin_name
    } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
      lappend loadless $pin_name
    } else {
      lappend unannotated $pin_name
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> reported]} {
    error "readback: no annotation summary in the parasitics report"
  }
  fact spef_unannotated_drivers $reported loadless [llength $loadless]
  check spef_annotation {[llength $unannotated] == 0 && $reported == [llength $unannotated] + [llength $loadless]} \
    "$reported unannotated drivers, [llength $loadless] of them without a load[first_names $loadless]"

  read_sdc [handoff_file ${design}_$mode.sdc]
  foreach clock [all_clocks] {
    fact clock [get_name $clock] [get_property $clock period]
  }
  check sdc_clocks {[llength [all_clocks]] == 2} "[llength [all_clocks]] clocks"

  fact worst_setup_slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  fact worst_hold_slack  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

fact failures $failures
close $facts
if {$failures > 0} {
  error "readback: $failures checks of $session failed"
}

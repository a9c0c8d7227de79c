# ----------------------------------------------------------------------------
# eco_b0.tcl
# B0 hold and transition repair on the routed A0 layout
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/eco_place.tcl
source tools/eco_hooks.tcl

set start_db   $::env(START_DB)
set start_spef [file rootname $start_db].spef

# The functional B0 constraints are read with scan_en left free, as in the
# layout constraints, so that hold repair also sees the shift paths.
set ::clock_tree_built 1
set ::sdc_file constraints/glt_b0_func.sdc
load_design $start_db
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$::core_edge 0 [get_ports scan_en]
set_max_transition 80 -clock_path [all_clocks]
set_propagated_clock [all_clocks]

read_spef $start_spef

proc report_eco {title} {
  puts "eco: ---- $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -corner slow -path_delay max -group_path_count 3 -format end
  report_checks -corner fast -path_delay min -group_path_count 3 -format end
}

report_eco "A0 layout, B0 constraints"

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

set start_cells    [dict create]
set start_fillers  [eco_fillers]
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![eco_is_physical $master_name]} {
    dict set start_cells [$inst getName] \
      [list $master_name {*}[$inst getLocation] [$inst getPlacementStatus]]
    if {![$master isBlock]} {
      incr standard_cells
    }
  }
}
set cell_count [dict size $start_cells]
puts "eco: [llength $start_fillers] fillers and decaps, $cell_count cells, $standard_cells standard cells"

# ----------------------------------------------------------------------------
# Frozen objects
# ----------------------------------------------------------------------------

# Flip-flops, clock gates, SRAMs and every cell and net of the clock network
# are kept as they are. Repair may still buffer the data nets that they drive.
set_dont_touch [all_registers -cells]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
  }
}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  incr clock_nets
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}
set frozen_cells 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    incr frozen_cells
  }
}
puts "eco: $frozen_cells cells and $clock_nets clock nets frozen"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.20

global_route -start_incremental

# On the first B0 layout, sign-off read up to 6.3 % more slew than the router
# on pins from 60 ps up, and up to 3.3 ps less hold slack between registers.
# Each margin covers that and keeps a reserve of about 1.2 ps, and ends that
# already meet it get no padding.
set slew_margin 7.5
set hold_margin 4.5

repair_design -slew_margin $slew_margin
eco_repair_hold $hold_margin

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# Fillers and decaps are taken out and every unchanged cell is locked, so
# that legalization moves only new and resized cells. The fillers that stay
# clear of those cells are put back under their own names afterwards.
eco_remove_fillers $start_fillers

# Hold repair makes room for a cell that it enlarges by shifting the cells
# beside it, flip-flops included, because the fillers still fill the rows at
# that point. Every A0 cell therefore goes back to its A0 location first.
set added    {}
set resized  {}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[eco_is_physical [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  set start [dict get $start_cells $name]
  if {[lrange $start 1 2] ne [$inst getLocation]} {
    $inst setLocation {*}[lrange $start 1 2]
    incr restored
  }
  if {[lindex $start 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: $restored cells shifted by repair are back at their A0 locations"
set removed {}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}

detailed_placement

set moved {}
dict for {name start} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex $start 3]
  }
  if {[lrange $start 1 2] ne [$inst getLocation]} {
    lappend moved $name
  }
}

set touched_boxes {}
foreach name [lsort -unique [concat $added $resized $moved]] {
  set box [[$block findInst $name] getBBox]
  lappend touched_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set fillers_dropped  [eco_restore_fillers $start_fillers $touched_boxes]
set fillers_restored [expr {[llength $start_fillers] - [llength $fillers_dropped]}]

# Gaps left by moved cells take plain fillers.
set fillers_added [eco_fill_gaps ECO_FILLER_]

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Every net on a pin of a new, resized or moved cell loses its wires and is
# routed again. All other wires stay as A0 routed them.
set rerouted [eco_unroute [lsort -unique [concat $added $resized $moved]]]

global_route -end_incremental

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $::build/6_final_drc.rpt \
  -verbose              1

check_antennas -report_file $::build/6_final_antenna.rpt

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# As in the A0 finish, a net that shares its name with an instance takes a
# suffix, since Verilog and SPEF readers stumble on such pairs.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {![$net rename ${name}_net]} {
      error "eco: net $name cannot take the name ${name}_net"
    }
    incr renamed
  }
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

# The 3 % limit is taken of the A0 standard cells, without SRAMs, taps,
# fillers and decaps. As in sign-off's goal, a cell that is both resized and
# moved counts twice. The count held to the limit is the stricter one, which
# also takes in the fillers and decaps that were taken out or put in.
set allowed [expr {int(0.03 * $standard_cells)}]
set changed [expr {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed]}]
set changed_with_fillers [expr {$changed + [llength $fillers_dropped] + $fillers_added}]
puts "eco: cells at start       $cell_count"
puts "eco: cells standard       $standard_cells"
puts "eco: cells added          [llength $added]"
puts "eco: cells resized        [llength $resized]"
puts "eco: cells moved          [llength $moved]"
puts "eco: cells removed        [llength $removed]"
puts "eco: cells changed        $changed of $allowed allowed, fillers aside"
puts "eco: cells changed        $changed_with_fillers of $allowed allowed, fillers and decaps counted"
puts "eco: fillers restored     $fillers_restored"
puts "eco: fillers dropped      [llength $fillers_dropped]"
puts "eco: fillers added        $fillers_added"
puts "eco: nets rerouted        [llength $rerouted]"
puts "eco: nets renamed         $renamed"
foreach {label names} [list added $added resized $resized moved $moved removed $removed \
                            dropped $fillers_dropped] {
  foreach name $names {
    puts "eco: $label $name"
  }
}
if {[llength $removed] > 0} {
  error "eco: repair removed [llength $removed] cells of the A0 netlist"
}
if {$changed_with_fillers > $allowed} {
  error "eco: $changed_with_fillers cells, fillers and decaps changed, over the $allowed allowed"
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db  $::build/6_final.odb
write_def $::build/6_final.def

set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[eco_is_physical [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::build/6_final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
write_spef $::build/6_final.spef
read_spef  $::build/6_final.spef

report_design_area
report_eco "B0 layout, extracted"

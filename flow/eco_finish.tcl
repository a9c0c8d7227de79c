# ----------------------------------------------------------------------------
# eco_finish.tcl
# Database, netlist, parasitics and reports of a routed ECO
# ----------------------------------------------------------------------------

source flow/setup.tcl

# The routed ECO exists as a DEF, spliced from the held route. It is read into
# a fresh database with the B0 functional constraints.
read_def $::env(FINAL_DEF)
set ::clock_tree_built 1
read_sdc constraints/glt_b0_func.sdc
load_rc
set_max_transition 80 -clock_path [all_clocks]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------

# A DEF holds no dont_touch marks. The spares, used or not, and their tie
# nets take them again as D0 set them, so that the next ECO keeps them out of
# repair too.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}

write_db $::build/6_final.odb

set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::build/6_final.v

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
write_spef $::build/6_final.spef
read_spef  $::build/6_final.spef

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format end

# Every net that the ECO made or tapped, with its worst slew at SS and the
# worst setup slack through its driver
set handle [open $::env(ECO_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "eco finish: net $name of the ECO is not in the layout"
  }
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  set slack [expr {$driver eq "" ? "-" : [format %.1f [get_property $driver slack_max]]}]
  puts [format "eco finish: %-32s slew %6.1f ps  setup slack %s ps" $name $slew $slack]
}

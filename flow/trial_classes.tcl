# ----------------------------------------------------------------------------
# trial_classes.tcl
# Worst slack by path class before routing
# ----------------------------------------------------------------------------

# A trial is judged on its placed or clock-tree database with the router's
# estimated wires, at SS for setup and at FF for hold, before any detailed
# route. The classes are those of the closure record (flow/path_classes.tcl).

source flow/setup.tcl

set design $::env(TRIAL_DB)
set out    $::env(TRIAL_OUT)
file mkdir [file dirname $out]

load_design $design
if {[string match *4_cts* $design] || [string match *5_route* $design]} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

# Sign-off holds scan_en at 0 in the functional mode, which the layout
# constraints leave free.
set_case_analysis 0 [get_ports scan_en]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
estimate_parasitics -placement

source flow/class_report.tcl

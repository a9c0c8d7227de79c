# ----------------------------------------------------------------------------
# route.tcl
# Global route, repair, detailed route and filler cells
# ----------------------------------------------------------------------------

source flow/setup.tcl

set ::clock_tree_built 1
load_design $::build/4_cts.odb
set_max_transition 80 -clock_path [all_clocks]
set_propagated_clock [all_clocks]

proc report_stage {title} {
  puts "route: ---- $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M5-M7

# M2 loses half its tracks to the cells' pin access, so its capacity is cut
# further than that of the layers above.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.20

global_route -congestion_report_file $::build/5_route_congestion.rpt

estimate_parasitics -global_routing
report_stage "global route"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner, route_setup_margin beyond the
# uncertainty, and hold at the fast one, route_hold_margin beyond it
# (flow/setup.tcl).
repair_design {*}$repair_design_options
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_design_area
report_stage "global route repaired"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Fillers go in ahead of detailed routing, so that the router sees the decap
# cells' M1 shapes. Each threshold flavour needs fillers of its own implant.
set filler_cells {}
foreach flavour {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend filler_cells DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# M1 holds only the cells' pins and rails, and nothing is routed above M7.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $::build/5_route_drc.rpt \
  -verbose              1

# No repair follows. Extracted, the routed wires have so far given more setup
# slack than the global routes and about 3 ps less hold slack, which the hold
# margin covers.

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so the check can only
# confirm that none applies.
check_antennas -report_file $::build/5_route_antenna.rpt

# The database is written ahead of extraction, which drops the router's
# patches.
write_db  $::build/5_route.odb
write_def $::build/5_route.def

extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
write_spef $::build/5_route.spef
read_spef  $::build/5_route.spef
report_design_area
report_stage "detailed route"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

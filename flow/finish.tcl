# ----------------------------------------------------------------------------
# finish.tcl
# Final database, DEF, netlist and reports
# ----------------------------------------------------------------------------

source flow/setup.tcl

# The routed database is the route stage's, or the one that a revision's ECO
# stage wrote from it, which ROUTE_DB then names.
set route_db $::build/5_route.odb
if {[info exists ::env(ROUTE_DB)]} {
  set route_db $::env(ROUTE_DB)
}

set ::clock_tree_built 1
load_design $route_db
set_max_transition 80 -clock_path [all_clocks]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Rows were filled ahead of detailed routing. Any gap that a later repair left
# is filled here, and the count says whether there was one. The kit has no
# metal density rules, so no metal fill is added.
set filler_cells {}
foreach flavour {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix FINAL_FILLER_ $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# A net that shares its name with an instance (the scan_en tree names both
# alike) stops Verilog readers and loses its parasitics in SPEF readers, so
# such nets take a suffix. Only names change, and the wires stay as routed.
set block   [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {![$net rename ${name}_net]} {
      error "finish: net $name cannot take the name ${name}_net"
    }
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from instances"

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db  $::build/6_final.odb
write_def $::build/6_final.def

# Taps, fillers and decaps have no function and stay out of the netlist.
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
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
write_spef $::build/6_final.spef
read_spef  $::build/6_final.spef

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format end
check_antennas

# The drop is estimated at a flat activity of 0.2, with the supplies fed at
# their M7 pins. The map stores take their Liberty's clock energy at every
# cycle here, three times the 1 mW assumed for a store whose clock is gated to
# its accesses, so their pins show the worst drop. Sign-off repeats the
# analysis at the workload's power.
set_power_activity -input  -activity 0.2
set_power_activity -global -activity 0.2
report_power -corner slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS
}

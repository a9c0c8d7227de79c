# ----------------------------------------------------------------------------
# place.tcl
# Scan insertion, global and detailed placement
# ----------------------------------------------------------------------------

source flow/setup.tcl

load_design $::build/2_floorplan.odb

set_routing_layers -signal M2-M7 -clock M5-M7

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl
global_connect

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_density 0.60

global_placement -density $place_density -timing_driven -routability_driven {*}$global_placement_options

# The low-density strips at the SRAM pins only steer global placement. The
# legalizer takes them as hard and would flag the taps inside them, so they
# are removed here. The whitespace that they leave stays for the hold buffers.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are stitched after global placement, which would otherwise take the
# scan_en tree apart and buffer it again for the core clock. The new wires
# are short and the legalizer places the tree's buffers.
source flow/scan_stitch.tcl
global_connect

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# A revision's settings may name scripts that work on the placed netlist
# ahead of design repair.
foreach script $pre_repair_scripts {
  source $script
}

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design {*}$repair_design_options
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $::build/3_place.odb
write_def $::build/3_place.def

# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees, hold repair and timing repair
# ----------------------------------------------------------------------------

source flow/setup.tcl

load_design $::build/3_place.odb

set_routing_layers -signal M2-M7 -clock M5-M7

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# Every SRAM is clocked through a clock gate of its own. The tree builder
# takes that gate as a sink of the register tree and balances the gated
# branch behind it, so the SRAM clock pins stay connected and reach the
# registers' latency. Each gate is moved to the middle of its SRAM clock pins
# first, which keeps the gated wires short.
set gate_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict lappend gate_pins [$pin getNet] $pin
  }
}

dict for {net pins} $gate_pins {
  set gate [[$net getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: SRAM clock net [$net getName] is driven by [$gate getName], not by a clock gate"
  }
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [$pin getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set width [[$gate getMaster] getWidth]
  $gate setLocation [expr {$sum_x / [llength $pins] - $width / 2}] [expr {$sum_y / [llength $pins]}]
  $gate setPlacementStatus PLACED
}
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT cells only, so the farthest sinks stay within the insertion target.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer   BUFx16f_ASAP7_75t_L

# The tree is built to 80 ps of transition at the slow corner, which the
# next revision holds every net to while the tree stays frozen.
set_max_transition 80 -clock_path [all_clocks]

clock_tree_synthesis \
  -buf_list                     $clock_buffers \
  -root_buf                     $root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter \
  -balance_levels \
  -repair_clock_nets

# The constraints are read again so that port delays follow the tree.
set ::clock_tree_built 1
read_sdc $::sdc_file
set_max_transition 80 -clock_path [all_clocks]
set_propagated_clock [all_clocks]
load_rc

# A revision whose settings give an SRAM clock lead clocks its SRAMs that
# much ahead of the registers at the fast corner.
if {[info exists sram_clock_lead]} {
  source flow/clock_lead.tcl
}

# A revision's settings may name further scripts that work on the built tree
# ahead of timing repair.
foreach script $post_tree_scripts {
  source $script
}

detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold is repaired tree_hold_margin beyond the uncertainty (flow/setup.tcl).
estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup {*}$tree_setup_options
repair_timing -hold -hold_margin $tree_hold_margin {*}$hold_repair_options
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $::build/4_cts.odb
write_def $::build/4_cts.def

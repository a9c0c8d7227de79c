# ----------------------------------------------------------------------------
# trial_route.tcl
# Global route of a trial and its overflow by region
# ----------------------------------------------------------------------------

# A trial's clock-tree database is routed globally with the route stage's
# layers and adjustments, and nothing is repaired, so that overflow and
# slack are those of the floorplan and placement. The path classes are
# timed on the routes, and overflow markers and cell area are counted in
# the regions that the floorplan stored in the design.

source flow/setup.tcl

set design $::env(TRIAL_DB)
set out    $::env(TRIAL_OUT)
file mkdir [file dirname $out]

set ::clock_tree_built 1
load_design $design
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.20

# The router writes its report of overflowed edges only when some are left,
# and its verbose summary ends with the overflow of each layer, which the
# trial's make target reads.
set report [file rootname $out].congestion.rpt
file delete -force $report
global_route -congestion_report_file $report -allow_congestion -verbose

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_worst_slack -max
report_worst_slack -min
report_tns

# The path classes on the global routes, beside the table of regions
set region_out $out
set out [file rootname $region_out].classes.tsv
source flow/class_report.tcl
set out $region_out

# ----------------------------------------------------------------------------
# Overflow by region
# ----------------------------------------------------------------------------

set regions {}
foreach property [odb::dbProperty_getProperties $block] {
  set name [$property getName]
  if {[string match region:* $name]} {
    lappend regions [string range $name 7 end] [lrange [$property getValue] 0 4]
  }
}
if {[llength $regions] == 0} {
  error "trial_route: the design holds no regions"
}

set counts [dict create]
foreach {name box} $regions {
  dict set counts $name 0
}
dict set counts outside 0

set markers 0
if {[file exists $report]} {
  set channel [open $report r]
} else {
  puts "trial_route: the router wrote no congestion report"
  set channel [open /dev/null r]
}
while {[gets $channel line] >= 0} {
  if {![regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
    continue
  }
  incr markers
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set found outside
  foreach {name box} $regions {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
      set found $name
      break
    }
  }
  dict incr counts $found
}
close $channel

# ----------------------------------------------------------------------------
# Density by region
# ----------------------------------------------------------------------------

# Standard-cell area in each region, taps and fillers left out, over the
# region's free row area that the floorplan stored
set dbu [$block getDbUnitsPerMicron]
set areas [dict create]
foreach {name box} $regions {
  dict set areas $name 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach {name region} $regions {
    lassign $region bx0 by0 bx1 by1
    if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
      dict set areas $name [expr {[dict get $areas $name] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      break
    }
  }
}

set channel [open $out w]
puts $channel "region\toverflow_markers\tcell_area_um2\trow_area_um2\tdensity_pct"
foreach {name box} $regions {
  set rows [lindex $box 4]
  set area [dict get $areas $name]
  set count [dict get $counts $name]
  puts $channel [format "%s\t%d\t%.1f\t%.1f\t%.1f" $name $count $area $rows [expr {100.0 * $area / $rows}]]
  puts [format "trial_route: %-14s %6d overflow markers, %7.1f of %7.1f um2 of rows (%.1f %%)" \
    $name $count $area $rows [expr {100.0 * $area / $rows}]]
}
puts $channel "outside\t[dict get $counts outside]\t\t\t"
close $channel
puts "trial_route: $markers overflow markers in all"

write_db [file rootname $out].odb
puts "PASS trial_route: $out"

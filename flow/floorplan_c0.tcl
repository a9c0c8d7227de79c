# ----------------------------------------------------------------------------
# floorplan_c0.tcl
# C0 floorplan: A0 outline and pins, macros paired by parity
# ----------------------------------------------------------------------------

source flow/setup.tcl

# The outline, rows, tracks and pins are frozen at A0, so C0 starts from the
# A0 floorplan and takes out only what follows the macros.
load_design $::env(A0_FLOORPLAN)

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# A0 taps, keep-outs, rows and grid
# ----------------------------------------------------------------------------

set tap_master TAPCELL_ASAP7_75t_R

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    odb::dbInst_destroy $inst
    incr taps
  }
}

set blockages 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr blockages
}

# The grid goes with its supply pins, which pdngen draws again on the new
# straps.
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# The rows were cut around the A0 macros. They are made whole again, with
# the first row of the core in R0 and the orientation alternating.
set core       [$block getCoreArea]
set site       [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_count  [expr {([$core yMax] - [$core yMin]) / $row_height}]
set site_count [expr {([$core xMax] - [$core xMin]) / $site_width}]

foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
for {set index 0} {$index < $row_count} {incr index} {
  set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
  odb::dbRow_create $block ROW_$index $site [$core xMin] [expr {[$core yMin] + $index * $row_height}] \
    $orient HORIZONTAL $site_count $site_width
}

puts "floorplan: removed $taps taps and $blockages keep-outs, made $row_count rows of $site_count sites"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# PB0 and PB2 share their write data and their read selects, and so do PB1
# and PB3. Each pair takes one row, facing itself across the channel, so the
# shared nets cross only the channel. The column and orientation of PB1 and
# PB2 are swapped against A0, and every other macro stays where A0 put it.
foreach direction {prog read} {
  set first  [$block findInst u_$direction.u_pgbuf.u_pb1.u_macro]
  set second [$block findInst u_$direction.u_pgbuf.u_pb2.u_macro]
  if {$first eq "NULL" || $second eq "NULL"} {
    error "floorplan: page buffers pb1 and pb2 of $direction not found"
  }
  set first_place  [list [microns [lindex [$first getLocation] 0]] [microns [lindex [$first getLocation] 1]] [$first getOrient]]
  set second_place [list [microns [lindex [$second getLocation] 0]] [microns [lindex [$second getLocation] 1]] [$second getOrient]]
  foreach inst [list $first $second] {
    $inst setPlacementStatus PLACED
  }

  # PB1 waits at the free middle of the south edge while PB2 takes its place.
  place_macro -macro_name [$first getName] -location [list [expr {[microns [$core xMin]] + 120.0}] [microns [$core yMin]]]
  $first setPlacementStatus PLACED
  foreach inst [list $second $first] place [list $first_place $second_place] {
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The taps follow A0's values. A0 kept 6 um beside every SRAM pin edge at 30%
# density for hold buffers, which the SRAM clock lead makes unneeded. Those
# strips took 16 of the channel's 20 um and pushed the write path and read
# selects out of it, so C0 has none.
set macro_halo   2.16
set tap_distance 25

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::build/2_floorplan.odb
write_def $::build/2_floorplan.def

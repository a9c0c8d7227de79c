# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, taps, keep-outs, pins and grid
# ----------------------------------------------------------------------------

source flow/setup.tcl

load_design $::build/1_synth.v

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

proc snap_down {value grid {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_utilization 0.46
set core_aspect      1.6
set site_name        asap7sc7p5t
set row_height       0.270
set site_width       0.054
set edge_rows        8

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was fixed at RTL freeze, when 46% of cells and macros over the
# core gave 624 rows of 4,992 sites (7,742 um2 of cells). Later netlists keep
# it, and the floorplan check holds their utilization near 46%.
set core_rows   624
set core_sites  4992
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]

# The side margins are chosen so that the die keeps the core's aspect ratio.
set margin_y [expr {$edge_rows * $row_height}]
set margin_x [snap [expr {$margin_y * $core_aspect}] $site_width]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.3f:1), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height]
puts [format "floorplan: utilization %.2f %% (cells and macros over the core)" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# M2 carries seven tracks a row, with the wider end pitch at the rails.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch $row_height
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macro origins sit on a 2.16 um grid, the common step of the rows and the
# M4 tracks, so every SRAM pin lands on a track.
set macro_grid      2.16
set channel_width   20.0
set north_band      12.0
set south_band      12.0

proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set fields [regexp -inline -- $pattern [$inst getName]]
    if {[llength $fields] > 0} {
      lappend found [list $inst {*}[lrange $fields 1 end]]
    }
  }
  return $found
}

set page_buffers [find_macros fakeram7_64x256 {^u_(prog|read)[./]u_pgbuf[./]u_pb([0-3])[./]}]
set map_stores   [find_macros fakeram7_128x64 {^u_(prog|read)[./]u_mapstore[./]}]
if {[llength $page_buffers] != 8 || [llength $map_stores] != 2} {
  error "floorplan: found [llength $page_buffers] page buffers and [llength $map_stores] map stores, expected 8 and 2"
}

set buffer_master [[lindex $page_buffers 0 0] getMaster]
set buffer_width  [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set store_master  [[lindex $map_stores 0 0] getMaster]
set store_width   [microns [$store_master getWidth]]
set store_height  [microns [$store_master getHeight]]

set upper_row_y    [snap_down [expr {$core_y1 - $north_band - $buffer_height}] $macro_grid]
set lower_row_y    [snap_down [expr {$upper_row_y - $buffer_height}] $macro_grid]
set cluster_bottom $lower_row_y

proc cluster_centre {direction} {
  global core_x0 core_width
  if {$direction eq "prog"} {
    return [expr {$core_x0 + 0.25 * $core_width}]
  }
  return [expr {$core_x0 + 0.75 * $core_width}]
}

# Even macros form the left column, mirrored so that their pins face the
# channel. Slot 0 (pb0, pb1) is the upper row.
foreach entry $page_buffers {
  lassign $entry inst direction index
  set centre [cluster_centre $direction]
  set y      [expr {$index < 2 ? $upper_row_y : $lower_row_y}]
  if {$index % 2 == 0} {
    set x      [snap_down [expr {$centre - $channel_width / 2 - $buffer_width}] $site_width $core_x0]
    set orient MY
  } else {
    set x      [snap [expr {$centre + $channel_width / 2}] $site_width $core_x0]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Each map store sits at the middle of its direction's lane rows, and at
# least 10.8 um below the cluster, so that no short rows are left between.
set store_clearance 10.8

foreach entry $map_stores {
  lassign $entry inst direction
  set centre [cluster_centre $direction]
  set x [snap [expr {$centre - $store_width / 2}] $site_width $core_x0]
  set y [snap [expr {($core_y0 + $south_band + $cluster_bottom - $store_height) / 2}] $macro_grid]
  set y [expr {min($y, [snap_down [expr {$cluster_bottom - $store_clearance - $store_height}] $macro_grid])}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

set macro_halo   2.16
set tap_distance 25
set tap_master   TAPCELL_ASAP7_75t_R

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# Rows at the SRAM pins are kept at a low density through placement. The space
# left there takes the hold buffers, two to five a pin, after the clock tree.
set pin_strip_width   6.0
set pin_strip_density 30

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y0  [microns [$box yMin]]
  set y1  [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[microns [$box xMax]] + $macro_halo}]
    set x1 [expr {$x0 + $pin_strip_width}]
  } else {
    set x1 [expr {[microns [$box xMin]] - $macro_halo}]
    set x0 [expr {$x1 - $pin_strip_width}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $pin_strip_density
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports whose names match a pattern, with bus bits in ascending order and
# single-bit ports last.
proc port_names {pattern} {
  set entries {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      lappend entries [list $base $bit $name]
    } else {
      lappend entries [list $name 1000000 $name]
    }
  }
  set result {}
  foreach entry [lsort -index 1 -integer [lsort -index 0 $entries]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

# Places pins at a fixed step along an edge, from the first position on,
# with each one on a track of the edge's layer.
proc place_pin_row {names edge first step} {
  global die_width die_height
  set layer    [expr {$edge in {north south} ? "M5" : "M4"}]
  set position [snap $first 0.048 0.012]
  foreach name $names {
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Spreads pins evenly between two points, west to east or north to south.
proc spread_pins {names edge start end} {
  set count [llength $names]
  set step  [expr {max(2, int(abs($end - $start) / $count / 0.048)) * 0.048}]
  set first [expr {($start + $end) / 2 - ($count - 1) * $step / 2}]
  if {$edge in {west east}} {
    set first [expr {($start + $end) / 2 + ($count - 1) * $step / 2}]
    set step  [expr {-$step}]
  }
  place_pin_row $names $edge $first $step
}

suppress_message PPL 70

set pin_inset 4.0
set middle    [expr {$die_width / 2}]
set west_half [list $pin_inset [expr {$middle - $pin_inset}]]
set east_half [list [expr {$middle + $pin_inset}] [expr {$die_width - $pin_inset}]]

# Page side on the north edge and NAND side on the south edge. Each half
# holds, west to east, the data bits, the user bits, valid, ready and last.
spread_pins [concat [port_names pg_in_tdata*] [port_names pg_in_tuser*] pg_in_tvalid pg_in_tready pg_in_tlast] \
  north {*}$west_half
spread_pins [concat [port_names pg_out_tdata*] [port_names pg_out_tuser*] pg_out_tvalid pg_out_tready pg_out_tlast] \
  north {*}$east_half
spread_pins [concat [port_names nd_out_data*] [port_names nd_out_user*] nd_out_valid nd_out_ready nd_out_last] \
  south {*}$west_half
spread_pins [concat [port_names nd_in_data*] [port_names nd_in_user*] nd_in_valid nd_in_ready nd_in_last] \
  south {*}$east_half

# clk at the middle of the west edge, the register port inputs north of it
# and the outputs south of it
set west_step  0.48
set clock_gap  1.92
set west_north [concat rp_req rp_we [port_names rp_addr*] [port_names rp_wdata*] rst_n]
set west_south [concat reg_clk reg_rst_n rp_ack [port_names rp_rdata*]]
set centre_y   [snap [expr {$die_height / 2}] 0.048 0.012]
place_pin_row clk west $centre_y 0
place_pin_row $west_north west [expr {$centre_y + $clock_gap + ([llength $west_north] - 1) * $west_step}] -$west_step
place_pin_row $west_south west [expr {$centre_y - $clock_gap}] -$west_step

# Scan pins run north to south, scan_en first and then each chain's input
# beside its output, so both ends of a chain sit at the band that it stitches.
set scan_pins [list scan_en]
foreach scan_in [port_names scan_in*] scan_out [port_names scan_out*] {
  lappend scan_pins $scan_in $scan_out
}
spread_pins $scan_pins east [expr {$die_height - $pin_inset}] $pin_inset

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::build/2_floorplan.odb
write_def $::build/2_floorplan.def

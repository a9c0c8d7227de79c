# ----------------------------------------------------------------------------
# floorplan_f0.tcl
# F0 outline, macros, regions, taps, pins and grid
# ----------------------------------------------------------------------------

source flow/setup.tcl

load_design $::build/1_synth.v

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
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

# The F0 outline is fixed by its own arithmetic: 60% of the macros and the
# frozen netlist's 7,742 um2 of cells over a 1.6:1 core, in whole rows and
# sites, with A0's margins around it.
set site_name   asap7sc7p5t
set row_height  0.270
set site_width  0.054
set core_rows   546
set core_sites  4372
set margin_x    3.456
set margin_y    2.160
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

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

puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.3f:1), die %.3f x %.3f um (%.1f um2)" \
  $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height \
  [expr {$die_width * $die_height}]]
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

foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch $row_height
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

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

# Macro origins sit on the 2.16 um grid of the rows and M4 tracks. The
# clusters stand against the north band, which holds the page-side buffers,
# and the band below them takes the lanes, map copies and NAND-side buffers.
set macro_grid    2.16
set row_gap       0.72
set north_band    12.0
set macro_halo    2.16

set upper_row_y    [snap_down [expr {$core_y1 - $north_band - $buffer_height}] $macro_grid]
set lower_row_y    [snap_down [expr {$upper_row_y - $buffer_height - $row_gap}] $macro_grid]
set cluster_top    [expr {$upper_row_y + $buffer_height}]
set cluster_bottom $lower_row_y

# Columns west to east: a west column at the clock and register-port pins,
# the program cluster, a middle column that holds both map stores and the
# register port, the read cluster, and an east column that the heavier read
# direction takes. The channels hold the staging banks and the page-buffer
# paths, and at 22 um the read channel reached 70% at the tree and overflowed
# on the global routes (run "F0 trial 1"), so each takes 4 um more, from the
# west and east columns. The middle column holds the register port and the
# map stores' logic above the stores, 550 um2 by the estimate, and was at
# 70% at the tree (run "F0 trial 3"), so it takes two halos more than the
# stores need, from the east column, whose own units fill about 30%.
set west_column   6.48
set channel_width 26.0
set middle_column 25.92
set cluster_width [expr {2 * $buffer_width + $channel_width}]

set prog_x0 [snap [expr {$core_x0 + $west_column}] $site_width $core_x0]
set read_x0 [snap [expr {$prog_x0 + $cluster_width + $middle_column}] $site_width $core_x0]

proc cluster_x0 {direction} {
  return [expr {$direction eq "prog" ? $::prog_x0 : $::read_x0}]
}

# Each pair that shares write data and read selects (PB0 with PB2, PB1 with
# PB3) takes one row and faces itself across the channel, PB0 and PB2 in
# the upper row, as in C0.
foreach entry $page_buffers {
  lassign $entry inst direction index
  set x0 [cluster_x0 $direction]
  set y  [expr {$index in {0 2} ? $upper_row_y : $lower_row_y}]
  if {$index in {0 1}} {
    set x      $x0
    set orient MY
  } else {
    set x      [snap [expr {$x0 + $buffer_width + $channel_width}] $site_width $core_x0]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# The map stores stand one above the other in the middle column, beside the
# lower macro row, so that the band below the clusters keeps its rows for
# the lanes. Each faces its own direction's cluster, and the register port
# that writes both lies between them and the upper row.
set middle_x0    [expr {$prog_x0 + $cluster_width}]
set middle_x1    $read_x0
set store_x      [snap [expr {($middle_x0 + $middle_x1 - $store_width) / 2}] $site_width $core_x0]
set store_gap    [expr {$buffer_height - 2 * $store_height}]
foreach entry $map_stores {
  lassign $entry inst direction
  if {$direction eq "prog"} {
    set y      [snap [expr {$lower_row_y + $store_height + $store_gap}] $row_height $core_y0]
    set orient R0
  } else {
    set y      $lower_row_y
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location [list $store_x $y] -orientation $orient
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

set tap_distance 25
set tap_master   TAPCELL_ASAP7_75t_R

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Channel density
# ----------------------------------------------------------------------------

# Every page-buffer pin of a cluster faces its channel on M4, so the channel
# needs its horizontal tracks for those nets. The placer filled the channels
# to 68% and 70% by the tree and the routes overflowed there, with 22 and
# with 26 um of width (runs "F0 trial 1" and "F0 trial 2"). Global placement
# therefore keeps them at 40%, which the tree's buffers and the repairs
# bring to about 40%, and the staging banks spread to the channel mouths
# and the columns beside the clusters. At 45% one edge of the read channel
# still overflowed (run "F0 trial 4"). The keep-outs only steer global
# placement and are removed before legalization (flow/place.tcl).
set channel_density 40

foreach direction {prog read} {
  set x0 [expr {[cluster_x0 $direction] + $buffer_width + $macro_halo}]
  set x1 [expr {[cluster_x0 $direction] + $buffer_width + $channel_width - $macro_halo}]
  create_blockage -region [list $x0 $cluster_bottom $x1 $cluster_top] -max_density $channel_density
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The regions of the estimate and of the density report. Each is a box, and
# its row area is what the rows leave free of the macros and their halos.
# The halves meet at the middle of the middle column.
set split_x [expr {($middle_x0 + $middle_x1) / 2}]
set prog_x1 [expr {$prog_x0 + $cluster_width}]
set read_x1 [expr {$read_x0 + $cluster_width}]
set regions [list \
  north_west    [list $core_x0 $cluster_top $split_x $core_y1] \
  north_east    [list $split_x $cluster_top $core_x1 $core_y1] \
  west_column   [list $core_x0 $cluster_bottom $prog_x0 $cluster_top] \
  prog_cluster  [list $prog_x0 $cluster_bottom $prog_x1 $cluster_top] \
  middle_column [list $prog_x1 $cluster_bottom $read_x0 $cluster_top] \
  read_cluster  [list $read_x0 $cluster_bottom $read_x1 $cluster_top] \
  east_column   [list $read_x1 $cluster_bottom $core_x1 $cluster_top] \
  south_west    [list $core_x0 $core_y0 $split_x $cluster_bottom] \
  south_east    [list $split_x $core_y0 $core_x1 $cluster_bottom]]

proc blocked_spans {y0 y1} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bx0 [expr {[microns [$box xMin]] - $::macro_halo}]
    set bx1 [expr {[microns [$box xMax]] + $::macro_halo}]
    set by0 [expr {[microns [$box yMin]] - $::macro_halo}]
    set by1 [expr {[microns [$box yMax]] + $::macro_halo}]
    if {$by1 > $y0 && $by0 < $y1} {
      lappend spans [list $bx0 $bx1]
    }
  }
  return $spans
}

proc free_row_area {x0 y0 x1 y1} {
  set area 0.0
  for {set y $::core_y0} {$y < $::core_y1 - 1e-6} {set y [expr {$y + $::row_height}]} {
    set row_y1 [expr {$y + $::row_height}]
    if {$y < $y0 - 1e-6 || $row_y1 > $y1 + 1e-6} continue
    set free [list [list $x0 $x1]]
    foreach span [blocked_spans $y $row_y1] {
      lassign $span bx0 bx1
      set next {}
      foreach piece $free {
        lassign $piece px0 px1
        if {$bx1 <= $px0 || $bx0 >= $px1} {
          lappend next $piece
          continue
        }
        if {$bx0 > $px0} { lappend next [list $px0 $bx0] }
        if {$bx1 < $px1} { lappend next [list $bx1 $px1] }
      }
      set free $next
    }
    foreach piece $free {
      set area [expr {$area + ([lindex $piece 1] - [lindex $piece 0]) * $::row_height}]
    }
  }
  return $area
}

foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set area [free_row_area $x0 $y0 $x1 $y1]
  odb::dbStringProperty_create $block region:$name [format "%.3f %.3f %.3f %.3f %.1f" $x0 $y0 $x1 $y1 $area]
  puts [format "floorplan: region %-14s %8.3f %8.3f %8.3f %8.3f  rows %7.1f um2" $name $x0 $y0 $x1 $y1 $area]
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

# Centres a row of pins at a fixed step on a point of the edge, west to
# east or north to south.
proc centre_pins {names edge centre step} {
  set span [expr {([llength $names] - 1) * $step}]
  if {$edge in {west east}} {
    place_pin_row $names $edge [expr {$centre + $span / 2}] -$step
  } else {
    place_pin_row $names $edge [expr {$centre - $span / 2}] $step
  }
}

suppress_message PPL 70

# The 1,062 pins of each of the north and south edges take 254.6 um at A0's
# 0.240 um pitch, more than the edge, so they stand four M5 tracks apart
# (0.192 um). Each stream is centred over the cluster that it serves, in
# A0's order: data bits, user bits, valid, ready and last, west to east.
set stream_pitch 0.192
set prog_centre  [expr {$prog_x0 + $cluster_width / 2}]
set read_centre  [expr {$read_x0 + $cluster_width / 2}]

centre_pins [concat [port_names pg_in_tdata*] [port_names pg_in_tuser*] pg_in_tvalid pg_in_tready pg_in_tlast] \
  north $prog_centre $stream_pitch
centre_pins [concat [port_names pg_out_tdata*] [port_names pg_out_tuser*] pg_out_tvalid pg_out_tready pg_out_tlast] \
  north $read_centre $stream_pitch
centre_pins [concat [port_names nd_out_data*] [port_names nd_out_user*] nd_out_valid nd_out_ready nd_out_last] \
  south $prog_centre $stream_pitch
centre_pins [concat [port_names nd_in_data*] [port_names nd_in_user*] nd_in_valid nd_in_ready nd_in_last] \
  south $read_centre $stream_pitch

# The west pins keep A0's span and order: clk at the middle of the edge, the
# register port's inputs north of it and its outputs south of it.
set west_step  0.48
set clock_gap  1.92
set west_north [concat rp_req rp_we [port_names rp_addr*] [port_names rp_wdata*] rst_n]
set west_south [concat reg_clk reg_rst_n rp_ack [port_names rp_rdata*]]
set centre_y   [snap [expr {$die_height / 2}] 0.048 0.012]
place_pin_row clk west $centre_y 0
place_pin_row $west_north west [expr {$centre_y + $clock_gap + ([llength $west_north] - 1) * $west_step}] -$west_step
place_pin_row $west_south west [expr {$centre_y - $clock_gap}] -$west_step

# The 67 scan pins spanned 161.6 um at A0's 2.448 um pitch, more than this
# edge, so they are spread again over it, north to south, scan_en first and
# then each chain's input beside its output.
set pin_inset 4.0
set scan_pins [list scan_en]
foreach scan_in [port_names scan_in*] scan_out [port_names scan_out*] {
  lappend scan_pins $scan_in $scan_out
}
set scan_step [expr {floor(($die_height - 2 * $pin_inset) / ([llength $scan_pins] - 1) / 0.048) * 0.048}]
centre_pins $scan_pins east [expr {$die_height / 2}] $scan_step

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::build/2_floorplan.odb
write_def $::build/2_floorplan.def

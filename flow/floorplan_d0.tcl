# ----------------------------------------------------------------------------
# floorplan_d0.tcl
# D0 floorplan: C0 floorplan with a grid of spare islands
# ----------------------------------------------------------------------------

source flow/setup.tcl

# Outline, pins, macros, rows, taps and grid are C0's.
load_design $::env(C0_FLOORPLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Island centres
# ----------------------------------------------------------------------------

# The core is cut into equal tiles of at most spare_pitch a side, with an
# island at each tile's centre, so no point of a tile lies more than half its
# diagonal (about 24 um) from its island. A centre on an SRAM or its halo
# moves to the nearest free row. Two moved centres within half a tile of each
# other, such as those from both sides of a cluster's channel, merge at their
# midpoint.
set columns     [expr {int(ceil(([$core xMax] - [$core xMin]) / ($spare_pitch * $dbu)))}]
set tile_rows   [expr {int(ceil(([$core yMax] - [$core yMin]) / ($spare_pitch * $dbu)))}]
set tile_width  [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($tile_rows)}]

# Island centres keep 2 um from the end of a row segment.
set edge_room  [expr {2.0 * $dbu}]
set rows       [spare_rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc nearest_free {x y} {
  global rows edge_room
  set best {}
  set best_distance inf
  dict for {row_y segments} $rows {
    foreach segment $segments {
      lassign $segment x0 x1
      if {$x1 - $x0 < 2 * $edge_room} continue
      set free_x [expr {min(max($x, $x0 + $edge_room), $x1 - $edge_room)}]
      set distance [expr {hypot($free_x - $x, $row_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $free_x [expr {double($row_y)}] $distance]
        set best_distance $distance
      }
    }
  }
  return $best
}

set centres {}
set moved   {}
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $tile_width}]
    set y [expr {[$core yMin] + ($row + 0.5) * $tile_height}]
    lassign [nearest_free $x $y] free_x free_y distance
    if {$distance > $row_height} {
      set x $free_x
      set y $free_y
      lappend moved [llength $centres]
    }
    lappend centres [list $x $y]
  }
}

set merged {}
foreach index $moved {
  lassign [lindex $centres $index] x y
  foreach other $moved {
    if {$other >= $index || $other in $merged} continue
    lassign [lindex $centres $other] other_x other_y
    if {hypot($x - $other_x, $y - $other_y) < $tile_width / 2.0} {
      lset centres $other [list [expr {($x + $other_x) / 2.0}] [expr {($y + $other_y) / 2.0}]]
      lappend merged $index
      break
    }
  }
}
set islands {}
for {set index 0} {$index < [llength $centres]} {incr index} {
  if {$index ni $merged} {
    lappend islands [lindex $centres $index]
  }
}

puts [format "floorplan: %d by %d tiles of %.2f by %.2f um, %d centres moved off the SRAMs, %d merged, %d islands" \
  $columns $tile_rows [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] [llength $moved] \
  [llength $merged] [llength $islands]]

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

# Each island stacks its cells in rows of about 2.5 um. The swap before
# global placement makes each flip-flop anew and unplaced, so its slot is
# kept in the design and the flip-flop goes back there ahead of repair
# (flow/spare_flops.tcl).
set clock_net [[$block findBTerm clk] getNet]
set taken     [spare_taken $row_height]
set index 0
foreach centre $islands {
  lassign $centre x y
  set name  [format spare_i%02d $index]
  set insts [spare_create $name $spare_island_cells $clock_net 0]
  set places [spare_place $insts $x $y 2.5 taken]
  foreach place $places {
    lassign $place inst cell_x cell_y orient
    if {[spare_is_flop $inst]} {
      odb::dbStringProperty_create $block spare_slot:[$inst getName] "$cell_x $cell_y $orient"
    }
  }
  lassign [spare_centre $insts] centre_x centre_y
  puts [format "floorplan: %s at %8.3f %8.3f, %d cells, %.1f um from its aim" $name \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [llength $insts] \
    [expr {hypot($centre_x - $x, $centre_y - $y) / $dbu}]]
  incr index
}

spare_hold

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::build/2_floorplan.odb
write_def $::build/2_floorplan.def

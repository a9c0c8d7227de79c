# ----------------------------------------------------------------------------
# port_hold.tcl
# Delay cells behind the input ports once the tree is built
# ----------------------------------------------------------------------------

# An input port is timed from the mean clock arrival with a minimum delay of
# 0 ps, and the registers that take the inputs are clocked later than the
# mean. At the B0 rules each input bit then needs 20 to 40 ps of delay at the
# fast corner, which hold repair buys in buffers of about 12 ps each, two or
# three a bit. One of the kit's hold cells (HB1xp67 to HB4xp67, 0.06 to
# 0.10 um2 and about 15 to 40 ps) does the same in one cell. Each input port
# whose fan-out misses the hold target gets the smallest hold cell that meets
# it, ahead of its port buffer, as long as the port's setup slack stays above
# the setup floor and the cell's own slew stays under the repair target.
# Hold repair then mends what is left.

set block [ord::get_db_block]

# The target and floor come from the revision's settings where it names them.
if {![info exists port_hold_target]} {
  set port_hold_target 5.0
}
if {![info exists port_setup_floor]} {
  set port_setup_floor 60.0
}
set port_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# A hold cell's own output is held to the slew target of design repair.
if {![info exists slew_margin]} {
  set slew_margin 0.0
}
set port_slew_target [expr {80.0 * (1.0 - $slew_margin / 100.0)}]

proc port_hold_pin {inst name} {
  return [get_pins "[$inst getName]/$name"]
}

proc port_hold_figures {buffer delay} {
  set output [port_hold_pin $buffer Y]
  return [list \
    [get_property $output slack_min] \
    [get_property $output slack_max] \
    [get_property [port_hold_pin $delay Y] slew_max]]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set inserted [dict create]
set left     0
set index    0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set name [$bterm getName]
  if {$name in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue

  # The port must feed a single port buffer.
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} continue

  set slack [get_property [port_hold_pin $buffer Y] slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack >= $port_hold_target} continue

  set master [[ord::get_db] findMaster [lindex $port_hold_cells 0]]
  set delay  [odb::dbInst_create $block $master port_hold_$index]
  set inner  [odb::dbNet_create $block port_hold_net_$index]
  incr index
  set box [$buffer getBBox]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
  [lindex $loads 0] disconnect
  [lindex $loads 0] connect $inner
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $inner

  # The smallest cell that meets the target, else the one that comes
  # nearest within the setup floor and the slew target.
  set chosen ""
  set best_slack -inf
  foreach cell $port_hold_cells {
    $delay swapMaster [[ord::get_db] findMaster $cell]
    lassign [port_hold_figures $buffer $delay] hold setup slew
    if {$setup < $port_setup_floor || $slew > $port_slew_target} break
    if {$hold > $best_slack} {
      set chosen $cell
      set best_slack $hold
    }
    if {$hold >= $port_hold_target} break
  }
  if {$chosen eq ""} {
    [lindex $loads 0] disconnect
    [lindex $loads 0] connect $net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $inner
    continue
  }
  $delay swapMaster [[ord::get_db] findMaster $chosen]
  dict incr inserted $chosen
  if {$best_slack < $port_hold_target} {
    incr left
  }
}

estimate_parasitics -placement
set total 0
dict for {cell count} $inserted {
  incr total $count
}
puts "port hold: $total hold cells inserted ([join [lmap {cell count} $inserted {list $cell $count}] {, }]); $left ports still under the target"

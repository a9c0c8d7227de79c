# ----------------------------------------------------------------------------
# eco_d1.tcl
# D1 stop on error, wired from D0's spare cells
# ----------------------------------------------------------------------------

source flow/setup.tcl

load_design $::env(START_DB)

source flow/d1_taps.tcl

set block [ord::get_db_block]
set out   $::build

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# Each gate is a spare of its kind, its inputs by pin (a tap, a net that an
# earlier gate makes, or low), and the net that it makes. Pins left out stay
# on their tie cell. The complement of the new value leaves each OAI22, whose
# second pair is its old data input and low. A STATUS bit that is set, or is
# set on this edge, stops its direction; the next STATUS value stands for the
# event, since it differs from the event only in reset, when the old enable
# is 0 as well.
#
#   enable      = old & (STOP_ON_ERR_n | no error bit now or next)
#   STOP_ON_ERR = select ? (reset_n & WDATA[2]) : STOP_ON_ERR
#   response 2  = old | (core_start & no map acknowledge & CONTROL & STOP_ON_ERR)
set gates {
  prog_status   NAND2 {A status0_n      B status1_n}                      eco_prog_status_error
  prog_next     NAND2 {A status0_next_n B status1_next_n}                 eco_prog_next_error
  prog_clear    NOR2  {A eco_prog_status_error B eco_prog_next_error}     eco_prog_clear
  prog_keep     OAI22 {A1 stop_n A2 eco_prog_clear B1 prog_en_d B2 low}   eco_prog_enable_n
  prog_enable   INV   {A eco_prog_enable_n}                               eco_prog_enable
  read_status   NAND2 {A status2_n      B status3_n}                      eco_read_status_error
  read_next     NAND2 {A status2_next_n B status3_next_n}                 eco_read_next_error
  read_clear    NOR2  {A eco_read_status_error B eco_read_next_error}     eco_read_clear
  read_keep     OAI22 {A1 stop_n A2 eco_read_clear B1 read_en_d B2 low}   eco_read_enable_n
  read_enable   INV   {A eco_read_enable_n}                               eco_read_enable
  stop_load     NAND2 {A control_select B reset_n}                        eco_stop_hold
  stop_next     OAI22 {A1 eco_stop_hold A2 wdata2_n B1 stop_n B2 control_select} eco_stop_next
  map_idle      INV   {A map_ack}                                         eco_map_idle
  read_start    NAND2 {A core_start B eco_map_idle}                       eco_response_other
  stop_value    INV   {A stop_n}                                          eco_stop
  read_control  NAND2 {A control_address B eco_stop}                      eco_response_not_control
  response_old  INV   {A response2_d}                                     eco_response_old_n
  response_next OAI22 {A1 eco_response_other A2 eco_response_not_control B1 eco_response_old_n B2 low} eco_response2
}

# Register data inputs that move to the new nets
set registers {
  {u_regport.control[0]$_DFFE_PP_}               eco_prog_enable
  {u_regport.control[1]$_DFFE_PP_}               eco_read_enable
  {u_regport.u_cmd_cdc.response_q[2]$_DFFE_PP_}  eco_response2
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_kind {master} {
  foreach kind {NAND2 NOR2 OAI22 AOI22 XOR2 INV BUF SDFH TIELO TIEHI} {
    if {[string match ${kind}x* $master]} {
      return $kind
    }
  }
  return {}
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  dict lappend free [spare_kind [[$inst getMaster] getName]] $inst
}
dict for {kind insts} $free {
  puts [format "eco: %-5s %3d spares" $kind [llength $insts]]
}

# The gates go where the CONTROL and STATUS registers are.
set anchors {
  {u_regport.control[0]$_DFFE_PP_} {u_regport.control[1]$_DFFE_PP_}
  {u_regport.status[0]$_DFF_P_} {u_regport.status[1]$_DFF_P_}
  {u_regport.status[2]$_DFF_P_} {u_regport.status[3]$_DFF_P_}
}
set sum_x 0
set sum_y 0
foreach name $anchors {
  set inst [d1_inst $name]
  lassign [centre $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set anchor_x [expr {$sum_x / [llength $anchors]}]
set anchor_y [expr {$sum_y / [llength $anchors]}]
set microns [$block getDbUnitsPerMicron]
puts [format "eco: register port at %.2f %.2f um" [expr {$anchor_x / double($microns)}] [expr {$anchor_y / double($microns)}]]

proc take_spare {kind} {
  global free anchor_x anchor_y
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    error "eco: no free $kind spare left"
  }
  set best {}
  set best_distance {}
  foreach inst [dict get $free $kind] {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  return $best
}

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

set taps    [d1_tap_nets]
set changed [dict create]
set cut     [dict create]
set taken   {}

# Nets whose pins changed, and of those the nets that lost a pin
proc mark {net lost} {
  global changed cut
  dict set changed [$net getName] $net
  if {$lost} {
    dict set cut [$net getName] $net
  }
}

proc tie_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is open, not tied"
  }
  set driver [[d1_driver $net] getInst]
  if {![string match TIE* [[$driver getMaster] getName]]} {
    error "eco: [$inst getName]/$pin is on [$net getName], not on a tie cell"
  }
  return $net
}

# Moves a pin from its net to another. Both nets change. D0 keeps its tie
# nets out of repair with dont_touch, which the move lifts for its own edit
# only.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark $old 1
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  mark $net 0
}

# STOP_ON_ERR takes the spare flip-flop nearest to the register port. Its
# output is on a scan chain already, and that net is tapped.
set stop_register [take_spare SDFH]
$stop_register setDoNotTouch 0
tie_net $stop_register D
dict set taps stop_n [d1_pin_net $stop_register QN]
lappend taken [list $stop_register stop_on_error]

foreach {gate kind pins output} $gates {
  set inst [take_spare $kind]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block $output]
  dict set taps $output $net
  move_pin $inst Y $net
  foreach {pin source} $pins {
    if {$source eq "low"} {
      tie_net $inst $pin
      continue
    }
    tie_net $inst $pin
    move_pin $inst $pin [dict get $taps $source]
  }
  lappend taken [list $inst $gate]
}

move_pin $stop_register D [dict get $taps eco_stop_next]

foreach {register net} $registers {
  move_pin [d1_inst $register] D [dict get $taps $net]
}

foreach entry $taken {
  [lindex $entry 0] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# A net that lost a pin loses its wires, since they still reach that pin, and
# is routed again. A net that only gained pins keeps its wires and is joined
# to the new pins. Both are routed on M2 to M4 with every other wire held
# (flow/eco_route.mk), and the comparison with D0 fails if a wire of V4 or
# above changed.
dict for {name net} $cut {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set handle [open $out/6_eco_changed.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $handle $name
}
close $handle

set handle [open $out/eco_spares.txt w]
puts $handle [format "%-28s %-24s %-14s %10s %10s" spare master function x_um y_um]
foreach entry $taken {
  lassign $entry inst function
  lassign [centre $inst] x y
  puts $handle [format "%-28s %-24s %-14s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] $function \
    [expr {$x / double($microns)}] [expr {$y / double($microns)}]]
}
close $handle

foreach entry $taken {
  lassign $entry inst function
  puts [format "eco: spare %-28s %-24s takes %s" [$inst getName] [[$inst getMaster] getName] $function]
}
dict for {name net} $changed {
  set kind [expr {[string match eco_* $name] ? "made" : ([dict exists $cut $name] ? "cut" : "tapped")}]
  puts [format "eco: net %-32s %-6s %d pins" $name $kind [llength [$net getITerms]]]
}
puts "eco: cells taken [llength $taken], nets changed [dict size $changed]"

write_def $out/6_eco_patched.def

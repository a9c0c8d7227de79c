# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell lists, placement and traced nets
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# Cells of each grid island and of the register-port cluster, by name suffix.
# Every input is tied to the group's TIELO and every output stays open. The
# flip-flops take the clock and a place on a scan chain.
set spare_island_cells {
  ff_0    DFFHQNx1_ASAP7_75t_L
  ff_1    DFFHQNx1_ASAP7_75t_L
  inv_0   INVx1_ASAP7_75t_L
  inv_1   INVx1_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0  NOR2x1_ASAP7_75t_L
  nor2_1  NOR2x1_ASAP7_75t_L
  aoi22_0 AOI22x1_ASAP7_75t_L
  oai22_0 OAI22x1_ASAP7_75t_L
  xor2_0  XOR2x1_ASAP7_75t_L
  buf_0   BUFx2_ASAP7_75t_L
  tiehi   TIEHIx1_ASAP7_75t_L
  tielo   TIELOx1_ASAP7_75t_L
}

# The cluster holds six inverters, since the D1 change takes five (run "D1
# ECO", first trial, took its fifth from a grid island).
set spare_cluster_cells {
  ff_0    DFFHQNx2_ASAP7_75t_L
  ff_1    DFFHQNx2_ASAP7_75t_L
  nand2_0 NAND2x2_ASAP7_75t_L
  nand2_1 NAND2x2_ASAP7_75t_L
  nand2_2 NAND2x2_ASAP7_75t_L
  nand2_3 NAND2x2_ASAP7_75t_L
  nand2_4 NAND2x2_ASAP7_75t_L
  nand2_5 NAND2x2_ASAP7_75t_L
  nand2_6 NAND2x2_ASAP7_75t_L
  nand2_7 NAND2x2_ASAP7_75t_L
  nor2_0  NOR2x2_ASAP7_75t_L
  nor2_1  NOR2x2_ASAP7_75t_L
  nor2_2  NOR2x2_ASAP7_75t_L
  nor2_3  NOR2x2_ASAP7_75t_L
  oai22_0 OAI22x1_ASAP7_75t_L
  oai22_1 OAI22x1_ASAP7_75t_L
  oai22_2 OAI22x1_ASAP7_75t_L
  oai22_3 OAI22x1_ASAP7_75t_L
  aoi22_0 AOI22x1_ASAP7_75t_L
  aoi22_1 AOI22x1_ASAP7_75t_L
  aoi22_2 AOI22x1_ASAP7_75t_L
  aoi22_3 AOI22x1_ASAP7_75t_L
  inv_0   INVx2_ASAP7_75t_L
  inv_1   INVx2_ASAP7_75t_L
  inv_2   INVx2_ASAP7_75t_L
  inv_3   INVx2_ASAP7_75t_L
  inv_4   INVx2_ASAP7_75t_L
  inv_5   INVx2_ASAP7_75t_L
  xor2_0  XOR2x2_ASAP7_75t_L
  xor2_1  XOR2x2_ASAP7_75t_L
  buf_0   BUFx4_ASAP7_75t_L
  buf_1   BUFx4_ASAP7_75t_L
  tiehi   TIEHIx1_ASAP7_75t_L
  tielo   TIELOx1_ASAP7_75t_L
}

# Island grid pitch and reach, and the slew held on the register port's nets
# at SS, in um and ps
set spare_pitch       35.0
set spare_reach_limit 25.0
set spare_slew_limit  60.0

# The core chains on clk (flow/scan_stitch.tcl); the chain after them is the
# one on reg_clk.
set spare_core_chains 32

proc spare_block {} {
  return [ord::get_db_block]
}

proc spare_dbu {} {
  return [[spare_block] getDbUnitsPerMicron]
}

proc spare_is_flop {inst} {
  return [[$inst getMaster] isSequential]
}

# Spare instances by group (i00, i01, ..., rp)
proc spare_groups {} {
  set groups [dict create]
  foreach inst [[spare_block] getInsts] {
    if {[regexp {^spare_([a-z]+\d*)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  return $groups
}

proc spare_centre {insts} {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Creation
# ----------------------------------------------------------------------------

# Scan twin of a plain flip-flop master, as flow/scan_swap.tcl picks it
proc spare_scan_master {name} {
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
    return SDFH${drive}_ASAP7_75t_$flavour
  }
  return $name
}

# Creates the cells of group PREFIX with their tie net. With scan set, the
# flip-flops are made as scan flip-flops at once, as after the swap.
proc spare_create {prefix cells clock_net scan} {
  set block [spare_block]
  set insts {}
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  dict for {suffix master_name} $cells {
    if {$scan} {
      set master_name [spare_scan_master $master_name]
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    lappend insts [odb::dbInst_create $block $master ${prefix}_$suffix]
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin eq "L" && [string match TIELO* [[$inst getMaster] getName]]} {
        $iterm connect $tie_net
      } elseif {[$iterm isInputSignal] && $pin ni {SE SI}} {
        $iterm connect $tie_net
      }
    }
  }
  return $insts
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Row segments by height, as {xmin xmax orient}
proc spare_rows {} {
  set rows [dict create]
  foreach row [[spare_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# Spans taken by fixed cells, by row height. Cells that are only placed are
# left to the legalizer, which moves them out of the way.
proc spare_taken {row_height} {
  set taken [dict create]
  foreach inst [[spare_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

# Width that a cell takes in its group: a flip-flop keeps the room of its
# scan twin, which the swap puts in its place.
proc spare_slot_width {master} {
  set twin [[ord::get_db] findMaster [spare_scan_master [$master getName]]]
  return [expr {max([$master getWidth], [$twin getWidth])}]
}

proc spare_fits {rows taken y x0 x1} {
  if {![dict exists $rows $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $rows $y] {
    if {$x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1]} {
      set inside 1
      break
    }
  }
  if {!$inside || ![dict exists $taken $y]} {
    return $inside
  }
  foreach span [dict get $taken $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

proc spare_orient {rows y x0} {
  foreach segment [dict get $rows $y] {
    if {$x0 >= [lindex $segment 0] && $x0 < [lindex $segment 1]} {
      return [lindex $segment 2]
    }
  }
  error "spares: no row at $x0 $y"
}

# Places a group on the sites nearest its centre (X, Y in DBU), in stacked
# rows of about row_width um each, clear of the fixed cells in the dict that
# taken_name names, which takes the group's spans too, and fixes it. Returns
# the place of each cell as {inst x y orient}.
proc spare_place {insts x y row_width taken_name} {
  upvar 1 $taken_name taken
  set block      [spare_block]
  set dbu        [spare_dbu]
  set site       [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set origin     [[$block getCoreArea] xMin]
  set rows       [spare_rows]

  # Largest first into the row with the least width so far
  set total 0
  set cells {}
  foreach inst $insts {
    set width [spare_slot_width [$inst getMaster]]
    lappend cells [list $inst $width]
    incr total $width
  }
  set count [expr {max(1, round($total / ($row_width * $dbu)))}]
  set stack {}
  set widths {}
  for {set index 0} {$index < $count} {incr index} {
    lappend stack {}
    lappend widths 0
  }
  foreach cell [lsort -integer -decreasing -index 1 $cells] {
    set narrowest 0
    for {set index 1} {$index < $count} {incr index} {
      if {[lindex $widths $index] < [lindex $widths $narrowest]} {
        set narrowest $index
      }
    }
    lset stack $narrowest [concat [lindex $stack $narrowest] [list $cell]]
    lset widths $narrowest [expr {[lindex $widths $narrowest] + [lindex $cell 1]}]
  }
  set widest [tcl::mathfunc::max {*}$widths]

  # Candidate corners by distance of the group's centre from the target
  foreach window {20 40} {
    set reach [expr {$window * $dbu}]
    set step  [expr {4 * $site_width}]
    set candidates {}
    foreach bottom [dict keys $rows] {
      set centre_y [expr {$bottom + $count * $row_height / 2.0}]
      if {abs($centre_y - $y) > $reach} continue
      set first [expr {$origin + int(floor(($x - $widest / 2.0 - $reach - $origin) / $step)) * $step}]
      for {set corner $first} {$corner <= $x + $reach} {incr corner $step} {
        set distance [expr {hypot($corner + $widest / 2.0 - $x, $centre_y - $y)}]
        lappend candidates [list $distance $bottom $corner]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance bottom corner
      set fits 1
      for {set index 0} {$index < $count && $fits} {incr index} {
        set row_y [expr {$bottom + $index * $row_height}]
        set fits [spare_fits $rows $taken $row_y $corner [expr {$corner + [lindex $widths $index]}]]
      }
      if {!$fits} continue

      set places {}
      for {set index 0} {$index < $count} {incr index} {
        set row_y [expr {$bottom + $index * $row_height}]
        set cell_x $corner
        foreach cell [lindex $stack $index] {
          lassign $cell inst width
          set orient [spare_orient $rows $row_y $cell_x]
          $inst setOrient $orient
          $inst setLocation $cell_x $row_y
          $inst setPlacementStatus FIRM
          lappend places [list $inst $cell_x $row_y $orient]
          dict lappend taken $row_y [list $cell_x [expr {$cell_x + $width}]]
          incr cell_x $width
        }
      }
      return $places
    }
  }
  error "spares: no room for [llength $insts] cells within 40 um of [expr {$x / $dbu}] [expr {$y / $dbu}]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc spare_is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Buffers, inverters and the hold cells of flow/port_hold.tcl pass a scan
# path on. The chains take each flip-flop's output net as it is, and timing
# repair on the global routes put inverter pairs on some of those nets, so a
# chain can run through inverters in the routed design (chain 6 of the first
# D0 layout did).
proc spare_is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Source of a scan input net through buffers: {port NAME}, {flop INST} or
# nothing
proc spare_scan_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [spare_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[spare_is_scan_flop $inst]} {
      return [list flop $inst]
    }
    if {![spare_is_repeater $inst]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Chain index of every scan flip-flop, found by walking back to its scan_in
# port. A flip-flop on no chain is left out.
proc spare_chain_index {} {
  set chain [dict create]
  foreach inst [[spare_block] getInsts] {
    if {![spare_is_scan_flop $inst] || [dict exists $chain $inst]} continue
    set path {}
    set index ""
    set current $inst
    for {set steps 0} {$steps < 100000} {incr steps} {
      if {[dict exists $chain $current]} {
        set index [dict get $chain $current]
        break
      }
      lappend path $current
      set source [spare_scan_source [[$current findITerm SI] getNet]]
      if {[lindex $source 0] eq "port"} {
        regexp {^scan_in\[(\d+)\]$} [lindex $source 1] -> index
        break
      }
      if {[lindex $source 0] ne "flop" || [lindex $source 1] in $path} break
      set current [lindex $source 1]
    }
    foreach member $path {
      dict set chain $member $index
    }
  }
  dict for {inst index} $chain {
    if {$index eq ""} {
      dict unset chain $inst
    }
  }
  return $chain
}

# Centres of the scan flip-flops that are no spares and lie on core chains,
# as {inst x y}
proc spare_chain_flops {chain} {
  global spare_core_chains
  set flops {}
  dict for {flop index} $chain {
    if {$index >= $spare_core_chains || [string match spare_* [$flop getName]]} continue
    lappend flops [list $flop {*}[spare_centre [list $flop]]]
  }
  return $flops
}

# Nearest of those flip-flops to INST, with its distance
proc spare_nearest_chain_flop {inst flops} {
  lassign [spare_centre [list $inst]] x y
  set best NULL
  set best_distance inf
  foreach entry $flops {
    lassign $entry flop flop_x flop_y
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Distance from INST to the nearest flip-flop of its own chain, less that to
# the nearest chain flip-flop of any chain, in DBU; inf when it is on no
# chain. Two flip-flops often lie equally far, and legalization after the
# chains are linked moves cells by about a site, so the nearest chain is
# taken within spare_chain_tolerance um.
set spare_chain_tolerance 1.0

proc spare_chain_excess {inst chain flops} {
  if {![dict exists $chain $inst]} {
    return inf
  }
  lassign [spare_centre [list $inst]] x y
  set index [dict get $chain $inst]
  set nearest inf
  set own     inf
  foreach entry $flops {
    lassign $entry flop flop_x flop_y
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    set nearest  [expr {min($nearest, $distance)}]
    if {[dict get $chain $flop] == $index} {
      set own [expr {min($own, $distance)}]
    }
  }
  return [expr {$own - $nearest}]
}

proc spare_on_nearest_chain {inst chain flops} {
  global spare_chain_tolerance
  return [expr {[spare_chain_excess $inst $chain $flops] <= $spare_chain_tolerance * [spare_dbu]}]
}

# The scan input that a flip-flop's QN launches: the SI of the next flip-flop
# or the input of the chain's output buffer
proc spare_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [spare_is_scan_flop $load]} {
          return $iterm
        }
        if {[string match scan_out_driver_* [$load getName]]} {
          return $iterm
        }
        if {[spare_is_repeater $load] && ![string match spare_* [$load getName]]} {
          set output [$load findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return NULL
}

# Takes a spare flip-flop off its chain, where it has one, and links it
# behind FLOP, ahead of FLOP's successor.
proc spare_relink {spare flop} {
  set spare_in  [$spare findITerm SI]
  set spare_out [$spare findITerm QN]

  set successor [spare_successor $spare]
  if {$successor ne "NULL" && [$spare_in getNet] ne "NULL"} {
    set through [$spare_in getNet]
    $successor disconnect
    $successor connect $through
  }
  if {[$spare_in getNet] ne "NULL"} {
    $spare_in disconnect
  }

  set next [spare_successor $flop]
  if {$next eq "NULL"} {
    error "spares: [$flop getName] launches no scan input"
  }
  set link [$next getNet]
  if {[$spare_out getNet] eq "NULL"} {
    $spare_out connect [odb::dbNet_create [spare_block] [$spare getName]_scan]
  }
  $next disconnect
  $next connect [$spare_out getNet]
  $spare_in connect $link
}

# ----------------------------------------------------------------------------
# Register-port nets
# ----------------------------------------------------------------------------

# Pins whose nets keep the register port's slew target, by register
set spare_register_pins {
  u_regport.control[0]               {D QN}
  u_regport.control[1]               {D QN}
  u_regport.status[0]                {D QN}
  u_regport.status[1]                {D QN}
  u_regport.status[2]                {D QN}
  u_regport.status[3]                {D QN}
  u_prog.u_seq.evt_frame_error       QN
  u_prog.u_seq.evt_map_invalid       QN
  u_read.u_seq.evt_frame_error       QN
  u_read.u_seq.evt_map_invalid       QN
  u_regport.u_cmd_cdc.response_q[2]  D
}

# Returns a dict of label to net. The registers are found by name less the
# suffix that synthesis gave them ($_DFF_P_ and the like). The nets that
# flow/d1_taps.tcl names, where it exists, are added.
proc spare_register_nets {} {
  global spare_register_pins
  set found [dict create]
  foreach inst [[spare_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.+)\$_} $name -> register] && [dict exists $spare_register_pins $register]} {
      dict lappend found $register $inst
    }
  }
  set nets [dict create]
  dict for {register pins} $spare_register_pins {
    if {![dict exists $found $register] || [llength [dict get $found $register]] != 1} {
      error "spares: register $register found [expr {[dict exists $found $register] ? [llength [dict get $found $register]] : 0}] times"
    }
    set inst [dict get $found $register]
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "spares: $register/$pin is not connected"
      }
      dict set nets $register/$pin [$iterm getNet]
    }
  }

  if {[file exists flow/d1_taps.tcl]} {
    source flow/d1_taps.tcl
    dict for {tap net} [d1_tap_nets] {
      if {![string match *dbNet $net]} {
        set name $net
        set net [[spare_block] findNet $name]
        if {$net eq "NULL"} {
          error "spares: tap $tap names no net $name"
        }
      }
      dict set nets "d1 tap $tap" $net
    }
  }
  return $nets
}

# Worst slew of a net over its pins, at the corner loaded for max, with the
# pin where it is reached
proc spare_net_slew {net} {
  set worst 0.0
  set where ""
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      error "spares: no slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew >= $worst} {
      set worst $slew
      set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [list $worst $where]
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Spare cells and their tie nets are dont_touch, so that no repair resizes,
# buffers, moves or removes them. The mark is stored in the design and given
# again on every load. Two kinds are left free for a while, since the flow
# rewires them and a dont_touch net or instance stops any rewiring (ODB-0370,
# ODB-0372): the tie nets until the swap has remade the flip-flops on them,
# and the flip-flops until the clock tree is built and the chains are
# reordered. flow/spare_flops.tcl and flow/spare_tree.tcl mark them then.
proc spare_hold {} {
  set cells {}
  set flops {}
  set ties  {}
  set swapped 1
  foreach inst [[spare_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[spare_is_flop $inst]} {
      lappend flops $inst
      if {![spare_is_scan_flop $inst]} {
        set swapped 0
      }
    } else {
      lappend cells $inst
    }
  }
  foreach net [[spare_block] getNets] {
    if {[string match spare_*_tie_lo [$net getName]]} {
      lappend ties $net
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  foreach net $ties {
    $net setDoNotTouch $swapped
  }
  set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  foreach inst $flops {
    $inst setDoNotTouch $tree_built
  }
}

# ----------------------------------------------------------------------------
# Register-port slew guard
# ----------------------------------------------------------------------------

# D1 taps the register port's nets with a pin and about 10 um of wire, which
# adds about 20 ps, so they are held to 60 ps at SS. C0 met that with 10 ps to
# spare. The guard runs where the route stage loads the repaired tree: the
# tree is built and nothing is routed yet, and the repairs at the tree, which
# first see the chains that the reorder moved, are done. On C0 the estimate
# there came within 3.4 ps of the routed slew on these nets, and sign-off
# reads up to 3.3% more than the router, so a net estimated above 55 ps has
# its driver sized up, one drive at a time, as long as that lowers the slew
# (SDFHx3 gives a slower QN edge than SDFHx2 on these nets). A net left over
# is reported, and the own check judges the routed result. At any other load
# the guard does nothing.
set spare_guard_slew 55.0

proc spare_larger_master {master} {
  if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> cell drive suffix flavour]} {
    return NULL
  }
  for {set larger [expr {$drive + 1}]} {$larger <= 16} {incr larger} {
    set name ${cell}x${larger}${suffix}_ASAP7_75t_$flavour
    if {[[ord::get_db] findMaster $name] eq "NULL"} continue
    set library_cell [get_lib_cells -quiet */$name]
    if {[llength $library_cell] && [get_property [lindex $library_cell 0] dont_use]} continue
    return [[ord::get_db] findMaster $name]
  }
  return NULL
}

proc spare_slew_guard {} {
  global spare_guard_slew
  if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    return
  }
  set nets [spare_register_nets]
  dict for {label net} $nets {
    if {[$net getWire] ne "NULL"} {
      return
    }
  }

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set resized 0
  set left    0
  set worst   0.0
  dict for {label net} $nets {
    # A pin and a few um of wire that D1 adds to a tap cost about 30 ps on an
    # x1 driver, which took two taps from 31 and 42 ps to 86 and 79 ps on
    # the first D0 (run "D1 ECO"). The drivers of D1's taps therefore start
    # at x2, whatever their slew in D0.
    if {[string match "d1 tap *" $label]} {
      set inst [[spare_driver $net] getInst]
      while {[regexp {x1_ASAP7} [[$inst getMaster] getName]]} {
        set master [spare_larger_master [$inst getMaster]]
        if {$master eq "NULL"} break
        puts [format "spare guard: %s, %s sized from %s to %s for the tap" $label [$inst getName] \
          [[$inst getMaster] getName] [$master getName]]
        $inst swapMaster $master
        incr resized
      }
      estimate_parasitics -placement
    }
    for {set step 0} {$step < 4} {incr step} {
      lassign [spare_net_slew $net] slew where
      if {$slew <= $spare_guard_slew} break
      set inst   [[spare_driver $net] getInst]
      set master [spare_larger_master [$inst getMaster]]
      if {$master eq "NULL"} {
        puts [format "spare guard: %s at %.1f ps, %s has no larger drive" $label $slew [$inst getName]]
        incr left
        break
      }
      set before [$inst getMaster]
      $inst swapMaster $master
      estimate_parasitics -placement
      set sized [lindex [spare_net_slew $net] 0]
      if {$sized >= $slew} {
        $inst swapMaster $before
        estimate_parasitics -placement
        puts [format "spare guard: %s at %.1f ps, %s as %s gives %.1f ps and stays %s" $label $slew \
          [$inst getName] [$master getName] $sized [$before getName]]
        incr left
        break
      }
      puts [format "spare guard: %s at %.1f ps (%s), %s sized from %s to %s, now %.1f ps" $label $slew $where \
        [$inst getName] [$before getName] [$master getName] $sized]
      incr resized
    }
    set worst [expr {max($worst, [lindex [spare_net_slew $net] 0])}]
  }
  puts [format "spare guard: %d register-port nets, worst slew %.1f ps estimated at SS (guard %.0f ps), %d drivers sized up, %d nets left over" \
    [dict size $nets] $worst $spare_guard_slew $resized $left]
}

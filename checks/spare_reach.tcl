# ----------------------------------------------------------------------------
# spare_reach.tcl
# Spare islands, their reach and chains, register-port slew
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow libraries.tcl]
source [file join [file dirname [info script]] .. flow spares.tcl]

set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : ""}]
set spef   [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set sdc    [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/glt_b0_func.sdc"}]

# A revision whose flow changes the spare plan, as E0 does for its
# register-port nets, names its scripts in SPARE_SCRIPTS. They are sourced
# after spares.tcl, as the revision's settings source them.
set spare_scripts [expr {[info exists ::env(SPARE_SCRIPTS)] ? $::env(SPARE_SCRIPTS) : ""}]
foreach script $spare_scripts {
  if {![file isfile $script]} {
    puts "FAIL spare_reach: no spare script '$script'"
    exit 1
  }
  source $script
  puts "spare_reach: spare plan changed by [file tail $script]"
}

# The limits are the plan's. REACH_LIMIT and SLEW_LIMIT override them, only
# to see the check fail.
set reach_limit [expr {[info exists ::env(REACH_LIMIT)] ? $::env(REACH_LIMIT) : $spare_reach_limit}]
set slew_limit  [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : $spare_slew_limit}]

set failures 0
proc fail {check message} {
  puts "FAIL $check: $message"
  incr ::failures
}

proc finish {} {
  exit [expr {$::failures > 0 ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

foreach {kind file} [list design $design parasitics $spef constraints $sdc] {
  if {$file eq "" || ![file isfile $file]} {
    fail spare_reach "no $kind file '$file'"
    finish
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library [concat $cell_libraries(slow) $macro_libraries] {
  read_liberty $library
}
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_db $design
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "spare_reach: [file tail $design] with [file tail $spef] at SS, [file tail $sdc]"

# ----------------------------------------------------------------------------
# Islands and their cells
# ----------------------------------------------------------------------------

# Every group holds the cells of its list, with the flip-flops as their scan
# twins. Each input other than a flip-flop's clock and scan pins is on the
# group's tie net, which the group's TIELO drives, and each output but a
# flip-flop's QN is open.
set groups [spare_groups]
set islands 0
dict for {group insts} $groups {
  set cells [expr {$group eq "rp" ? $spare_cluster_cells : $spare_island_cells}]
  if {$group ne "rp"} {
    incr islands
  }
  set expected [dict create]
  dict for {suffix master} $cells {
    dict set expected spare_${group}_$suffix [spare_scan_master $master]
  }
  set found [dict create]
  foreach inst $insts {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    dict set found $name 1
    if {![dict exists $expected $name]} {
      fail spare_cells "$name ($master) is not a cell of group $group"
      continue
    }
    if {$master ne [dict get $expected $name]} {
      fail spare_cells "$name is $master, not [dict get $expected $name]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail spare_cells "$name is [$inst getPlacementStatus], not fixed"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        set tie [string match TIELO* $master]
        if {$tie && ($net eq "NULL" || [$net getName] ne "spare_${group}_tie_lo")} {
          fail spare_cells "$name/$pin does not drive spare_${group}_tie_lo"
        } elseif {!$tie && $pin ne "QN" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
          fail spare_cells "$name/$pin drives net [$net getName]"
        }
      } elseif {$pin ni {CLK SE SI}} {
        if {$net eq "NULL" || [$net getName] ne "spare_${group}_tie_lo"} {
          fail spare_cells "$name/$pin is not on spare_${group}_tie_lo"
        }
      }
    }
  }
  dict for {name master} $expected {
    if {![dict exists $found $name]} {
      fail spare_cells "$name ($master) is missing"
    }
  }

  # Nothing but the group's own pins on its tie net, so no repair buffer
  set tie [$block findNet spare_${group}_tie_lo]
  if {$tie eq "NULL"} {
    fail spare_cells "no tie net spare_${group}_tie_lo"
    continue
  }
  foreach iterm [$tie getITerms] {
    if {![dict exists $found [[$iterm getInst] getName]]} {
      fail spare_cells "spare_${group}_tie_lo reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$islands == 0} {
  fail spare_cells "no spare island found"
  finish
}
set spare_count 0
dict for {group insts} $groups {
  incr spare_count [llength $insts]
}
if {$::failures == 0} {
  puts "PASS spare_cells: $islands islands and [expr {[dict exists $groups rp] ? 1 : 0}] register-port cluster, $spare_count cells, inputs tied and outputs open"
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Largest distance from the centre of a placed standard cell to the centre
# of the nearest island, the register-port cluster included. Spares, taps,
# fillers and decaps are not counted.
set centres {}
dict for {group insts} $groups {
  lappend centres [list $group {*}[spare_centre $insts]]
}

set worst      0.0
set worst_cell ""
set counted    0
set over       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![$inst isPlaced]} {
    fail spare_reach "[$inst getName] is not placed"
    continue
  }
  lassign [spare_centre [list $inst]] x y
  set nearest inf
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set island  [lindex $centre 0]
    }
  }
  set nearest [expr {$nearest / $dbu}]
  incr counted
  if {$nearest > $reach_limit} {
    incr over
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [format "%s at %.1f %.1f, nearest island %s" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $island]
  }
}
if {$counted == 0} {
  fail spare_reach "no placed standard cell found"
} elseif {$over > 0} {
  fail spare_reach [format "%d of %d cells lie over %.1f um from an island, worst %.2f um (%s)" \
    $over $counted $reach_limit $worst $worst_cell]
} else {
  puts [format "PASS spare_reach: %d cells within %.2f um of one of %d spare groups (limit %.1f um), worst %s" \
    $counted $worst [llength $centres] $reach_limit $worst_cell]
}

# ----------------------------------------------------------------------------
# Clock and chains
# ----------------------------------------------------------------------------

# Each spare flip-flop is clocked from clk through buffers and inverters
# alone, so that it is a sink of the core tree and no clock gate's, and it
# lies on the chain of the nearest chain flip-flop that is no spare, within
# the tolerance of spare_chain_tolerance.
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [spare_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set chain  [spare_chain_index]
set flops  [spare_chain_flops $chain]
set checked 0
set farthest 0.0
set worst_excess 0.0
set chain_failures $::failures
dict for {group insts} $groups {
  foreach inst $insts {
    if {![spare_is_flop $inst]} continue
    incr checked
    set name [$inst getName]
    if {[clock_port [[$inst findITerm CLK] getNet]] ne "clk"} {
      fail spare_chains "$name is not clocked from clk through the ungated tree"
    }
    lassign [spare_nearest_chain_flop $inst $flops] flop distance
    if {$flop eq "NULL"} {
      fail spare_chains "no chain flip-flop found near $name"
      continue
    }
    set farthest [expr {max($farthest, $distance / $dbu)}]
    set excess [spare_chain_excess $inst $chain $flops]
    if {![dict exists $chain $inst]} {
      fail spare_chains "$name is on no scan chain"
    } elseif {![spare_on_nearest_chain $inst $chain $flops]} {
      fail spare_chains [format "%s is on chain %d, whose nearest flip-flop lies %.2f um farther than %s on chain %d" \
        $name [dict get $chain $inst] [expr {$excess / $dbu}] [$flop getName] [dict get $chain $flop]]
    } else {
      set worst_excess [expr {max($worst_excess, $excess / $dbu)}]
    }
  }
}
if {$checked == 0} {
  fail spare_chains "no spare flip-flop found"
} elseif {$::failures == $chain_failures} {
  puts [format "PASS spare_chains: %d spare flip-flops on the clk tree and on the chain of their nearest chain flip-flop (at most %.1f um away, ties within %.1f um, largest %.2f um)" \
    $checked $farthest $spare_chain_tolerance $worst_excess]
}

# ----------------------------------------------------------------------------
# Register-port slew
# ----------------------------------------------------------------------------

if {[catch {spare_register_nets} nets]} {
  fail spare_slew $nets
  finish
}

# A net that the SPEF leaves out would be timed as an ideal wire. The
# drivers that the annotation report lists are found again by name, since
# the report escapes brackets.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set bare [dict create]
foreach line [split $report \n] {
  if {[regexp {^\s+(\S+/\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      dict set bare [sta::sta_to_db_pin $pin] $name
    }
  } elseif {[string trim $line] ne "" && ![regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    fail spare_slew "unread line in the annotation report: $line"
  }
}
dict for {label net} $nets {
  set driver [spare_driver $net]
  if {$driver eq "NULL"} {
    fail spare_slew "$label has no driving cell"
  } elseif {[dict exists $bare $driver]} {
    fail spare_slew "$label has no parasitics in [file tail $spef]"
  }
}
set worst  0.0
set over   0
set slew_failures $::failures
dict for {label net} $nets {
  if {[catch {spare_net_slew $net} result]} {
    fail spare_slew $result
    continue
  }
  lassign $result slew where
  puts [format "spare_reach: %-36s %-14s %3d pins %6.1f ps at %s" $label [$net getName] [llength [$net getITerms]] $slew $where]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $slew_limit} {
    incr over
  }
}
if {$over > 0} {
  fail spare_slew [format "%d of %d register-port nets over %.1f ps at SS, worst %.1f ps" $over [dict size $nets] $slew_limit $worst]
} elseif {$::failures == $slew_failures} {
  puts [format "PASS spare_slew: %d register-port nets at most %.1f ps at SS (limit %.1f ps)" [dict size $nets] $worst $slew_limit]
}

finish

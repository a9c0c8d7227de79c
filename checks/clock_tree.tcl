# ----------------------------------------------------------------------------
# clock_tree.tcl
# Clock insertion delay and transition, one corner and mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow libraries.tcl]

set corner  $::env(CORNER)
set mode    $::env(MODE)
set design  $::env(CHECK_DESIGN)
set sdc     $::env(CHECK_SDC)
set spef    [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set label   "[dict get $corner_suffix $corner] $mode"

set insertion_limit  350.0
set transition_limit 80.0

set failures 0
proc fail {message} {
  puts "FAIL clock_tree $::label: $message"
  incr ::failures
}

proc finish {} {
  if {$::failures > 0} {
    exit 1
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

if {![file isfile $design]} {
  fail "no design $design"
  finish
}
if {$spef ne "" && ![file isfile $spef]} {
  fail "no parasitics $spef"
  finish
}
if {![file isfile $sdc]} {
  fail "no constraints $sdc"
  finish
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library [concat $cell_libraries($corner) $macro_libraries] {
  read_liberty $library
}

if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_db $design
}

read_sdc $sdc
set_propagated_clock [all_clocks]

# Without extracted parasitics the wires are estimated from the placement,
# with the clock on M5 as the flow estimates it.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted from [file tail $spef]"
} else {
  source [file join $platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "clock_tree $label: [file tail $design], [file tail $sdc], parasitics $parasitics"

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------

# Walks forward from a clock port. Buffers, inverters and any other logic on
# the way are tree cells, and a clock gate passes the clock from CLK to GCLK.
# Registers and SRAMs end the walk at their clock pins, which are the sinks.
proc clock_network {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {{} {}}
  }
  set tree  {}
  set sinks {}
  set nets  [list [$bterm getNet]]
  set seen  [dict create]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      lappend tree $iterm
      if {[$master isBlock]} {
        lappend sinks $iterm
      } elseif {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set output [$inst findITerm GCLK]
          lappend tree $output
          lappend nets [$output getNet]
        }
      } elseif {[$master isSequential]} {
        lappend sinks $iterm
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree $output
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $tree $sinks]
}

proc pin_value {iterm property} {
  set value [get_property [sta::db_to_sta_pin $iterm] $property]
  if {![string is double -strict $value]} {
    error "no $property at [$iterm getName]"
  }
  return $value
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set networks [dict create]
foreach clock {clk reg_clk} {
  lassign [clock_network $clock] tree sinks
  if {[llength $sinks] == 0} {
    fail "no clock sinks found from port $clock"
    finish
  }
  dict set networks $clock [list $tree $sinks]
  puts "clock_tree $label: $clock reaches [llength $sinks] sinks through [llength $tree] tree pins"
}

# ----------------------------------------------------------------------------
# Parasitics of every tree net
# ----------------------------------------------------------------------------

# A net that the SPEF leaves out is timed as an ideal wire, which hides its
# delay and transition, so every driver on the tree must be annotated. The
# report of the drivers without parasitics is read back, and each listed pin
# is found again by name, since the report escapes brackets.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set drivers {}
  set expected 0
  set sections 0
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr expected $count
      incr sections
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend drivers $pin
    } elseif {[string trim $line] ne ""} {
      error "unread line in the annotation report: $line"
    }
  }
  if {$sections != 2 || [llength $drivers] != $expected} {
    error "the annotation report lists [llength $drivers] drivers against $expected counted"
  }
  return $drivers
}

if {$spef ne ""} {
  set tree_drivers [dict create clk 1 reg_clk 1]
  dict for {clock network} $networks {
    foreach iterm [lindex $network 0] {
      if {[$iterm isOutputSignal]} {
        dict set tree_drivers $iterm 1
      }
    }
  }
  if {[catch {unannotated_drivers} drivers]} {
    fail $drivers
    finish
  }
  set bare {}
  foreach name $drivers {
    if {[string first / $name] < 0} {
      set key $name
    } else {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        fail "pin $name of the annotation report not found"
        finish
      }
      set key [sta::sta_to_db_pin $pin]
    }
    if {[dict exists $tree_drivers $key]} {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    fail "[llength $bare] clock tree nets have no parasitics in [file tail $spef], first driven by [lindex $bare 0]"
    finish
  }
  puts "clock_tree $label: [dict size $tree_drivers] tree nets annotated, [llength $drivers] other drivers without parasitics"
}

# ----------------------------------------------------------------------------
# Transition at every tree pin
# ----------------------------------------------------------------------------

set worst 0.0
set worst_pin ""
set over 0
dict for {clock network} $networks {
  foreach iterm [lindex $network 0] {
    if {[catch {expr {max([pin_value $iterm slew_max_rise], [pin_value $iterm slew_max_fall])}} slew]} {
      fail $slew
      finish
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [pin_name $iterm]
    }
    if {$slew > $transition_limit} {
      incr over
      if {$over <= 10} {
        puts [format "clock_tree %s: %s at %.1f ps" $label [pin_name $iterm] $slew]
      }
    }
  }
}
if {$over > 0} {
  fail [format "%d clock tree pins above %.0f ps, worst %.1f ps at %s" $over $transition_limit $worst $worst_pin]
} else {
  puts [format "PASS clock_tree %s: clock transition at most %.1f ps at %s (target %.0f ps)" \
    $label $worst $worst_pin $transition_limit]
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# The core clock is held to the target at the slow corner in functional
# mode. The figure that is judged carries the mode's 5% late derate, and the
# one without derates is printed beside it.
if {$corner ne "slow" || $mode ne "func"} {
  finish
}

set port_arrival [get_property [get_ports clk] arrival_max_rise]
if {![string is double -strict $port_arrival]} {
  fail "no clock arrival at port clk"
  finish
}
foreach derated {yes no} {
  if {$derated eq "no"} {
    unset_timing_derate
  }
  set latest 0.0
  set earliest 1e9
  set latest_pin ""
  foreach iterm [lindex [dict get $networks clk] 1] {
    if {[catch {pin_value $iterm arrival_max_rise} arrival]} {
      fail $arrival
      finish
    }
    set latency [expr {$arrival - $port_arrival}]
    if {$latency > $latest} {
      set latest $latency
      set latest_pin [pin_name $iterm]
    }
    set earliest [expr {min($earliest, $latency)}]
  }
  if {$derated eq "no"} {
    puts [format "clock_tree %s: insertion delay of clk without derates %.1f ps, shortest %.1f ps" \
      $label $latest $earliest]
    continue
  }
  set figure [format "%.1f ps at %s, shortest %.1f ps, derated" $latest $latest_pin $earliest]
  if {$latest > $insertion_limit} {
    fail "insertion delay of clk $figure (target $insertion_limit ps)"
  } else {
    puts "PASS clock_tree $label: insertion delay of clk $figure (target $insertion_limit ps)"
  }
}

finish

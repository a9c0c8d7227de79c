# ----------------------------------------------------------------------------
# eco_nets.tcl
# Slew and setup slack of the nets of an ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow libraries.tcl]

set design   $::env(CHECK_DESIGN)
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set sdc      $::env(CHECK_SDC)
set net_list $::env(ECO_NETS)
set report   [expr {[info exists ::env(ECO_REPORT)] ? $::env(ECO_REPORT) : ""}]

set slew_limit  80.0
set slack_limit 0.0

set failures 0
proc fail {message} {
  puts "FAIL eco_nets: $message"
  incr ::failures
}

proc finish {} {
  exit [expr {$::failures > 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# A net without parasitics is timed as an ideal wire, so the check needs the
# routed layout's SPEF.
if {$spef eq ""} {
  fail "no parasitics given for $design, which must be a routed layout"
  finish
}
foreach {label file} [list design $design parasitics $spef constraints $sdc "net list" $net_list] {
  if {![file isfile $file]} {
    fail "no $label $file"
    finish
  }
}

set names {}
set channel [open $net_list]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength [split $line]] != 1} {
    fail "$net_list line $number is not one net name: $line"
    continue
  }
  lappend names $line
}
close $channel
if {$::failures > 0} {
  finish
}
set names [lsort -unique $names]
if {[llength $names] == 0} {
  fail "$net_list names no net"
  finish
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
puts "eco_nets: [llength $names] nets of [file tail $net_list], [file tail $design] with [file tail $spef],\
  [file tail $sdc], SS"

set block [ord::get_db_block]
set nets  [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "net $name is not in [file tail $design]"
  } else {
    dict set nets $name $net
  }
}
if {$::failures > 0} {
  finish
}

# ----------------------------------------------------------------------------
# Parasitics of every listed net
# ----------------------------------------------------------------------------

# The report of the drivers without parasitics is read back line by line,
# and each listed pin is found again by name, since the report escapes
# brackets.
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

if {[catch {unannotated_drivers} drivers]} {
  fail $drivers
  finish
}
set bare [dict create]
foreach name $drivers {
  if {[string first / $name] < 0} {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      fail "port $name of the annotation report not found"
      finish
    }
    dict set bare port:[get_full_name $port] 1
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "pin $name of the annotation report not found"
    finish
  }
  set iterm [sta::sta_to_db_pin $pin]
  dict set bare "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}

# ----------------------------------------------------------------------------
# Slew and setup slack of each net
# ----------------------------------------------------------------------------

# Each terminal of a net is a name, its timing object, whether it drives the
# net and its cell's master. A port is named port:NAME and has no master.
proc terminals {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} {
      continue
    }
    lappend found [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [sta::db_to_sta_pin $iterm] [$iterm isOutputSignal] [[[$iterm getInst] getMaster] getName]]
  }
  foreach bterm [$net getBTerms] {
    set port [get_ports -quiet [$bterm getName]]
    if {[llength $port] != 1} {
      error "port [$bterm getName] not found"
    }
    lappend found [list port:[$bterm getName] $port [expr {[$bterm getIoType] eq "INPUT"}] ""]
  }
  return $found
}

# A value that is not a finite number is not read, and fails the net.
proc terminal_value {terminal property} {
  lassign $terminal name object
  set value [get_property $object $property]
  if {![string is double -strict $value] || [string match -nocase *inf* $value] || [string match -nocase *nan* $value]} {
    error "$name has no $property ($value)"
  }
  return $value
}

set rows       {}
set timed      0
set constant   0
set missed     0
set worst_slew  -1.0
set worst_slack 1e30
foreach name $names {
  set net [dict get $nets $name]
  if {[catch {terminals $net} pins]} {
    fail $pins
    finish
  }
  set drivers {}
  foreach terminal $pins {
    if {[lindex $terminal 2]} {
      lappend drivers $terminal
    }
  }
  if {[llength $drivers] != 1} {
    puts "FAIL eco_net $name: has [llength $drivers] drivers"
    incr missed
    lappend rows [list $name [llength $pins] - - - - FAIL]
    continue
  }

  # A tie cell's net never switches, so neither slew nor setup applies.
  lassign [lindex $drivers 0] driver - - driver_master
  if {[string match TIE* $driver_master]} {
    puts "eco_nets: $name is driven by $driver ($driver_master), a constant, not timed"
    incr constant
    lappend rows [list $name [llength $pins] - - - - CONSTANT]
    continue
  }

  if {[dict exists $bare $driver]} {
    puts "FAIL eco_net $name: has no parasitics in [file tail $spef]"
    incr missed
    lappend rows [list $name [llength $pins] - - - - FAIL]
    continue
  }

  set slew      -1.0
  set slew_pin  ""
  set slack     1e30
  set slack_pin ""
  set error     ""
  foreach terminal $pins {
    if {[catch {
      set value [expr {max([terminal_value $terminal slew_max_rise], [terminal_value $terminal slew_max_fall])}]
      if {$value > $slew} {
        set slew     $value
        set slew_pin [lindex $terminal 0]
      }
      set value [terminal_value $terminal slack_max]
      if {$value < $slack} {
        set slack     $value
        set slack_pin [lindex $terminal 0]
      }
    } message]} {
      set error $message
      break
    }
  }
  if {$error ne ""} {
    puts "FAIL eco_net $name: $error"
    incr missed
    lappend rows [list $name [llength $pins] - - - - FAIL]
    continue
  }

  incr timed
  set figure [format "slew %.1f ps at %s, setup slack %+.1f ps at %s, %d pins" \
    $slew $slew_pin $slack $slack_pin [llength $pins]]
  set reasons {}
  if {$slew > $slew_limit} {
    lappend reasons [format "slew above %.0f ps" $slew_limit]
  }
  if {$slack < $slack_limit} {
    lappend reasons [format "setup slack below %.0f ps" $slack_limit]
  }
  if {[llength $reasons] > 0} {
    puts "FAIL eco_net $name: $figure ([join $reasons {, }])"
    incr missed
    set result FAIL
  } else {
    puts "PASS eco_net $name: $figure"
    set result PASS
  }
  lappend rows [list $name [llength $pins] [format %.1f $slew] $slew_pin [format %.1f $slack] $slack_pin $result]
  if {$slew > $worst_slew} {
    set worst_slew     $slew
    set worst_slew_net $name
  }
  if {$slack < $worst_slack} {
    set worst_slack     $slack
    set worst_slack_net $name
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$report ne ""} {
  set channel [open $report w]
  puts $channel "net\tpins\tslew_ps\tslew_pin\tsetup_slack_ps\tslack_pin\tresult"
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

set counts "$timed timed, $constant constant"
if {$missed > 0} {
  fail "$missed of [llength $names] nets miss a target or cannot be timed ($counts; targets slew $slew_limit ps, setup slack $slack_limit ps)"
} elseif {$timed == 0} {
  fail "none of the [llength $names] nets could be timed ($counts)"
} else {
  puts [format "PASS eco_nets: %d nets (%s), worst slew %.1f ps on %s (target %.0f ps), worst setup slack %+.1f ps on %s (target %.0f ps)" \
    [llength $names] $counts $worst_slew $worst_slew_net $slew_limit $worst_slack $worst_slack_net $slack_limit]
}
finish

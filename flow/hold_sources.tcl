# ----------------------------------------------------------------------------
# hold_sources.tcl
# Where the hold buffers of hold repair stand, by start and end
# ----------------------------------------------------------------------------

# Each buffer that hold repair added (holdN) is traced back through buffers
# to its first driver that is not a buffer, and forward through buffers to
# its first register, SRAM or port. A driver that is a logic gate counts as
# fed from a port where an input of that gate is traced back to a port or to
# a port hold cell. The buffers are then counted by the unit that they end
# at and by whether they start from a port. HOLD_DB names the database.

source [file join [file dirname [info script]] libraries.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(hold|rebuffer|load_slew|split|wire|max_length|input|output)\d+$} [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The first driver of a net that is not a buffer: port:NAME or an instance
proc first_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    if {![is_buffer $driver]} {
      return [$driver getName]
    }
    set net [lindex [input_nets $driver] 0]
  }
  error "hold_sources: no driver within 64 buffers"
}

# The first sink of a net that is not a buffer
proc first_sink {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_buffer $inst]} {
        return [$inst getName]
      }
      if {$next eq ""} {
        set next [output_net $inst]
      }
    }
    if {$next eq ""} {
      return "unloaded"
    }
    set net $next
  }
  error "hold_sources: no sink within 64 buffers"
}

# A register's unit: its name up to the first bus index or register name
proc unit_of {name} {
  regsub {\\?\[.*$} $name "" name
  regsub {\.(entry|head|ring)\M.*$} $name ".\\1" name
  regsub {\$.*$} $name "" name
  return $name
}

proc from_port {driver} {
  if {[string match port:* $driver] || [string match port_hold_* $driver]} {
    return 1
  }
  set inst [$::block findInst $driver]
  if {$inst eq "NULL" || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach net [input_nets $inst] {
    set start [first_driver $net]
    if {[string match port:* $start] || [string match port_hold_* $start]} {
      return 1
    }
  }
  return 0
}

set counts [dict create]
set total  0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  set start [from_port [first_driver [lindex [input_nets $inst] 0]]]
  set end   [unit_of [first_sink [output_net $inst]]]
  dict incr counts [list [expr {$start ? "port" : "register"}] $end]
  incr total
}

puts "hold_sources: $::env(HOLD_DB)"
puts [format "%-8s  %-50s  %6s" From "Ends at" Cells]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%-8s  %-50s  %6d" [lindex $key 0] [lindex $key 1] $count]
}
puts "hold_sources: $total repair hold buffers"

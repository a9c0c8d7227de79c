# ----------------------------------------------------------------------------
# spares_e0.tcl
# E0 register-port nets held to the spare slew target
# ----------------------------------------------------------------------------

# Sourced after flow/spares.tcl. E0 carries D1's change in its RTL, so the
# nets that D1's ECO tapped do not exist in its netlist, and only the
# register port's own nets are held, STOP_ON_ERR among them.
dict set spare_register_pins u_regport.control[2] {D QN}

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
  return $nets
}

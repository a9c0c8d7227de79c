# ----------------------------------------------------------------------------
# d1_taps.tcl
# Existing nets that the D1 change taps
# ----------------------------------------------------------------------------

# The D1 change reads register outputs and a few decode nets of the register
# port, and replaces the data inputs of three registers. Each is found from
# register names, which the layout keeps, and from the cells that synthesis
# placed between them. Buffers that repair inserted are stepped over, so the
# tap is always the net at the source cell's output.

proc d1_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "d1 taps: no instance $name"
  }
  return $inst
}

proc d1_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "d1 taps: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc d1_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "d1 taps: net [$net getName] has no driving cell"
}

# The net at the output of the first cell ahead of NET that is not a buffer
proc d1_source_net {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [d1_driver $net]
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return $net
    }
    set net [d1_pin_net [$driver getInst] A]
  }
  error "d1 taps: more than 16 buffers ahead of [$net getName]"
}

proc d1_source_cell {net pattern} {
  set inst [[d1_driver [d1_source_net $net]] getInst]
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "d1 taps: [d1_source_net $net] is driven by [$inst getName] ($master), not by $pattern"
  }
  return $inst
}

# Returns a dict of tap name to net
proc d1_tap_nets {} {
  set taps [dict create]

  # Register outputs, complemented (the scan flip-flops have QN only)
  foreach {tap register} {
    status0_n    {u_regport.status[0]$_DFF_P_}
    status1_n    {u_regport.status[1]$_DFF_P_}
    status2_n    {u_regport.status[2]$_DFF_P_}
    status3_n    {u_regport.status[3]$_DFF_P_}
    wdata2_n     {u_regport.u_cmd_cdc.request_q[2]$_DFFE_PP_}
  } {
    dict set taps $tap [d1_pin_net [d1_inst $register] QN]
  }

  # The next STATUS bits. A bit is set there by its event, so these stand for
  # the events without running a tap to the sequencers, which lie up to
  # 40 um away. In the base netlist of D0 an inverter drives each STATUS
  # register, and the tap is its input, the complement (status*_next_n),
  # which D1's gates take. In the netlists of E0 and F0 another cell makes
  # the next value, and the tap is the net at its output (status*_next).
  foreach bit {0 1 2 3} {
    set register [d1_inst "u_regport.status\[$bit\]\$_DFF_P_"]
    set next     [d1_source_net [d1_pin_net $register D]]
    set driver   [[d1_driver $next] getInst]
    if {[string match INV* [[$driver getMaster] getName]]} {
      dict set taps status${bit}_next_n [d1_pin_net $driver A]
    } else {
      dict set taps status${bit}_next $next
    }
  }

  # Data inputs that the change replaces
  foreach {tap register} {
    prog_en_d    {u_regport.control[0]$_DFFE_PP_}
    read_en_d    {u_regport.control[1]$_DFFE_PP_}
    response2_d  {u_regport.u_cmd_cdc.response_q[2]$_DFFE_PP_}
  } {
    dict set taps $tap [d1_pin_net [d1_inst $register] D]
  }

  # The CONTROL write select is an AO21 of the address decode, the write
  # start and the core reset. It feeds the AO32 ahead of PROG_EN, whose second
  # input is the core reset's complement. Each tap is the net at the pin that
  # reads it there, a buffered copy where repair split the net, which lies
  # closest to the register port.
  set enable_cell [d1_source_cell [dict get $taps prog_en_d] AO32*]
  set select      [d1_pin_net $enable_cell A1]
  set select_cell [d1_source_cell $select AO21*]
  dict set taps control_select  $select
  dict set taps reset_n         [d1_pin_net $enable_cell A2]
  dict set taps control_address [d1_pin_net $select_cell A1]

  # The write start is an AND2 of the write bit and core_start.
  set start_cell [d1_source_cell [d1_pin_net $select_cell A2] AND2*]
  dict set taps core_start [d1_pin_net $start_cell B]

  # A map store acknowledges: the inverter behind the AND2 of both
  # acknowledge registers' complemented outputs, beside the response
  # register. The AND2's own net runs on M5.
  set acks [lsort [list \
    [d1_pin_net [d1_inst {u_prog.u_mapstore.reg_ack_q$_DFF_P_}] QN] \
    [d1_pin_net [d1_inst {u_read.u_mapstore.reg_ack_q$_DFF_P_}] QN]]]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match AND2* [[$inst getMaster] getName]]} continue
    if {[catch {list [d1_source_net [d1_pin_net $inst A]] [d1_source_net [d1_pin_net $inst B]]} inputs]} continue
    if {[lsort $inputs] ne $acks} continue
    foreach iterm [[d1_pin_net $inst Y] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(CK)?INV} [[$load getMaster] getName]]} {
        lappend found [d1_pin_net $load Y]
      }
    }
  }
  if {[llength $found] != 1} {
    error "d1 taps: [llength $found] inverters of the map store acknowledges, not one"
  }
  dict set taps map_ack [lindex $found 0]

  return $taps
}

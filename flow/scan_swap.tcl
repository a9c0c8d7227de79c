# ----------------------------------------------------------------------------
# scan_swap.tcl
# Scan flip-flops in place of plain ones
# ----------------------------------------------------------------------------

# The kit's scan flip-flops (SDFH, SDFL) have the pins of DFFHQN and DFFLQN
# plus SE and SI, so a swap keeps the instance name and every net. SE and SI
# stay open until the chains are stitched after global placement. A flop
# with a Q output gets an inverter behind its scan twin, which has QN only.
# The kit has no scan flop with an asynchronous set or reset, so any other
# sequential cell stops the run.

set block [ord::get_db_block]

proc iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc connect_pin {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

set swapped  0
set inverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isSequential] || [string match ICG* $master_name] || [$master isBlock]} continue
  if {![regexp {^DFF(H|L)Q(N?)x(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> edge negated drive vt]} {
    error "scan swap: [$inst getName] ($master_name) has no scan equivalent"
  }

  set scan_name   SDF${edge}x${drive}_ASAP7_75t_$vt
  set scan_master [[ord::get_db] findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan swap: no master $scan_name for [$inst getName]"
  }

  set name     [$inst getName]
  set data     [iterm_net $inst D]
  set clock    [iterm_net $inst CLK]
  set output   [iterm_net $inst [expr {$negated eq "N" ? "QN" : "Q"}]]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  connect_pin $scan D   $data
  connect_pin $scan CLK $clock
  if {$negated eq "N"} {
    connect_pin $scan QN $output
  } else {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_$vt] ${name}_qn_inverter]
    set qn [odb::dbNet_create $block ${name}_qn]
    connect_pin $scan QN $qn
    connect_pin $inverter A $qn
    connect_pin $inverter Y $output
    incr inverted
  }
  incr swapped
}

puts "scan swap: $swapped flip-flops swapped, $inverted with an output inverter"

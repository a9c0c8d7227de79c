# ----------------------------------------------------------------------------
# clock_lead.tcl
# SRAM clock gates moved up the built tree
# ----------------------------------------------------------------------------

# Short SRAM input nets arrive within the SRAMs' 55 ps hold time when the
# SRAM clocks are balanced with the registers. Once the tree is built, each
# SRAM clock gate therefore moves its clock input to a nearby net of the
# ungated tree that arrives about sram_clock_lead ps earlier at the fast
# corner. A gate with no such net within reach takes a clock buffer of its
# own on a tree net farther away. The SRAM input setup checks pay for the
# lead.

set block          [ord::get_db_block]
set dbu            [$block getDbUnitsPerMicron]
set reach          80.0
set buffered_reach 160.0
set lead_master    BUFx12f_ASAP7_75t_L
set clock_slew_cap 55.0
set tries          6
set lead_buffers   0

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc fast_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_min_rise]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Worst slew over the loads of a net, at the slow corner
proc worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
    }
  }
  return $worst
}

# A net of the tree's inner levels drives other tree buffers or gates, while
# a leaf net drives registers alone.
proc is_inner_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc latest_arrival {pins} {
  set arrival {}
  foreach pin $pins {
    lappend arrival [fast_arrival $pin]
  }
  return [tcl::mathfunc::max {*}$arrival]
}

proc distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr {(abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($::dbu)}]
}

# Tree buffers within $span_limit um of the sink whose inner net arrives at
# least $earliest ps ahead of the sink's input, the nearest to $target ps
# ahead first
proc lead_candidates {sink sink_arrival span_limit earliest target} {
  global tree_buffers tries
  set candidates {}
  foreach buffer $tree_buffers {
    if {$buffer eq $sink} continue
    set span [distance $buffer $sink]
    if {$span > $span_limit} continue
    set output [output_iterm $buffer]
    if {![is_inner_net [$output getNet]]} continue
    set arrival [fast_arrival $output]
    if {$arrival > $sink_arrival - $earliest} continue
    lappend candidates [list $buffer $output [expr {abs($sink_arrival - $target - $arrival)}] $span]
  }
  return [lrange [lsort -real -index 2 $candidates] 0 [expr {$tries - 1}]]
}

# A lead short of the aim costs twice as much as the same amount beyond it.
proc lead_cost {lead aim} {
  return [expr {$lead >= $aim ? $lead - $aim : 2.0 * ($aim - $lead)}]
}

# A tree buffer left without loads is taken out.
proc remove_orphan {net} {
  global tree_buffers
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set orphan [[driver_iterm $net] getInst]
  set tree_buffers [lsearch -all -inline -not -exact $tree_buffers $orphan]
  foreach iterm [$orphan getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $orphan
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Ungated tree of clk
# ----------------------------------------------------------------------------

# Buffers reached from the clk port through buffers alone
set tree_buffers {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_clock_buffer $inst]} continue
      lappend tree_buffers $inst
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend next [$output getNet]
      }
    }
  }
  set frontier $next
}

# The worst clock slew of the built tree at the slow corner, which a buffered
# lead may not exceed on the tree net that it loads
estimate_parasitics -placement
set tree_worst_slew 0.0
foreach buffer $tree_buffers {
  set output [output_iterm $buffer]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set tree_worst_slew [expr {max($tree_worst_slew, [worst_slew [$output getNet]])}]
  }
}
puts [format "clock_lead: worst clock slew of the tree %.1f ps" $tree_worst_slew]

# ----------------------------------------------------------------------------
# Moving one sink
# ----------------------------------------------------------------------------

# Moves the clock input $sink_pin of $sink to a tree net within reach, so
# that the clock pins $pins lead by about $aim ps at the fast corner. The
# candidates arrive at least 60% of the aim ahead of the sink's input, and
# those whose arrival lies nearest the aim are tried in turn. Only inner nets
# of the tree are candidates, so that no register gets a leaf net with more
# load. The one whose pins then lead nearest the aim is kept, where a lead
# short of the aim costs twice as much as the same amount beyond it. A clock
# slew over the cap at any load of the net, or a lead under 60% of the aim
# once connected, rules a candidate out. Without a candidate the sink stays.
proc lead_sink {label sink sink_pin pins aim} {
  global reach clock_slew_cap

  estimate_parasitics -placement
  set before       [latest_arrival $pins]
  set sink_arrival [fast_arrival $sink_pin]

  set candidates [lead_candidates $sink $sink_arrival $reach [expr {0.6 * $aim}] $aim]

  set old_net [$sink_pin getNet]
  set chosen  {}
  foreach candidate $candidates {
    lassign $candidate buffer output estimate span
    $sink_pin disconnect
    $sink_pin connect [$output getNet]
    estimate_parasitics -placement
    set slew [worst_slew [$output getNet]]
    set lead [expr {$before - [latest_arrival $pins]}]
    set cost [lead_cost $lead $aim]
    if {$slew <= $clock_slew_cap && $lead >= 0.6 * $aim && ($chosen eq {} || $cost < [lindex $chosen 4])} {
      set chosen [list $buffer $output $span $slew $cost]
    }
    $sink_pin disconnect
    $sink_pin connect $old_net
  }
  if {$chosen eq {}} {
    puts [format "clock_lead: %-44s %3d pins, kept, no net within %.0f um leads by %.1f ps under %.0f ps of slew" \
      $label [llength $pins] $reach [expr {0.6 * $aim}] $clock_slew_cap]
    return 0
  }
  lassign $chosen buffer output span slew cost
  $sink_pin disconnect
  $sink_pin connect [$output getNet]

  remove_orphan $old_net

  estimate_parasitics -placement
  set after [latest_arrival $pins]
  puts [format "clock_lead: %-44s %3d pins, on %s (%.1f um), fast arrival %.1f -> %.1f ps (lead %.1f), clock slew %.1f ps" \
    $label [llength $pins] [$buffer getName] $span $before $after [expr {$before - $after}] $slew]
  return 1
}

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# Each SRAM clock pin is traced back through the tree's buffers to its gate.
set gate_srams [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set net       [$clock_pin getNet]
  set gate      NULL
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set gate $source
      break
    }
    if {![is_clock_buffer $source]} break
    set net [[$source findITerm A] getNet]
  }
  if {$gate eq "NULL"} {
    error "clock_lead: the clock of [$inst getName] comes from no clock gate"
  }
  dict lappend gate_srams [$gate getName] $clock_pin
}

# ----------------------------------------------------------------------------
# A buffered lead
# ----------------------------------------------------------------------------

# A sink with no tree net within reach takes a clock buffer of its own, set
# beside a tree buffer within the wider reach. The tree net then carries only
# the new buffer's input, and the new buffer drives the long wire to the sink.
# Candidates arrive at least the aim ahead of the sink's input, since the new
# buffer adds its own delay, and those nearest 1.5 times the aim ahead are
# tried in turn. The choice follows lead_sink, and a candidate is also ruled
# out where the new load takes the tree net's slew over the worst clock slew
# of the built tree. The buffer is named clkbuf_lead_N, so it counts with the
# tree's buffers, and it joins the candidates of the gates that follow, which
# may then share it.
proc lead_sink_buffered {label sink sink_pin pins aim} {
  global tree_buffers buffered_reach clock_slew_cap block lead_master lead_buffers tree_worst_slew

  estimate_parasitics -placement
  set before       [latest_arrival $pins]
  set sink_arrival [fast_arrival $sink_pin]

  set candidates [lead_candidates $sink $sink_arrival $buffered_reach $aim [expr {1.5 * $aim}]]

  set name        "clkbuf_lead_$lead_buffers"
  set lead_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $lead_master] $name]
  set lead_net    [odb::dbNet_create $block "clknet_lead_$lead_buffers"]
  $lead_net setSigType CLOCK
  [$lead_buffer findITerm Y] connect $lead_net
  set old_net [$sink_pin getNet]
  $sink_pin disconnect
  $sink_pin connect $lead_net

  set chosen {}
  foreach candidate $candidates {
    lassign $candidate buffer output estimate span
    set box [$buffer getBBox]
    $lead_buffer setLocation [$box xMax] [$box yMin]
    $lead_buffer setPlacementStatus PLACED
    [$lead_buffer findITerm A] connect [$output getNet]
    estimate_parasitics -placement
    set tree_slew [worst_slew [$output getNet]]
    set slew      [worst_slew $lead_net]
    set lead [expr {$before - [latest_arrival $pins]}]
    set cost [lead_cost $lead $aim]
    if {$slew <= $clock_slew_cap && $tree_slew <= $tree_worst_slew && $lead >= 0.6 * $aim \
          && ($chosen eq {} || $cost < [lindex $chosen 4])} {
      set chosen [list $buffer $output $span $slew $cost]
    }
    [$lead_buffer findITerm A] disconnect
  }

  if {$chosen eq {}} {
    $sink_pin disconnect
    $sink_pin connect $old_net
    [$lead_buffer findITerm Y] disconnect
    odb::dbInst_destroy $lead_buffer
    odb::dbNet_destroy $lead_net
    puts [format "clock_lead: %-44s %3d pins, kept, no buffered lead within %.0f um under %.0f ps of slew" \
      $label [llength $pins] $buffered_reach $clock_slew_cap]
    return 0
  }
  lassign $chosen buffer output span slew cost
  set box [$buffer getBBox]
  $lead_buffer setLocation [$box xMax] [$box yMin]
  [$lead_buffer findITerm A] connect [$output getNet]
  incr lead_buffers
  lappend tree_buffers $lead_buffer
  remove_orphan $old_net

  estimate_parasitics -placement
  set after [latest_arrival $pins]
  puts [format "clock_lead: %-44s %3d pins, on %s through %s (%.1f um), fast arrival %.1f -> %.1f ps (lead %.1f), clock slew %.1f ps" \
    $label [llength $pins] [$buffer getName] $name $span $before $after [expr {$before - $after}] $slew]
  return 1
}

set moved 0
dict for {gate_name pins} $gate_srams {
  set gate [$block findInst $gate_name]
  set led [lead_sink $gate_name $gate [$gate findITerm CLK] $pins $sram_clock_lead]
  if {!$led} {
    set led [lead_sink_buffered $gate_name $gate [$gate findITerm CLK] $pins $sram_clock_lead]
  }
  incr moved $led
}
puts "clock_lead: $moved of [dict size $gate_srams] SRAM clock gates lead, $lead_buffers through a buffer of their own"

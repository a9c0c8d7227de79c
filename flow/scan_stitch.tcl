# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by location and the scan_en tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core_chains   32
set scan_fanout   24
set leaf_buffer   BUFx4_ASAP7_75t_L
set branch_buffer BUFx8_ASAP7_75t_L
set output_buffer BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Follows a net back through buffers and inverters. Returns the input port,
# the driving instance, or nothing for an undriven net.
proc trace_back {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst   [$driver getInst]
    set inputs [input_iterms $inst]
    if {[llength $inputs] != 1} {
      return [list inst $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Clock port of a flip-flop, through buffers, inverters and clock gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set source [trace_back $net]
    if {[lindex $source 0] eq "port"} {
      return [lindex $source 1]
    }
    if {[lindex $source 0] ne "inst"} {
      return {}
    }
    set gate [lindex $source 1]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      return {}
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Flip-flops by domain
# ----------------------------------------------------------------------------

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [clock_domain $inst]
  if {$domain ni {clk reg_clk}} {
    error "scan stitch: [$inst getName] is clocked from '$domain', not from clk or reg_clk"
  }
  dict lappend flops $domain [list $inst {*}[centre $inst]]
}

# A flop whose data comes straight from a port or from the other domain is
# taken as a synchronizer's first stage. No chain may end on one.
set first_stages [dict create]
dict for {domain members} $flops {
  foreach entry $members {
    set inst   [lindex $entry 0]
    set source [trace_back [[$inst findITerm D] getNet]]
    set first  0
    if {[lindex $source 0] eq "port"} {
      set first 1
    } elseif {[lindex $source 0] eq "inst"} {
      set driver [lindex $source 1]
      if {[string match SDF* [[$driver getMaster] getName]] && [clock_domain $driver] ne $domain} {
        set first 1
      }
    }
    dict set first_stages $inst $first
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A band of flops is walked west along its upper half and back east along
# its lower half, so the chain starts and ends at the east edge.
proc band_order {members} {
  set by_y   [lsort -integer -index 2 $members]
  set middle [expr {[llength $by_y] / 2}]
  set upper  [lsort -integer -decreasing -index 1 [lrange $by_y $middle end]]
  set lower  [lsort -integer -increasing -index 1 [lrange $by_y 0 [expr {$middle - 1}]]]
  set order {}
  foreach entry [concat $upper $lower] {
    lappend order [lindex $entry 0]
  }
  return $order
}

proc end_off_first_stage {order} {
  global first_stages
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict get $first_stages [lindex $order $index]]} {
      set last [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $last]]
    }
  }
  error "scan stitch: every flop of a chain is a synchronizer's first stage"
}

# The core flops are cut into bands of equal count from south to north, and
# the chains take them in the order of their scan_in pins on the east edge.
set pin_heights {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend pin_heights [list $chain [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains [dict create]
set core_flops [lsort -integer -index 2 [dict get $flops clk]]
set count [llength $core_flops]
set band 0
foreach entry [lsort -integer -index 1 $pin_heights] {
  set first [expr {$band * $count / $core_chains}]
  set last  [expr {($band + 1) * $count / $core_chains - 1}]
  dict set chains [lindex $entry 0] [end_off_first_stage [band_order [lrange $core_flops $first $last]]]
  incr band
}
dict set chains $core_chains [end_off_first_stage [band_order [dict get $flops reg_clk]]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# The tie cells that hold scan_out low in the netlist are removed, and a
# buffer drives each port from the last flop of its chain.
proc free_output_port {name} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $name]
  set net   [$port getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 1} {
    $port disconnect
    set net [odb::dbNet_create $block [regsub {\[(\d+)\]} $name {_\1}]_net]
    $port connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isConnected] && [$other getSigType] eq "SIGNAL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
  return $net
}

foreach index [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $index]
  set scan_in  [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous $scan_in
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set scan_out [free_output_port "scan_out\[$index\]"]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $output_buffer] scan_out_driver_$index]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $scan_out
  lassign [centre [lindex $order end]] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED

  puts [format "scan stitch: chain %2d on %-7s %5d flops" $index \
    [expr {$index < $core_chains ? "clk" : "reg_clk"}] [llength $order]]
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

# Loads are split across the longer side of their box into as few groups as
# one buffer each can drive, and each level's buffer inputs become the loads
# of the level above.
proc split_loads {loads limit} {
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set cut [expr {round([llength $sorted] * ($groups / 2) / double($groups))}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_loads [lrange $sorted $cut end] $limit]]
}

# The loads are the clock gates' test enables, already on scan_en, and the
# scan enables of all flops, still open after the swap.
set root  [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list $iterm {*}[centre [$iterm getInst]]]
  }
}
dict for {domain members} $flops {
  foreach entry $members {
    lappend loads [list [[lindex $entry 0] findITerm SE] {*}[lrange $entry 1 2]]
  }
}

set level   0
set buffers 0
while {[llength $loads] > $scan_fanout} {
  set next {}
  set group_index 0
  foreach group [split_loads $loads $scan_fanout] {
    set name   scan_en_level${level}_$group_index
    set master [expr {$level == 0 ? $leaf_buffer : $branch_buffer}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net    [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    [$buffer findITerm Y] connect $net
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
    incr buffers
  }
  set loads $next
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $root
}

puts "scan stitch: scan_en tree of $buffers buffers in $level levels"

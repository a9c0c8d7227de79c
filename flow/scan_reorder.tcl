# ----------------------------------------------------------------------------
# scan_reorder.tcl
# Scan chains reordered by clock leaf once the tree is built
# ----------------------------------------------------------------------------

# A shift link between two flip-flops of one leaf net shares the whole clock
# path, so the early and late derates cancel and the link needs no hold
# buffer. A link between two leaves keeps the derates on the branches that
# they do not share, and on the first C0 layout one such link in five took
# hold buffers. Each chain keeps its flip-flops, its length and its last
# flip-flop, and takes them leaf by leaf: the leaves in the order of a walk
# from the chain's scan input, siblings under one branch first, and each
# leaf's flip-flops by a walk from where the last leaf ended.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A link into a leaf that the fast corner clocks later than the leaf before
# it costs this many microns of walk for each ps, and a link between leaves
# of another branch costs a fixed length, so the walk takes its risky links
# only where they save that much wire.
set late_cost    2.0
set branch_cost 20.0

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Follows a scan input back through buffers to the flip-flop or the port
# that launches it. Returns {flop INST} or {port NAME}.
proc scan_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      error "scan reorder: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop $inst]
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      error "scan reorder: scan path through [$inst getName] ([[$inst getMaster] getName])"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan reorder: no source within 32 buffers"
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# ----------------------------------------------------------------------------
# Chains as they stand
# ----------------------------------------------------------------------------

# Each flip-flop's successor on its chain, and the first flip-flop of each
# chain with the net that its scan input takes from the port side.
set successor [dict create]
set first     [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set si_net [[$inst findITerm SI] getNet]
  lassign [scan_source $si_net] kind source
  if {$kind eq "port"} {
    if {![regexp {^scan_in\[(\d+)\]$} $source -> index]} {
      error "scan reorder: [$inst getName] shifts from port $source"
    }
    dict set first $index [list $inst $si_net]
  } else {
    if {[dict exists $successor $source]} {
      error "scan reorder: [$source getName] launches two scan inputs"
    }
    dict set successor $source $inst
  }
}

set chains [dict create]
dict for {index entry} $first {
  set order {}
  set inst [lindex $entry 0]
  while {1} {
    lappend order $inst
    if {![dict exists $successor $inst]} break
    set inst [dict get $successor $inst]
  }
  dict set chains $index $order
}
set linked 0
dict for {index order} $chains {
  incr linked [llength $order]
}
if {$linked != [dict size $successor] + [dict size $first]} {
  error "scan reorder: $linked flip-flops on chains, [expr {[dict size $successor] + [dict size $first]}] linked"
}

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------

proc leaf_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
}

# The branch of a leaf is the net that drives its leaf buffer.
proc leaf_branch {leaf} {
  set driver [scan_driver $leaf]
  if {$driver eq "NULL"} {
    return ""
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} {
    return ""
  }
  return [$input getNet]
}

# Nearest-neighbour walk over flip-flops from a point; returns the order.
proc walk {members start} {
  set order {}
  set point $start
  while {[llength $members]} {
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $members]} {incr index} {
      set distance [scan_distance $point [lindex $members $index 1]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set entry [lindex $members $best]
    lappend order [lindex $entry 0]
    set point [lindex $entry 1]
    set members [lreplace $members $best $best]
  }
  return $order
}

proc reorder {order start} {
  global late_cost branch_cost dbu
  set last [lindex $order end]
  set groups [dict create]
  foreach inst [lrange $order 0 end-1] {
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend groups $leaf [list $inst [scan_centre $inst]]
  }
  set last_leaf [[$last findITerm CLK] getNet]

  # Each leaf's mean fast arrival and branch
  set arrival [dict create]
  set branch  [dict create]
  dict for {leaf members} $groups {
    set sum 0.0
    foreach entry $members {
      set sum [expr {$sum + [leaf_arrival [lindex $entry 0]]}]
    }
    dict set arrival $leaf [expr {$sum / [llength $members]}]
    dict set branch  $leaf [leaf_branch $leaf]
  }
  if {![dict exists $arrival $last_leaf]} {
    dict set arrival $last_leaf [leaf_arrival $last]
    dict set branch  $last_leaf [leaf_branch $last_leaf]
  }

  set new   {}
  set point $start
  set leaf  ""
  # The last flip-flop's leaf is walked last, so the chain ends on it.
  set pending [dict keys $groups]
  set final_members {}
  if {[dict exists $groups $last_leaf]} {
    set final_members [dict get $groups $last_leaf]
    set pending [lsearch -all -inline -not -exact $pending $last_leaf]
  }
  while {[llength $pending]} {
    set best ""
    set best_cost inf
    foreach candidate $pending {
      set near inf
      foreach entry [dict get $groups $candidate] {
        set near [expr {min($near, [scan_distance $point [lindex $entry 1]])}]
      }
      set cost [expr {double($near) / $dbu}]
      if {$leaf ne ""} {
        set cost [expr {$cost + $late_cost * max(0.0, [dict get $arrival $candidate] - [dict get $arrival $leaf])}]
        if {[dict get $branch $candidate] ne [dict get $branch $leaf]} {
          set cost [expr {$cost + $branch_cost}]
        }
      }
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    set walked [walk [dict get $groups $best] $point]
    lappend new {*}$walked
    set point [scan_centre [lindex $walked end]]
    set leaf  $best
    set pending [lsearch -all -inline -not -exact $pending $best]
  }
  if {[llength $final_members]} {
    lappend new {*}[walk $final_members $point]
  }
  lappend new $last
  if {[llength $new] != [llength $order]} {
    error "scan reorder: a chain of [llength $order] flip-flops came out with [llength $new]"
  }
  return $new
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# A scan input takes the net of its new predecessor's QN, or the port side's
# net for the first flip-flop. Buffers left without loads are removed.
proc leaf_links {order} {
  set same 0
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    if {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} {
      incr same
    }
  }
  return $same
}

set links_before 0
set links_after  0
set moved        0
foreach index [lsort -integer [dict keys $chains]] {
  set order    [dict get $chains $index]
  set port_net [lindex [dict get $first $index] 1]
  set start    [scan_centre [[scan_driver $port_net] getInst]]
  set new      [reorder $order $start]
  incr links_before [leaf_links $order]
  incr links_after  [leaf_links $new]

  set previous $port_net
  foreach inst $new {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
  }
}

set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
}

puts "scan reorder: $moved scan inputs moved, links within a leaf $links_before -> $links_after, $removed buffers left without loads removed"

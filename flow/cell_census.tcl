# ----------------------------------------------------------------------------
# cell_census.tcl
# Cells of a layout database by kind and origin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

set failures 0
proc fail {message} {
  puts "FAIL cell_census: $message"
  incr ::failures
}

proc finish {} {
  exit [expr {$::failures > 0}]
}

if {![info exists ::env(CENSUS_DESIGN)] || $::env(CENSUS_DESIGN) eq ""} {
  fail "CENSUS_DESIGN is not set"
  finish
}
set design $::env(CENSUS_DESIGN)
set out    [expr {[info exists ::env(CENSUS_OUT)] ? $::env(CENSUS_OUT) : ""}]

# A placed or clock-tree database has no sign-off run. Without
# CENSUS_SIGNOFF the tables are printed and the kinds still checked, but the
# total is not compared, and the last line says so.
set report ""
if {[info exists ::env(CENSUS_SIGNOFF)] && $::env(CENSUS_SIGNOFF) ne ""} {
  set report [file join $::env(CENSUS_SIGNOFF) report.json]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach file [concat [list $design] [expr {$report eq "" ? {} : [list $report]}]] {
  if {![file isfile $file]} {
    fail "no file $file"
    finish
  }
}

if {$report ne ""} {
  set channel [open $report]
  set report_text [read $channel]
  close $channel
  if {![regexp {"placed_cells":\s*(\d+)} $report_text -> signoff_placed]} {
    fail "$report holds no placed_cells figure"
    finish
  }
}

if {[file extension $design] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Kind of each instance
# ----------------------------------------------------------------------------

# The origin of a cell shows in its name: synthesis numbers its cells _N_,
# registers, clock gates and SRAMs keep their RTL path, and each step of the
# router names what it inserts. The C0 step that puts hold cells behind the
# input ports names them port_hold_N, and they count as hold buffers. The
# spare cells of D0 are named spare_* and form a kind of their own, whatever
# their master, flip-flops and tie cells included. An unknown name fails the
# census, so that a new prefix is never counted as something else.
proc cell_kind {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match spare_* $name]} {
    return spare
  }
  switch -regexp -- $master_name {
    {^TAPCELL}       { return tap }
    {^FILLER}        { return filler }
    {^DECAP}         { return decap }
    {^(SDF|DFF)}     { return flip_flop }
    {^ICG}           { return clock_gate }
  }
  switch -regexp -- $name {
    {^clk(buf|load)_}                                   { return clock_tree }
    {^(input|output)\d+$}                               { return port_buffer }
    {^(scan_en_level\d+_\d+|scan_out_driver_\d+)$}      { return scan_insertion }
    {^(hold\d+|port_hold_\d+)$}                         { return hold }
    {^(rebuffer|load_slew|split|wire|max_length)\d+$}   { return repair }
    {^remap\d+$}                                        { return rebuilt }
    {^_\d+_$}                                           { return synthesized }
  }
  return unknown
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

set counts [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [cell_kind $inst]
  set kind_of($name) $kind
  set inst_of($name) $inst
  set spare_register($name) [expr {$kind eq "spare" && [[$inst getMaster] isSequential]}]
  if {$kind eq "synthesized" && [is_buffer $inst]} {
    dict incr counts synthesized_buffer
  }
  dict incr counts $kind
  if {$kind eq "unknown"} {
    lappend unknown "$name ([[$inst getMaster] getName])"
  }
}
foreach entry [lrange $unknown 0 9] {
  fail "no kind for $entry"
}
if {[llength $unknown] > 10} {
  fail "[expr {[llength $unknown] - 10}] more instances have no kind"
}

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

# Drivers and sinks of every signal net, by instance name. A port is named
# port:NAME, and the physical cells are left out.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set net_name [$net getName]
  set sinks_of($net_name) {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_of($net_name) port:[$bterm getName]
    } else {
      lappend sinks_of($net_name) [list port:[$bterm getName] {}]
    }
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {$kind_of($name) in {tap filler decap}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver_of($net_name) $name
      lappend outputs_of($name) $net_name
    } elseif {[$iterm isInputSignal]} {
      lappend sinks_of($net_name) [list $name [[$iterm getMTerm] getName]]
      lappend inputs_of($name) $net_name
    }
  }
}

# A spare flip-flop ends a path as any register does.
proc is_endpoint {name} {
  if {[string match port:* $name]} {
    return 1
  }
  return [expr {$::kind_of($name) in {flip_flop clock_gate sram} || $::spare_register($name)}]
}

# ----------------------------------------------------------------------------
# Endpoint and start categories
# ----------------------------------------------------------------------------

# The hierarchy of the register or SRAM that a path ends at or starts from
# names its unit. The read lane input (delay register 3) and the program
# quarter selects count as staging, since they feed the lanes as the
# program staging bank does. The buffers' data registers are named entry up
# to D1, head and ring in E0, and head and g_ring in F0.
proc endpoint_category {name pin} {
  if {[string match port:* $name]} {
    return port
  }
  if {$pin eq "SE"} {
    return scan_enable
  }
  if {$pin eq "SI"} {
    return scan_in
  }
  if {$::kind_of($name) eq "sram"} {
    return sram
  }
  switch -glob -- $name {
    u_prog.u_lanes.result* -
    u_read.u_lanes.result*          { return lane }
    u_prog.u_mapstore.g_copy* -
    u_read.u_mapstore.g_copy*       { return copy }
    u_prog.u_input_skid.entry* -
    u_prog.u_output_skid.entry* -
    u_read.u_input.entry* -
    u_read.u_output.entry* -
    u_prog.u_input_skid.head* -
    u_prog.u_input_skid.ring* -
    u_prog.u_input_skid.g_ring* -
    u_prog.u_output_skid.head* -
    u_prog.u_output_skid.ring* -
    u_prog.u_output_skid.g_ring* -
    u_read.u_input.head* -
    u_read.u_input.ring* -
    u_read.u_input.g_ring* -
    u_read.u_output.head* -
    u_read.u_output.ring* -
    u_read.u_output.g_ring*         { return skid }
    u_prog.u_stage.* -
    u_read.u_stage.*                { return staging }
  }
  return other
}

proc start_category {name} {
  switch -glob -- $name {
    port:scan_en                    { return scan_enable }
    port:*                          { return port }
    u_prog.u_stage.* -
    u_read.delay3* -
    u_prog.u_seq.quarter_select*    { return staging }
    u_prog.u_mapstore.g_copy* -
    u_read.u_mapstore.g_copy*       { return copy }
  }
  return other
}

# ----------------------------------------------------------------------------
# Forward and backward cones
# ----------------------------------------------------------------------------

# Categories of the endpoints that a net reaches through any logic
proc reach {net} {
  if {[info exists ::reach_of($net)]} {
    return $::reach_of($net)
  }
  set ::reach_of($net) {}
  set found {}
  foreach sink $::sinks_of($net) {
    lassign $sink name pin
    if {[is_endpoint $name]} {
      lappend found [endpoint_category $name $pin]
    } elseif {[info exists ::outputs_of($name)]} {
      foreach next $::outputs_of($name) {
        lappend found {*}[reach $next]
      }
    }
  }
  set ::reach_of($net) [lsort -unique $found]
  return $::reach_of($net)
}

# Categories of the registers, SRAMs and ports that a net's cone starts from
proc sources {net} {
  if {[info exists ::sources_of($net)]} {
    return $::sources_of($net)
  }
  set ::sources_of($net) {}
  set found {}
  if {[info exists ::driver_of($net)]} {
    set name $::driver_of($net)
    if {[is_endpoint $name]} {
      lappend found [start_category $name]
    } elseif {[info exists ::inputs_of($name)]} {
      foreach previous $::inputs_of($name) {
        lappend found {*}[sources $previous]
      }
    }
  }
  set ::sources_of($net) [lsort -unique $found]
  return $::sources_of($net)
}

# Skid-buffer entries that a net reaches through any logic
proc skid_entries {net} {
  if {[info exists ::skid_count_of($net)]} {
    return $::skid_count_of($net)
  }
  set seen [dict create]
  set waiting [list $net]
  set visited [dict create $net 1]
  while {[llength $waiting]} {
    set waiting [lassign $waiting current]
    foreach sink $::sinks_of($current) {
      lassign $sink name pin
      if {[is_endpoint $name]} {
        if {[endpoint_category $name $pin] eq "skid"} {
          dict set seen $name 1
        }
      } elseif {[info exists ::outputs_of($name)]} {
        foreach next $::outputs_of($name) {
          if {![dict exists $visited $next]} {
            dict set visited $next 1
            lappend waiting $next
          }
        }
      }
    }
  }
  set ::skid_count_of($net) [dict size $seen]
  return $::skid_count_of($net)
}

# ----------------------------------------------------------------------------
# Repair-buffer trees
# ----------------------------------------------------------------------------

# A tree is the net as synthesis left it, from its driver through the repair
# buffers to the first cell that repair did not add.
proc tree_root {name} {
  while 1 {
    set net [lindex $::inputs_of($name) 0]
    if {![info exists ::driver_of($net)]} {
      return $net
    }
    set driver $::driver_of($net)
    if {[string match port:* $driver] || $::kind_of($driver) ne "repair"} {
      return $net
    }
    set name $driver
  }
}

proc tree_leaves {root} {
  set leaves {}
  set waiting [list $root]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach sink $::sinks_of($net) {
      set name [lindex $sink 0]
      if {![string match port:* $name] && $::kind_of($name) eq "repair"} {
        lappend waiting {*}$::outputs_of($name)
      } else {
        lappend leaves $name
      }
    }
  }
  return [lsort -unique $leaves]
}

proc location {name} {
  if {[string match port:* $name]} {
    set box [[$::block findBTerm [string range $name 5 end]] getBBox]
  } else {
    set box [$::inst_of($name) getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Longest Manhattan distance from the tree's driver to a leaf, in um
proc tree_span {root leaves} {
  if {![info exists ::driver_of($root)]} {
    return 0.0
  }
  lassign [location $::driver_of($root)] x0 y0
  set span 0.0
  foreach leaf $leaves {
    lassign [location $leaf] x y
    set span [expr {max($span, abs($x - $x0) + abs($y - $y0))}]
  }
  return $span
}

# The groups are tried in this order, and a buffer takes the first that
# matches. The buffer's own reach decides, except that the lane and skid
# groups also look at the whole tree: its sources tell staging data from
# map data, and a tree that reaches 64 or more skid entries is an enable or
# select, while a data bit reaches two or three.
set skid_enable_entries 64
proc repair_group {name} {
  set net  [lindex $::outputs_of($name) 0]
  set root [tree_root $name]
  set all  [reach $net]
  set functional [lsearch -all -inline -not -exact $all scan_in]
  if {"scan_enable" in $functional} {
    return scan_en
  }
  if {"sram" in $functional} {
    return sram
  }
  if {"lane" in $functional} {
    set from [sources $root]
    if {"staging" in $from} {
      return staging_lanes
    }
    if {"copy" in $from} {
      return copy_lanes
    }
    return other
  }
  if {"skid" in $functional} {
    if {[skid_entries $root] >= $::skid_enable_entries} {
      return skid_enable
    }
    return skid_data
  }
  if {"staging" in $functional} {
    return into_staging
  }
  if {"copy" in $functional} {
    return shadow_copies
  }
  if {[llength $functional] == 0 && "scan_in" in $all} {
    return scan_chain
  }
  return other
}

proc hold_group {name} {
  set functional [lsearch -all -inline -not -exact [reach [lindex $::outputs_of($name) 0]] scan_in]
  if {"sram" in $functional} {
    return sram
  }
  if {"skid" in $functional} {
    return skid
  }
  if {[llength $functional] == 0} {
    return scan_chain
  }
  return other
}

set repair_counts [dict create]
set hold_counts   [dict create]
set trees         [dict create]
foreach name [array names kind_of] {
  switch -- $kind_of($name) {
    repair {
      set group [repair_group $name]
      set group_of($name) repair:$group
      dict incr repair_counts $group
      dict set trees $group [tree_root $name] 1
    }
    hold {
      set group [hold_group $name]
      set group_of($name) hold:$group
      dict incr hold_counts $group
    }
    default {
      set group_of($name) $kind_of($name)
    }
  }
}

proc median {values} {
  if {[llength $values] == 0} {
    return 0
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc count {dictionary key} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}]
}

set lines {}
lappend lines "cell_census: [file normalize $design]"
lappend lines ""
lappend lines [format "%-44s %8s" "Kind" "Cells"]
set kinds {
  flip_flop          "flip-flops"
  synthesized        "synthesized logic"
  rebuilt            "logic rebuilt by setup repair"
  clock_gate         "clock gates"
  clock_tree         "clock-tree buffers"
  port_buffer        "port buffers"
  scan_insertion     "scan_en tree and scan_out drivers"
  repair             "repair buffers"
  hold               "hold buffers"
}
set total 0
foreach {key label} $kinds {
  set cells [count $counts $key]
  incr total $cells
  lappend lines [format "%-44s %8d" $label $cells]
}

# The spare row is printed only where the layout holds spares, so that the
# census of a layout without them reads as before.
if {[count $counts spare] > 0} {
  incr total [count $counts spare]
  lappend lines [format "%-44s %8d" "spare cells" [count $counts spare]]
}
lappend lines [format "%-44s %8d" "placed cells" $total]
lappend lines [format "%-44s %8d" "  of synthesized logic, buffers and inverters" [count $counts synthesized_buffer]]

lappend lines ""
lappend lines [format "%-44s %8s %6s %8s %8s" "Repair buffers by the nets they drive" "Cells" "Nets" "Sinks" "Span um"]
set repair_groups {
  staging_lanes   "staging to lanes"
  copy_lanes      "active-map copies to lanes"
  sram            "SRAM input pins"
  skid_enable     "skid-buffer enables and selects"
  skid_data       "skid-buffer data"
  into_staging    "into the staging banks"
  shadow_copies   "shadow to active copies"
  scan_en         "scan_en tree"
  scan_chain      "scan inputs only"
  other           "other"
}
set repair_total 0
foreach {key label} $repair_groups {
  set cells [count $repair_counts $key]
  incr repair_total $cells
  set roots [expr {[dict exists $trees $key] ? [dict keys [dict get $trees $key]] : {}}]
  set sinks {}
  set spans {}
  foreach root $roots {
    set leaves [tree_leaves $root]
    lappend sinks [llength $leaves]
    lappend spans [tree_span $root $leaves]
  }
  lappend lines [format "%-44s %8d %6d %8s %8s" $label $cells [llength $roots] \
    [median $sinks] [format %.1f [median $spans]]]
}
lappend lines [format "%-44s %8d" "repair buffers" $repair_total]

# Trees that start at a register-port input or end at a register-port output,
# directly or through the port's buffer, in whatever group they fall
proc is_register_port {name} {
  if {[string match port:rp_* $name]} {
    return 1
  }
  if {[string match port:* $name] || $::kind_of($name) ne "port_buffer"} {
    return 0
  }
  foreach net $::inputs_of($name) {
    if {[info exists ::driver_of($net)] && [string match port:rp_* $::driver_of($net)]} {
      return 1
    }
  }
  foreach net $::outputs_of($name) {
    foreach sink $::sinks_of($net) {
      if {[string match port:rp_* [lindex $sink 0]]} {
        return 1
      }
    }
  }
  return 0
}

set register_port_trees [dict create]
set register_port_cells 0
foreach name [array names kind_of] {
  if {$kind_of($name) ne "repair"} {
    continue
  }
  set root [tree_root $name]
  if {![dict exists $register_port_trees $root]} {
    set ends [tree_leaves $root]
    if {[info exists driver_of($root)]} {
      lappend ends $driver_of($root)
    }
    set touches 0
    foreach end $ends {
      if {[is_register_port $end]} {
        set touches 1
        break
      }
    }
    dict set register_port_trees $root $touches
  }
  if {[dict get $register_port_trees $root]} {
    incr register_port_cells
  }
}
lappend lines [format "%-44s %8d" "  of these, on register-port pin nets" $register_port_cells]

lappend lines ""
lappend lines [format "%-44s %8s" "Hold buffers by what they reach" "Cells"]
set hold_groups {
  sram            "SRAM input pins"
  skid            "skid-buffer entries"
  scan_chain      "scan inputs only"
  other           "other registers and ports"
}
set hold_total 0
foreach {key label} $hold_groups {
  set cells [count $hold_counts $key]
  incr hold_total $cells
  lappend lines [format "%-44s %8d" $label $cells]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare is in use when a data input (any input but a clock, SE or SI) is on
# a net that no tie cell drives, as once an ECO has wired it into the logic.
proc spare_in_use {name} {
  foreach iterm [$::inst_of($name) getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SE SI}} {
      continue
    }
    set net [[$iterm getNet] getName]
    if {![info exists ::driver_of($net)]} {
      continue
    }
    set driver $::driver_of($net)
    if {[string match port:* $driver] || ![string match TIE* [[$::inst_of($driver) getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

if {[count $counts spare] > 0} {
  set spare_masters [dict create]
  set spare_used    [dict create]
  foreach name [array names kind_of] {
    if {$kind_of($name) ne "spare"} {
      continue
    }
    set master [[$inst_of($name) getMaster] getName]
    dict incr spare_masters $master
    if {[spare_in_use $name]} {
      dict incr spare_used $master
    }
  }
  lappend lines ""
  lappend lines [format "%-44s %8s %8s" "Spare cells by master" "Cells" "In use"]
  set used_total 0
  foreach master [lsort [dict keys $spare_masters]] {
    set used [count $spare_used $master]
    incr used_total $used
    lappend lines [format "%-44s %8d %8d" $master [dict get $spare_masters $master] $used]
  }
  lappend lines [format "%-44s %8d %8d" "spare cells" [count $counts spare] $used_total]
}

lappend lines ""
lappend lines [format "%-44s %8s" "Outside the placed count" "Cells"]
foreach {key label} {sram SRAMs tap "taps and row ends" filler fillers decap decaps} {
  lappend lines [format "%-44s %8d" $label [count $counts $key]]
}

foreach line $lines {
  puts $line
}

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------

if {$repair_total != [count $counts repair]} {
  fail "the repair groups hold $repair_total cells, not [count $counts repair]"
}
if {$hold_total != [count $counts hold]} {
  fail "the hold groups hold $hold_total cells, not [count $counts hold]"
}
if {$report eq ""} {
  puts "NOT COMPARED cell_census: $total placed cells, not compared with sign-off's placed_cells (CENSUS_SIGNOFF is not set)"
} elseif {$total != $signoff_placed} {
  fail "$total placed cells, but sign-off counts $signoff_placed ($report)"
} else {
  puts "PASS cell_census: $total placed cells, equal to sign-off's count"
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

if {$out ne ""} {
  file mkdir $out
  set channel [open [file join $out census.txt] w]
  puts $channel [join $lines \n]
  close $channel
  set channel [open [file join $out cells.tsv] w]
  foreach name [lsort [array names group_of]] {
    puts $channel "$name\t[[$inst_of($name) getMaster] getName]\t$group_of($name)"
  }
  close $channel
}

finish

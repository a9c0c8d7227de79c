# ----------------------------------------------------------------------------
# region_units.tcl
# Cell area of each unit in a placed database
# ----------------------------------------------------------------------------

# Named cells take the unit of their name. A cell that synthesis or repair
# named anew takes the unit that most of its loads belong to, pass by pass
# from the registers, SRAMs and output ports back, so that logic counts with
# the registers that it feeds. Repair, port and scan_en buffers are counted
# apart, since the estimate is taken before repair.

source flow/setup.tcl

read_db $::env(UNITS_DB)
set out   $::env(UNITS_OUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc unit_of {name} {
  switch -glob -- $name {
    u_prog.u_seq.quarter_select* { return prog_staging }
    u_prog.u_stage.*             { return prog_staging }
    u_read.u_stage.*             { return read_staging }
    u_prog.u_lanes.*             { return prog_lanes }
    u_read.u_lanes.*             { return read_lanes }
    u_prog.u_mapstore.g_copy*    { return prog_copies }
    u_read.u_mapstore.g_copy*    { return read_copies }
    u_prog.u_mapstore.*          { return prog_map_store }
    u_read.u_mapstore.*          { return read_map_store }
    u_prog.u_input_skid.*        { return prog_page_buffer_in }
    u_prog.u_output_skid.*       { return prog_nand_buffer }
    u_read.u_input.*             { return read_nand_buffer }
    u_read.u_output.*            { return read_page_buffer_out }
    u_read.delay*                { return read_delay }
    u_prog.u_pgbuf.*             { return prog_page_buffers }
    u_read.u_pgbuf.*             { return read_page_buffers }
    u_prog.*                     { return prog_sequencer }
    u_read.*                     { return read_sequencer }
    u_regport*                   { return register_port }
    u_core_reset*                { return register_port }
    spare_*                      { return spares }
  }
  return ""
}

proc is_repair {name} {
  return [regexp {^(load_slew|input|output|scan_en_level|scan_out_driver|wire|rebuffer|split)[0-9_]} $name]
}

set port_units [dict create pg_out read_page_buffer_out nd_out prog_nand_buffer \
  pg_in prog_page_buffer_in nd_in read_nand_buffer rp register_port]

set label  [dict create]
set repair [dict create]
set open   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  dict set repair $inst [is_repair $name]
  set unit [unit_of $name]
  if {$unit ne ""} {
    dict set label $inst $unit
  } else {
    lappend open $inst
  }
}

set net_unit [dict create]
foreach bterm [$block getBTerms] {
  set prefix [lindex [split [$bterm getName] _] 0]
  set key [expr {$prefix eq "rp" ? "rp" : [join [lrange [split [$bterm getName] _] 0 1] _]}]
  if {[dict exists $port_units $key] && [$bterm getNet] ne "NULL"} {
    dict set net_unit [$bterm getNet] [dict get $port_units $key]
  }
}

for {set pass 0} {$pass < 50 && [llength $open] > 0} {incr pass} {
  set left {}
  set named 0
  foreach inst $open {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[dict exists $net_unit $net]} {
        dict incr votes [dict get $net_unit $net]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set other [$load getInst]
        if {[dict exists $label $other]} {
          dict incr votes [dict get $label $other]
        } elseif {[[$other getMaster] isBlock]} {
          dict incr votes [unit_of [string map {\\ {}} [$other getName]]]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
      continue
    }
    set best ""
    set most 0
    dict for {unit count} $votes {
      if {$count > $most} {
        set best $unit
        set most $count
      }
    }
    dict set label $inst $best
    incr named
  }
  set open $left
  if {$named == 0} break
}
foreach inst $open {
  dict set label $inst unassigned
}

set logic [dict create]
set added [dict create]
dict for {inst unit} $label {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set table [expr {[dict get $repair $inst] ? "added" : "logic"}]
  if {![dict exists [set $table] $unit]} {
    dict set $table $unit 0.0
  }
  dict set $table $unit [expr {[dict get [set $table] $unit] + $area}]
}

set channel [open $out w]
puts $channel "unit\tlogic_um2\trepair_um2"
foreach unit [lsort [concat [dict keys $logic] [dict keys $added]]] {
  if {[info exists seen($unit)]} continue
  set seen($unit) 1
  set a [expr {[dict exists $logic $unit] ? [dict get $logic $unit] : 0.0}]
  set b [expr {[dict exists $added $unit] ? [dict get $added $unit] : 0.0}]
  puts $channel [format "%s\t%.1f\t%.1f" $unit $a $b]
  puts [format "region_units: %-22s %8.1f um2 of logic, %7.1f um2 of repair buffers" $unit $a $b]
}
close $channel
puts "region_units: [llength $open] cells left unassigned"
puts "PASS region_units: $out"

# ----------------------------------------------------------------------------
# class_report.tcl
# Worst slack by path class on a loaded design
# ----------------------------------------------------------------------------

# Sourced with the design loaded and timed, and out naming the table. The
# classes are those of the closure record (flow/path_classes.tcl).

# ----------------------------------------------------------------------------
# Pin sets
# ----------------------------------------------------------------------------

set sram_cells [get_cells -filter "ref_name =~ fakeram7*" *]
set sram_clock_pins {}
set sram_input_pins {}
foreach pin [get_pins -of_objects $sram_cells -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "clk"} {
    lappend sram_clock_pins $pin
  } else {
    lappend sram_input_pins $pin
  }
}

foreach clock {clk reg_clk} {
  set clock_pins($clock) {}
  set data_pins($clock)  {}
  set scan_pins($clock)  {}
  foreach cell [all_registers -clock $clock -cells] {
    if {![string match SDF* [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $cell]
    lappend clock_pins($clock) [get_pins $name/CLK]
    lappend data_pins($clock)  [get_pins $name/D]
    lappend scan_pins($clock)  [get_pins $name/SI]
  }
}

set gate_enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]

proc ports {pattern direction} {
  return [get_ports -quiet -filter "direction == $direction" $pattern]
}

# Register-to-register paths of clk split by the unit that launches them
proc unit_registers {pattern} {
  set pins {}
  foreach pin $::clock_pins(clk) {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set classes [list \
  "register to register, clk"      [list -from $clock_pins(clk)     -to $data_pins(clk)] \
  "  from the program direction"   [list -from [unit_registers u_prog.*] -to $data_pins(clk)] \
  "  from the read direction"      [list -from [unit_registers u_read.*] -to $data_pins(clk)] \
  "  from the register port"       [list -from [unit_registers u_regport.*] -to $data_pins(clk)] \
  "register to register, reg_clk"  [list -from $clock_pins(reg_clk) -to $data_pins(reg_clk)] \
  "register to scan input"         [list -from [concat $clock_pins(clk) $clock_pins(reg_clk)] \
                                         -to   [concat $scan_pins(clk) $scan_pins(reg_clk)]] \
  "SRAM outputs"                   [list -from $sram_clock_pins] \
  "SRAM inputs"                    [list -to $sram_input_pins] \
  "clock-gate enables"             [list -to $gate_enable_pins] \
  "page-side inputs"               [list -from [ports pg_* input]] \
  "page-side outputs"              [list -to [ports pg_* output]] \
  "NAND-side inputs"               [list -from [ports nd_* input]] \
  "NAND-side outputs"              [list -to [ports nd_* output]] \
  "register-port inputs"           [list -from [ports rp_* input]] \
  "register-port outputs"          [list -to [ports rp_* output]] \
  "crossings, reg_clk to clk"      [list -from [get_clocks reg_clk] -to [get_clocks clk]] \
  "crossings, clk to reg_clk"      [list -from [get_clocks clk] -to [get_clocks reg_clk]] \
  "pg_in_tvalid"                   [list -from [get_ports pg_in_tvalid]] \
  "pg_in_tdata"                    [list -from [get_ports pg_in_tdata*]] \
  "pg_in_tlast, pg_in_tuser"       [list -from [get_ports {pg_in_tlast pg_in_tuser*}]] \
  "pg_out_tready"                  [list -from [get_ports pg_out_tready]] \
  "nd_in_valid"                    [list -from [get_ports nd_in_valid]] \
  "nd_in_data"                     [list -from [get_ports nd_in_data*]] \
  "nd_out_ready"                   [list -from [get_ports nd_out_ready]]]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

proc worst_path {check selection} {
  set ends [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$selection]
  set worst {}
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc describe {end} {
  if {$end eq ""} {
    return [list none "" ""]
  }
  return [list [format %.1f [get_property $end slack]] \
    [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
}

set channel [open $out w]
foreach {check corner} {max slow min fast} {
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  set row [describe [worst_path $check {}]]
  puts $channel [join [list $label "all paths" {*}$row] \t]
  puts [format "%-5s %-32s %10s  %s  <-  %s" $label "all paths" {*}$row]
  foreach {name selection} $classes {
    set row [describe [worst_path $check $selection]]
    puts $channel [join [list $label $name {*}$row] \t]
    puts [format "%-5s %-32s %10s  %s  <-  %s" $label $name {*}$row]
  }
}
close $channel

report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > [file rootname $out].worst.rpt
foreach port {pg_in_tvalid pg_out_tready nd_in_valid nd_out_ready} {
  report_checks -path_delay max -from [get_ports $port] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file rootname $out].$port.rpt
}
report_checks -path_delay max -to $sram_input_pins -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [file rootname $out].sram_inputs.rpt
# Power at SS with the router's default activity, which is comparable
# between trials but not with sign-off's figure on the workload at TT
report_power -corner slow -digits 4 > [file rootname $out].power.rpt

# Cells and SLVT share, as the cell-mix check counts them
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set channel [open [file rootname $out].cells.txt w]
puts $channel [format "cells %d\nslvt %d\nslvt_share_pct %.2f" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $channel
puts [format "trial_classes: %d cells, %d SLVT (%.2f %%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

puts "PASS trial_classes: $out"

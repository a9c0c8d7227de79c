# ----------------------------------------------------------------------------
# path_classes.tcl
# Worst slack of each path class at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

foreach name {CLASS_DEF CLASS_SIGNOFF CLASS_SDC CLASS_CORNER CLASS_MODE CLASS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL path_classes: $name is not set"
    exit 1
  }
}
set design  $::env(CLASS_DEF)
set signoff $::env(CLASS_SIGNOFF)
set sdc     $::env(CLASS_SDC)
set corner  $::env(CLASS_CORNER)
set mode    $::env(CLASS_MODE)
set out     $::env(CLASS_OUT)

if {$corner ni {slow fast}} {
  puts "FAIL path_classes: corner $corner is neither slow nor fast"
  exit 1
}
set suffix [dict get $corner_suffix $corner]
set spef   [file join $signoff parasitics $suffix.spef]
set report [file join $signoff report.json]
foreach file [list $design $spef $sdc $report] {
  if {![file isfile $file]} {
    puts "FAIL path_classes: no file $file"
    exit 1
  }
}
file mkdir [file dirname $out]

# ----------------------------------------------------------------------------
# Kit and layout
# ----------------------------------------------------------------------------

# One corner per session, as sign-off loads them. Sign-off keeps its own
# copy of each flip-flop Liberty file, in which the clock gates' CLK to GCLK
# fall arc has no condition. The kit's condition holds whenever scan_en is
# 1, and the timer then disables the gates' unconditional arcs, so in shift
# mode no rising clock passes a clock gate. The copies in the sign-off
# folder are therefore read in place of the kit's.
set copied 0
foreach library [concat $cell_libraries($corner) $macro_libraries] {
  set copy [file join $signoff liberty [string trimleft $library /]]
  if {[file isfile $copy]} {
    set library $copy
    incr copied
  }
  read_liberty $library
}
puts "path_classes: $copied Liberty files from $signoff"

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $design
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival of the built tree. The
# SPEF is read again after the constraints, because a load that the SDC sets
# after an arrival was asked for is not seen until then.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

write_sdc -no_timestamp [file rootname $out].sdc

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

# Flip-flops by clock, with their clock pins and D and SI pins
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

set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SI"]

set gate_enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]

proc ports {pattern direction} {
  return [get_ports -quiet -filter "direction == $direction" $pattern]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Each class is a name and the -from and -to arguments that select its
# paths. Classes may overlap, and together they cover every path that either
# mode times, which the worst of all paths checks below. The last five split
# the page-side inputs by port and add the one NAND-side ready input.
set classes [list \
  "register to register, clk"      [list -from $clock_pins(clk)     -to $data_pins(clk)] \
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
  "scan inputs"                    [list -from [ports scan_* input]] \
  "scan outputs"                   [list -to [ports scan_* output]] \
  "resets"                         [list -from [get_ports {rst_n reg_rst_n}]] \
  "pg_in_tvalid"                   [list -from [get_ports pg_in_tvalid]] \
  "pg_in_tdata"                    [list -from [get_ports pg_in_tdata*]] \
  "pg_in_tlast, pg_in_tuser"       [list -from [get_ports {pg_in_tlast pg_in_tuser*}]] \
  "pg_out_tready"                  [list -from [get_ports pg_out_tready]] \
  "nd_out_ready"                   [list -from [get_ports nd_out_ready]]]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set check [expr {$corner eq "slow" ? "max" : "min"}]
set label [expr {$check eq "max" ? "setup" : "hold"}]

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
    return [list none "" "" "" ""]
  }
  set start_clock [get_property $end startpoint_clock]
  set end_clock   [get_property $end endpoint_clock]
  return [list [format %.1f [get_property $end slack]] \
    [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
    [expr {$start_clock in {"" NULL} ? "" : [get_name $start_clock]}] \
    [expr {$end_clock in {"" NULL} ? "" : [get_name $end_clock]}]]
}

# Path ends are freed by the next search, so their figures are read at once.
set rows {}
set worst_end [worst_path $check {}]
set worst_slack [expr {$worst_end eq "" ? "" : [get_property $worst_end slack]}]
set all [describe $worst_end]
lappend rows [list "all paths" {*}$all]

set class_worst ""
foreach {name selection} $classes {
  set row [describe [worst_path $check $selection]]
  lappend rows [list $name {*}$row]
  set slack [lindex $row 0]
  if {$slack ne "none" && ($class_worst eq "" || $slack < $class_worst)} {
    set class_worst $slack
  }
}

set channel [open $out w]
foreach row $rows {
  puts $channel [join [list $mode $corner $label {*}$row] \t]
  puts [format "%-32s %10s  %s  <-  %s" [lindex $row 0] [lindex $row 1] [lindex $row 2] [lindex $row 3]]
}
close $channel

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay $check -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > [file rootname $out].worst.rpt
if {$mode eq "func" && $check eq "max"} {
  report_checks -path_delay max -from [get_ports pg_in_tvalid] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file rootname $out].pg_in_tvalid.rpt
}

# Every scan input and SRAM input must be timed, or a clock is lost on the
# way to some registers.
set timed_pins [concat $scan_inputs $sram_input_pins]
set timed [llength [find_timing_paths -path_delay $check -to $timed_pins \
  -group_path_count [llength $timed_pins] -endpoint_path_count 1]]
if {$timed != [llength $timed_pins]} {
  puts "FAIL path_classes: $timed of [llength $timed_pins] scan and SRAM inputs are timed"
  exit 1
}

# The worst slack must equal sign-off's figure, or the layout, the folder
# and the constraints do not belong together.
if {$worst_slack eq ""} {
  puts "FAIL path_classes: no path is timed"
  exit 1
}
set channel [open $report]
set report_text [read $channel]
close $channel
set figure ${label}_slack_${mode}_${suffix}_ns
if {![regexp "\"$figure\":\\s*(-?\[0-9.eE+-\]+)" $report_text -> signoff_slack]} {
  puts "FAIL path_classes: $report holds no $figure"
  exit 1
}
set signoff_slack [expr {$signoff_slack * 1000.0}]
if {abs($worst_slack - $signoff_slack) > 0.5} {
  puts [format "FAIL path_classes: worst %.3f ps, sign-off's %s %.3f ps" $worst_slack $figure $signoff_slack]
  exit 1
}

# The worst class must be the worst path, or some path lies in no class.
if {[lindex $all 0] eq "none" || $class_worst eq "" || $class_worst != [lindex $all 0]} {
  puts "FAIL path_classes: worst of all paths [lindex $all 0] ps, worst class $class_worst ps"
  exit 1
}
puts [format "PASS path_classes: %s %s %s, worst %.3f ps, in a class and equal to sign-off's %.3f ps" \
  $mode $corner $label $worst_slack $signoff_slack]
exit 0

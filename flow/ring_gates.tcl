# ----------------------------------------------------------------------------
# ring_gates.tcl
# Enable budgets of the ring clock gates
# ----------------------------------------------------------------------------

# For each ring gate of the four valid/ready buffers: the start of its worst
# enable path, the enable's arrival and required time and the slack at SS,
# and the clock arrival at the gate and at its flip-flops at SS, whose
# difference is the gated subtree's early clock. With SIGNOFF set, the
# sign-off extraction is read, and else the wires are estimated.

source flow/setup.tcl

set design $::env(GATE_DB)
set out    $::env(GATE_OUT)

read_db $design
set ::clock_tree_built 1
read_sdc $::sdc_file
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_operating_conditions -analysis_type on_chip_variation
set sta_gated_clock_checks_enabled 1
if {[info exists ::env(SIGNOFF)] && $::env(SIGNOFF) ne ""} {
  read_spef -corner slow [file join $::env(SIGNOFF) parasitics SS.spef]
  read_spef -corner fast [file join $::env(SIGNOFF) parasitics FF.spef]
} else {
  estimate_parasitics -placement
}

set channel [open $out w]
puts $channel "gate\tstart\tarrival_ps\trequired_ps\tslack_ps\tgate_clock_ps\tflop_clock_ps\tearly_ps"
set count 0
foreach gate [get_cells -hierarchical *g_ring*u_gate*] {
  if {![string match ICG* [get_property $gate ref_name]]} {
    continue
  }
  set name   [get_full_name $gate]
  set enable [get_pins $name/ENA]
  set path   [find_timing_paths -to $enable -path_delay max -corner slow]
  if {[llength $path] == 0} {
    puts "FAIL ring_gates: the enable of $name is not timed"
    exit 1
  }
  set slack    [get_property $path slack]
  set arrival  [get_property $path arrival]
  set required [get_property $path required]
  set start    [get_full_name [get_property $path startpoint]]
  set gate_clock [get_property [get_pins $name/CLK] arrival_max_rise]

  # Latest clock at the entry's flip-flops
  set flop_clock 0.0
  if {![regexp {^(.*)\.g_ring\[([0-9])\]\.u_gate\.u_icg$} $name -> buffer entry]} {
    puts "FAIL ring_gates: gate $name is not a ring entry's"
    exit 1
  }
  set flops [get_cells "$buffer.g_ring\\\[$entry\\\].entry*"]
  if {[llength $flops] == 0} {
    puts "FAIL ring_gates: no flip-flop of $buffer.g_ring\[$entry\].entry"
    exit 1
  }
  foreach pin [get_pins -of_objects $flops -filter "lib_pin_name == CLK"] {
    set flop_clock [expr {max($flop_clock, [get_property $pin arrival_max_rise])}]
  }
  puts $channel [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $name $start $arrival $required $slack \
    $gate_clock $flop_clock [expr {$flop_clock - $gate_clock}]]
  puts [format "ring_gates: %-44s slack %+7.1f ps from %s, early clock %.1f ps, %d flip-flops" $name $slack $start \
    [expr {$flop_clock - $gate_clock}] [llength $flops]]
  incr count
}
close $channel

if {$count != 5} {
  puts "FAIL ring_gates: $count ring gates found, not 5"
  exit 1
}
puts "PASS ring_gates: $count ring gates written to $out"

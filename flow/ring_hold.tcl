# ----------------------------------------------------------------------------
# ring_hold.tcl
# Hold and setup slack at the ring entries' inputs
# ----------------------------------------------------------------------------

# Reads a final layout with its sign-off extraction at both corners and
# writes, for every data input of a ring flip-flop of the four valid/ready
# buffers, the worst hold and setup slack and the cell that drives it.

source flow/setup.tcl

set design  $::env(RING_DB)
set signoff $::env(RING_SIGNOFF)
set out     $::env(RING_OUT)

read_db $design
set ::clock_tree_built 1
read_sdc $::sdc_file
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
read_spef -corner slow [file join $signoff parasitics SS.spef]
read_spef -corner fast [file join $signoff parasitics FF.spef]

set buffers {u_prog.u_input_skid u_prog.u_output_skid u_read.u_input u_read.u_output}
set channel [open $out w]
puts $channel "instance\thold_ps\tsetup_ps\tdriver"
set count 0
foreach buffer $buffers {
  foreach cell [get_cells $buffer.ring*] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    if {$pin eq ""} {
      continue
    }
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set master [expr {$driver eq "" ? "-" : [get_property [get_cells -of_objects $driver] ref_name]}]
    puts $channel [format "%s\t%.3f\t%.3f\t%s" [get_full_name $cell] \
      [get_property $pin slack_min] [get_property $pin slack_max] $master]
    incr count
  }
}
close $channel

if {$count == 0} {
  puts "FAIL ring_hold: no ring flip-flop found"
  exit 1
}
puts "PASS ring_hold: $count ring inputs written to $out"

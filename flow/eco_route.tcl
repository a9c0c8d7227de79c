# ----------------------------------------------------------------------------
# eco_route.tcl
# Scratch route of a metal-only ECO's changed nets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

set held_def   $::env(ECO_HELD_DEF)
set routed_def $::env(ECO_ROUTED_DEF)
set drc_report [file rootname $routed_def]_drc.rpt

# The scratch design holds few nets to route, and 4 threads leave the rest
# of the machine to the builds beside it.
set_thread_count 4

proc step_time {title start} {
  puts [format "eco_route: %-16s %6.1f s" $title [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Held design
# ----------------------------------------------------------------------------

# Every net but the changed ones is a special net here, whose wires the
# routers keep as they are.
set start [clock milliseconds]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $held_def
step_time "read" $start

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The changed nets stay on M2 to M4, so that the masks of V4 and above keep
# their shapes. The global router takes no capacity off for the held wires
# (0 % reduction on the C0 stand-in), so its guides may cross full gcells,
# which the detailed router then works around.
set_routing_layers -signal M2-M4

set start [clock milliseconds]
global_route -congestion_report_file [file rootname $routed_def]_congestion.rpt -verbose
step_time "global route" $start

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The detailed router leaves the guides where a path is blocked, and with a
# top layer of M7 it took new branches of long tapped nets up to M7, so it
# keeps to M4 as well. It routes anew every net with wire above its top
# layer, which would take the upper wires off a tapped net, so the ECO taps
# no net with wires above M4, and the comparison with the start layout fails
# if one is.
set start [clock milliseconds]
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M4 \
  -output_drc           $drc_report \
  -verbose              1
step_time "detailed route" $start

write_def $routed_def

# The router writes one line per violation and a few lines per marker, so
# any text in the report is a failure.
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "eco_route: violations are left in $drc_report"
}

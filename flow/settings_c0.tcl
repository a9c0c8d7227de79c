# ----------------------------------------------------------------------------
# settings_c0.tcl
# Flow settings of the C0 revision
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# C0 is laid out at the B0 rules: 10 ps of hold uncertainty and 80 ps of data
# transition.
set sdc_file constraints/glt_c0_flow.sdc

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

# The kit's signal value of 32.3 ohm/um overstates the long nets, which A0
# routed at 22.8 to 24.2 ohm/um with the estimated capacitance. Signal wires
# are estimated on the mean of M3 to M6 instead.
proc load_rc {} {
  source [file join $::platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layers {M3 M4 M5 M6}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The timing-driven placer repairs the netlist while the cells are still
# spread roughly. It keeps none of those buffers here, and design repair
# buffers the placed netlist.
set global_placement_options {-keep_resize_below_overflow 0}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# On the C0 layout of trial 10 (run "C0 attempts") sign-off read at most
# 3.3% more slew than the router on pins from 60 ps up (make margins), which
# derives a margin of 5.0% under the 80 ps limit and keeps 1.5 ps in
# reserve. The first C0 layouts had read up to 7.9% more and were repaired 9%
# under it.
set slew_margin 5.0
set repair_design_options [list -slew_margin $slew_margin]

# Synthesis buffers go before design repair, which buffers the placed nets
# anew (flow/synth_buffers.tcl).
lappend pre_repair_scripts flow/synth_buffers.tcl

# Repair buffers with buffers alone, since a tree of inverters takes two
# cells where one buffer serves. The scan flip-flops may be sized to x2 and
# x3, so that a loaded QN output takes a stronger flip-flop of the same
# function and not a buffer. SDFHx4 stays barred: on a trial C0 layout its
# 616 flip-flops took 0.21 mW more than at x1, since their clock pins switch
# on every cycle.
set_dont_use {INV*_ASAP7*}
unset_dont_use {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaves of up to 32 sinks within 50 um, where A0 takes 24 within 40: on a
# trial layout the tree then took 530 buffers and 17,477 um of wire in place
# of 665 and 18,329, and the clock network 0.11 mW less on the workload.
set tree_cluster_size     32
set tree_cluster_diameter 50

# SRAM clock lead at the fast corner, in ps (flow/clock_lead.tcl)
set sram_clock_lead 25

# On the built tree the scan chains are reordered leaf by leaf
# (flow/scan_reorder.tcl), and each input port that misses hold takes a hold
# cell ahead of its port buffer (flow/port_hold.tcl). The ports aim 15 ps
# beyond the uncertainty at the tree, so that the global routes find them
# still above the route margin below, and no hold cell may leave a port path
# with under 150 ps of setup slack.
lappend post_tree_scripts flow/scan_reorder.tcl flow/port_hold.tcl
set port_hold_target 15
set port_setup_floor 150

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup repair at the tree does not rebuffer paths (-skip_buffering) and
# mends them mostly by sizing and threshold swaps. On one trial placement it
# then inserted 2,437 buffers in place of 5,925, which the global routes
# would have kept, and the tree still met setup (+18.9 ps at the router).
# The global routes repair what is left, with buffers.
set tree_setup_options {-skip_buffering}

# Hold is mended to 5 ps beyond the 10 ps uncertainty at the tree, and to
# 10 ps beyond it on the global routes. Detailed routing took up to 4.5 ps
# of hold slack from the global routes on the trial layouts, and sign-off
# read hold between registers up to 3.45 ps worse than the router (make
# margins), so 10 ps keeps about 2 ps in reserve. Hold repair pads no end
# that meets the margin (tools/c0_hooks.tcl), and the ports take 3 ps more
# in the constraints (constraints/glt_c0_flow.sdc).
set tree_hold_margin   5
set route_hold_margin  10
set route_setup_margin 0

# ----------------------------------------------------------------------------
# Router options
# ----------------------------------------------------------------------------

source tools/c0_hooks.tcl

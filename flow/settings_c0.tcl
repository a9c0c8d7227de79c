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

# On the first C0 layout sign-off read up to 7.9% more slew than the router
# on pins from 60 ps up (make margins), so design repair aims 9% under the
# 80 ps limit, which keeps 1.4 ps in reserve. The hold margin of 5 ps of the
# stage scripts covers the 3.45 ps by which sign-off read hold between
# registers worse, with 1.2 ps in reserve.
set repair_design_options {-slew_margin 9.0}

# Repair buffers with buffers alone, since a tree of inverters takes two
# cells where one buffer serves. The scan flip-flops may be sized, so that a
# loaded QN output takes a stronger flip-flop of the same function and not a
# buffer.
set_dont_use {INV*_ASAP7*}
unset_dont_use {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SRAM clock lead at the fast corner, in ps (flow/clock_lead.tcl)
set sram_clock_lead 25

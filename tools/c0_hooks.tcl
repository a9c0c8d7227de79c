# ----------------------------------------------------------------------------
# c0_hooks.tcl
# Router options of the C0 layout
# ----------------------------------------------------------------------------

# Hold repair mends the ends that miss the margin and pads none that meet
# it. Without the option the router pads every end within about 12 ps of the
# margin as well: on the global routes of a trial C0 layout it inserted
# 1,711 hold buffers for 40 ends under the margin.
set hold_repair_options {-hold_missed_only}

# Placement lines registers up for their clock and the repairs price the
# registers' clock pins, which on a trial C0 layout took the clock wire from
# 21,385 to 18,296 um and the clock network's power by 0.27 mW on the
# workload. The setting is stored in the design, so it is given again on
# every load.
proc c0_power_aware {} {
  set_opt_config -area_per_power 1
}
lappend load_hooks c0_power_aware

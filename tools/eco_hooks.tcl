# ----------------------------------------------------------------------------
# eco_hooks.tcl
# Router options of the B0 ECO's hold repair
# ----------------------------------------------------------------------------

# Hold repair pads only the ends that miss the margin, and moves no other
# cell to make room, so that the ECO changes as few cells as it can. Both
# options are the router's own.
proc eco_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves
}

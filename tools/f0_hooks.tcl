# ----------------------------------------------------------------------------
# f0_hooks.tcl
# Router options of the F0 layout
# ----------------------------------------------------------------------------

# Setup repair at the tree sizes every cell together. On F0's trial 3 it
# sized 22,374 cells up (+3.9% of area) to mend 756 ends, most of them on
# paths that met, and F0 took 0.72 mW more than D0 on the workload. With
# spend_slack the repair gives the slack beyond its target back for area
# and power. The setting is stored in the design, so it is given again on
# every load, after C0's.
proc f0_spend_slack {} {
  set_opt_config -spend_slack 1
}
lappend load_hooks f0_spend_slack

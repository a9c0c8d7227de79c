# ----------------------------------------------------------------------------
# settings_d0.tcl
# Flow settings of the D0 revision
# ----------------------------------------------------------------------------

# D0 is C0 with spare cells in its base layers: C0's constraints, wire
# values, repair margins, clock tree and SRAM clock lead, with the hooks of
# the spares added.
source flow/settings_c0.tcl
source flow/spares.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The floorplan places the grid islands (flow/floorplan_d0.tcl). Every load
# marks the spares dont_touch, ahead of repair the spare flip-flops go back
# to their islands and chains and the register-port cluster is placed, and
# on the built tree the flip-flops are held. The route stage's load sizes up
# the drivers of register-port nets that are near their slew target.
lappend load_hooks         spare_hold spare_slew_guard
lappend pre_repair_scripts flow/spare_flops.tcl
lappend post_tree_scripts  flow/spare_tree.tcl

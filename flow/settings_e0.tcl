# ----------------------------------------------------------------------------
# settings_e0.tcl
# Flow settings of the E0 revision
# ----------------------------------------------------------------------------

# E0 starts from D0: its wire values, repair margins, clock tree, spares and
# hooks, with the core clock at 800 ps.
source flow/settings_d0.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_file constraints/glt_e0_flow.sdc

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# D0's islands, cluster and hooks, with E0's own list of register-port nets
source flow/spares_e0.tcl

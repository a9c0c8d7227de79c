# ----------------------------------------------------------------------------
# settings_f0.tcl
# Flow settings of the F0 revision
# ----------------------------------------------------------------------------

# F0 lays out E0's netlist at 888.8 ps and the B0 rules with D0's stage
# scripts, spares and hooks. Each margin below is set again for F0 with its
# reason.
source flow/settings_d0.tcl
source flow/spares_e0.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The B0 rules at 888.8 ps, with scan_en free and the ports' hold 3 ps
# harder than sign-off's, as C0 and D0 were laid out
set sdc_file constraints/glt_c0_flow.sdc

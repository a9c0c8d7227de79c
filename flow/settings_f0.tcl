# ----------------------------------------------------------------------------
# settings_f0.tcl
# Flow settings of the F0 revision
# ----------------------------------------------------------------------------

# F0 lays out its own netlist at 888.8 ps and the B0 rules with D0's stage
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

# ----------------------------------------------------------------------------
# Port hold cells
# ----------------------------------------------------------------------------

# F0's input paths are a port buffer and a short wire to their register, so
# each needs more hold delay than in D0, and at C0's setup floor of 150 ps
# 245 ports were left under the hold target (run "F0 trial 1"). On that
# trial the port classes moved by under 4 ps from the tree to the global
# routes, while the worst path of the design kept +32.7 ps there. A floor of
# 60 ps lets the hold cells reach every data input and still leaves each
# port path more than that worst path and the routes' change together.
set port_setup_floor 60

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------

# On the layout of run "F0 sign-off" sign-off read up to 9.5% more slew than
# the router on pins from 60 ps up and hold between cells up to 6.1 ps worse
# (make margins), which derives a slew margin of 10.5% under the 80 ps limit
# and a hold margin of 7.5 ps beyond the uncertainty on the global routes.
# C0's 5.0% had left F0's worst slew 0.6 ps inside the limit.
set slew_margin 10.5
set repair_design_options [list -slew_margin $slew_margin]
set route_hold_margin 7.5

# ----------------------------------------------------------------------------
# Router options
# ----------------------------------------------------------------------------

source tools/f0_hooks.tcl

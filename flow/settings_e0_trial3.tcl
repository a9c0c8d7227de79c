# ----------------------------------------------------------------------------
# settings_e0_trial3.tcl
# E0 settings with the port hold cells' setup floor lowered
# ----------------------------------------------------------------------------

source flow/settings_e0.tcl

# The input budgets are fixed in ps, so at 800 ps every input port keeps
# 88.8 ps less setup slack than at 888.8 ps. A floor of 60 ps lets the hold
# cells reach the ports whose internal path is as long as the 150 ps floor
# allowed at D0's period.
set port_setup_floor 60

# ----------------------------------------------------------------------------
# glt_b0_func.sdc
# Functional mode constraints of glt, B0 revision
# ----------------------------------------------------------------------------

# Times in ps

source [file join [file dirname [info script]] glt_func.sdc]

# ----------------------------------------------------------------------------
# B0 rules
# ----------------------------------------------------------------------------

# B0 keeps every A0 clock, budget and exception. Only the hold uncertainty
# and the data transition limit change, after fast-corner correlation on the
# previous controller's silicon.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition    80       [current_design]

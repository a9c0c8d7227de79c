# ----------------------------------------------------------------------------
# glt_e0_flow.sdc
# Layout constraints of glt, E0 revision, both modes at once
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] glt_e0_func.sdc]

# ----------------------------------------------------------------------------
# Test enable
# ----------------------------------------------------------------------------

# As in A0 and C0, scan_en is left free during layout so that repair sees the
# shift paths for hold and builds a buffer tree for scan_en.
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$core_edge 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port hold
# ----------------------------------------------------------------------------

# Layout times the ports' hold 3 ps harder than sign-off does, as in C0
# (constraints/glt_c0_flow.sdc), since sign-off takes another register as
# the ports' reference.
set port_hold_lead 3

set_input_delay  {*}$core_edge     -min -$port_hold_lead [concat $page_inputs $nand_inputs $core_scan_inputs]
set_output_delay {*}$core_edge     -min -$port_hold_lead [concat $page_outputs $nand_outputs $core_scan_outputs]
set_input_delay  {*}$register_edge -min -$port_hold_lead [concat $register_inputs $register_scan_input]
set_output_delay {*}$register_edge -min -$port_hold_lead [concat $register_outputs $register_scan_output]

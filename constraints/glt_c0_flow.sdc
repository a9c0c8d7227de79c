# ----------------------------------------------------------------------------
# glt_c0_flow.sdc
# Layout constraints of glt, C0 revision, both modes at once
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] glt_b0_func.sdc]

# ----------------------------------------------------------------------------
# Test enable
# ----------------------------------------------------------------------------

# As in A0, scan_en is left free during layout so that repair sees the shift
# paths for hold and builds a buffer tree for scan_en.
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$core_edge 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# glt_flow.sdc
# Layout constraints of glt, both modes at once
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] glt_func.sdc]

# ----------------------------------------------------------------------------
# Test enable
# ----------------------------------------------------------------------------

# scan_en is left free during layout, so that repair sees the shift paths
# (flip-flop to scan input) for hold and builds a buffer tree for scan_en.
# The sign-off modes hold it by case analysis. Its delay of 0 leaves the
# whole core period to the tree, since shift runs at a tenth of that rate.
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$core_edge 0 [get_ports scan_en]

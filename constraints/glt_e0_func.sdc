# ----------------------------------------------------------------------------
# glt_e0_func.sdc
# Functional mode constraints of glt, E0 revision
# ----------------------------------------------------------------------------

# Times in ps

source [file join [file dirname [info script]] glt_b0_func.sdc]

# ----------------------------------------------------------------------------
# clk at 1.25 GHz
# ----------------------------------------------------------------------------

# E0 keeps the B0 rules, every port budget in ps and every exception, and
# runs the core clock at 800 ps. The clock is defined again under its own
# name, so the port delays and exceptions above stay on it, and only the
# figures that count in core periods are set again below.
set core_period 800.0

create_clock -name clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Scan ports of the clk chains, 40% of the period outside the block
set_input_delay  {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_outputs

# Crossings and resets, bounded to one core period as in A0
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# glt_func.sdc
# Functional mode constraints of glt
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period     888.8
set register_period 5000.0

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs come with a typical view only, so they take 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional operation. The scan multiplexers and the
# test enables of the clock gates then pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and slew
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load         5.0 [all_outputs]
set_max_transition 100 [current_design]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk: page side
# ----------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

set page_inputs  [get_ports -filter "direction == input"  pg_*]
set page_outputs [get_ports -filter "direction == output" pg_*]

set_input_delay  {*}$core_edge -max 450 $page_inputs
set_input_delay  {*}$core_edge -min 0   $page_inputs
set_output_delay {*}$core_edge -max 450 $page_outputs
set_output_delay {*}$core_edge -min 0   $page_outputs

# ----------------------------------------------------------------------------
# clk: NAND side
# ----------------------------------------------------------------------------

set nand_inputs  [get_ports -filter "direction == input"  nd_*]
set nand_outputs [get_ports -filter "direction == output" nd_*]

set_input_delay  {*}$core_edge -max 330 $nand_inputs
set_input_delay  {*}$core_edge -min 0   $nand_inputs
set_output_delay {*}$core_edge -max 330 $nand_outputs
set_output_delay {*}$core_edge -min 0   $nand_outputs

# ----------------------------------------------------------------------------
# clk: scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 31 run on clk and chain 32 on reg_clk. The ports keep 40% of
# the period outside the block, as the register port does.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_edge -min 0                           $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0                           $core_scan_outputs

# ----------------------------------------------------------------------------
# reg_clk: register port
# ----------------------------------------------------------------------------

set register_edge [at_mean_arrival reg_clk]

set register_inputs  [get_ports -filter "direction == input"  rp_*]
set register_outputs [get_ports -filter "direction == output" rp_*]

set_input_delay  {*}$register_edge -max [expr {0.4 * $register_period}] $register_inputs
set_input_delay  {*}$register_edge -min 0                               $register_inputs
set_output_delay {*}$register_edge -max [expr {0.4 * $register_period}] $register_outputs
set_output_delay {*}$register_edge -min 0                               $register_outputs

# ----------------------------------------------------------------------------
# reg_clk: scan ports
# ----------------------------------------------------------------------------

set register_scan_input  [get_ports {scan_in[32]}]
set register_scan_output [get_ports {scan_out[32]}]

set_input_delay  {*}$register_edge -max [expr {0.4 * $register_period}] $register_scan_input
set_input_delay  {*}$register_edge -min 0                               $register_scan_input
set_output_delay {*}$register_edge -max [expr {0.4 * $register_period}] $register_scan_output
set_output_delay {*}$register_edge -min 0                               $register_scan_output

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a synchronized handshake
# level or a word held stable for the whole handshake, so each path is only
# bounded to one core period and its hold check is dropped.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The same holds for the acknowledge and the response words sent back.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n may change at any phase and only feeds the first stage of the core
# reset synchronizer. Its delay is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n feeds only the register port's reset synchronizer, bounded alike.
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# glt_shift.sdc
# Scan shift mode constraints of glt
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 10000.0

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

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

# Every flip-flop takes its scan input, and scan_en opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets released while it shifts, so the reset
# synchronizers only pass their chain data.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Drivers, loads and slew
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load         5.0 [all_outputs]
set_max_transition 100 [current_design]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk: scan ports
# ----------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

# Chains 0 to 31 run on clk and chain 32 on reg_clk.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_edge -max [expr {0.4 * $shift_period}] $core_scan_inputs
set_input_delay  {*}$core_edge -min 0                            $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.4 * $shift_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0                            $core_scan_outputs

# ----------------------------------------------------------------------------
# clk: page and NAND sides
# ----------------------------------------------------------------------------

# The data ports keep their functional budgets, so that no port is untimed.
set page_inputs  [get_ports -filter "direction == input"  pg_*]
set page_outputs [get_ports -filter "direction == output" pg_*]

set_input_delay  {*}$core_edge -max 450 $page_inputs
set_input_delay  {*}$core_edge -min 0   $page_inputs
set_output_delay {*}$core_edge -max 450 $page_outputs
set_output_delay {*}$core_edge -min 0   $page_outputs

set nand_inputs  [get_ports -filter "direction == input"  nd_*]
set nand_outputs [get_ports -filter "direction == output" nd_*]

set_input_delay  {*}$core_edge -max 330 $nand_inputs
set_input_delay  {*}$core_edge -min 0   $nand_inputs
set_output_delay {*}$core_edge -max 330 $nand_outputs
set_output_delay {*}$core_edge -min 0   $nand_outputs

# ----------------------------------------------------------------------------
# reg_clk: scan ports and register port
# ----------------------------------------------------------------------------

set register_edge [at_mean_arrival reg_clk]

set register_inputs  [concat [get_ports -filter "direction == input"  rp_*] [get_ports {scan_in[32]}]]
set register_outputs [concat [get_ports -filter "direction == output" rp_*] [get_ports {scan_out[32]}]]

set_input_delay  {*}$register_edge -max [expr {0.4 * $shift_period}] $register_inputs
set_input_delay  {*}$register_edge -min 0                            $register_inputs
set_output_delay {*}$register_edge -max [expr {0.4 * $shift_period}] $register_outputs
set_output_delay {*}$register_edge -min 0                            $register_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# No chain crosses between the domains, and the functional crossings are
# synchronized handshakes as in the functional mode. They stay bounded to one
# period, and their hold checks are dropped.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The same holds for the paths from clk to reg_clk.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# glt_e0.limits.toml
# Sign-off limits of the E0 revision, the 1.25 GHz grade with stop on error,
# at the B0 hold and transition rules, in A0's outline and pins
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.080

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# scan shift
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.027]

# core, 1.25 GHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.800
uncertainty_ns = [0.010, 0.027]

# register port
[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.027]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# page side
[[timing.port]]
name      = ["pg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# NAND side
[[timing.port]]
name      = ["nd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# register port
[[timing.port]]
name       = ["rp_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5.0

# every port, every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
# page buffers: Liberty clock energy gives the specified 3 mW
macro_mw = { fakeram7_128x64 = 1.0 }

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_prog_lane_use_pct"
min    = 100.0

[[goal]]
figure = "bench_read_lane_use_pct"
min    = 100.0

# 51.2 GB/s at 1.125 GHz, kept at 1.25 GHz, where 327.7 would do
[[goal]]
figure = "bench_prog_bits_per_cycle"
min    = 364.1

[[goal]]
figure = "bench_read_bits_per_cycle"
min    = 364.1

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# die of 276.480 x 172.800 um, fixed at RTL freeze from 46% utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
min    = 47775.0
max    = 47777.0

# ----------------------------------------------------------------------------
# Against D0 of release 1.2
# ----------------------------------------------------------------------------

# placed cells, spares included
[[goal]]
figure = "placed_cells"
max    = 75000

# D0's 27.55 mW on the workload at TT scaled to 1.25 GHz (30.61 mW), with 8%
# for faster cells and their leakage
[[goal]]
figure = "power_mw"
max    = 33.0

# ----------------------------------------------------------------------------
# glt_f0.limits.toml
# Sign-off limits of the F0 revision, E0's function at 1.125 GHz in the
# smaller outline, at the B0 hold and transition rules, with D0's spare plan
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

# core
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.8888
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
# The static drop is judged at no less than the specification's supply
# budget: 3 mW is added to each page buffer and 1 mW to each map store, on
# top of what the workload draws from their Liberty, because the workload
# accesses the page buffers on about a fifth of its cycles.
macro_mw = { fakeram7_64x256 = 3.0, fakeram7_128x64 = 1.0 }

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_prog_lane_use_pct"
min    = 100.0

[[goal]]
figure = "bench_read_lane_use_pct"
min    = 100.0

# 51.2 GB/s at 1.125 GHz
[[goal]]
figure = "bench_prog_bits_per_cycle"
min    = 364.1

[[goal]]
figure = "bench_read_bits_per_cycle"
min    = 364.1

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# die of 243.000 x 151.740 um (36,872.8 um2): a 1.6:1 core of 546 rows by
# 4,372 sites at 60% starting utilization, with A0's margins
[[goal]]
figure = "die_area_um2"
min    = 36872.0
max    = 36874.0

# ----------------------------------------------------------------------------
# Against D0 of release 1.2, at the same clock and rules
# ----------------------------------------------------------------------------

# placed cells, spares included
[[goal]]
figure = "placed_cells"
max    = 70000

# no more than D0's 27.55 mW on the workload at TT, which held the map
# stores' 2 mW and not the page buffers' 24 mW added above
[[goal]]
figure = "power_mw"
max    = 51.55

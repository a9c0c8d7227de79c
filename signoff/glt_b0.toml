# ----------------------------------------------------------------------------
# glt_b0.toml
# Sign-off configuration of the B0 revision
# ----------------------------------------------------------------------------

include = "signoff/glt_b0.limits.toml"
design  = "design.json"

[vars]
b0 = "build/glt_b0"

# B0 is an ECO on the A0 layout, so the A0 synthesized netlist stays the
# reference of the equivalence check.
[files]
synth = "build/glt/1_synth.v"
def   = "$b0/6_final.def"
gds   = "$b0/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/glt_b0_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/glt_b0_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beside the specification's
# ----------------------------------------------------------------------------

# The scan ports keep 40% of their chain's clock period outside the block in
# both modes, as the register port does.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# In shift the data ports keep their functional budgets.
[[timing.port]]
name      = ["pg_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["nd_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name       = ["rp_*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Shift mode only moves the scan chains, and both resets are held released
# there, so the reset entries name the functional mode alone.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "outside pin, synchronized in assertion and release by u_core_reset"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
modes  = ["func"]
reason = "outside pin, synchronized in assertion and release by u_regport.u_reg_reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.u_cmd_cdc.req_q"]
reason = "request level of the register-port handshake, synchronized into clk by u_req_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.u_cmd_cdc.ack_q"]
reason = "acknowledge level of the handshake, synchronized into reg_clk by u_ack_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.u_cmd_cdc.request_q", "u_regport.map_select", "u_regport.map_data_lo", "u_regport.map_data_hi"]
reason = "request word and map fields, stable from the start of a core access to its acknowledge, read in clk only on core_start, which follows u_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.u_cmd_cdc.response_q"]
reason = "response word, loaded before the acknowledge rises and held to the next access, read in reg_clk only on cdc_done, which follows u_ack_sync"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Frozen against A0
# ----------------------------------------------------------------------------

# The clock tree, SRAMs, flip-flops, ports and outline stay as A0 placed and
# routed them. Logic may differ only by the buffers and sizes of the ECO.
[frozen]
start  = "build/glt/6_final.def"
keep   = ["logic", "clock_tree", "placement", "ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# ECO size
# ----------------------------------------------------------------------------

# At most 3% of the A0 instances may be added, resized, moved or removed,
# counted without taps, fillers and decaps: 0.03 x 75,553 = 2,266. A cell
# that is both resized and moved counts twice.
[[goal]]
figure = "b0_changed_cells"
value  = "cells_added + cells_resized + cells_moved + cells_removed"
max    = 2266

# ----------------------------------------------------------------------------
# glt_c0.toml
# Sign-off configuration of the C0 revision
# ----------------------------------------------------------------------------

include = "signoff/glt_c0.limits.toml"
design  = "design.json"

[vars]
c0 = "build/glt_c0"

# C0 lays out the base netlist, and its ECO stage adds the core start's reset
# term, so the A0 synthesized netlist of the RTL stays the reference of the
# equivalence check.
[files]
synth = "build/glt/1_synth.v"
def   = "$c0/6_final.def"
gds   = "$c0/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# C0 is signed off at the B0 rules, so it takes the B0 mode constraints.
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

# C0 is a new layout, so only what the chip sees of it stays as A0 placed it:
# the ports, the pin shapes, their order along each edge and the outline. No
# change is counted.
[frozen]
start  = "build/glt/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "C0 drops into the chip in the place of A0"

# ----------------------------------------------------------------------------
# Placed cells
# ----------------------------------------------------------------------------

# The new floorplan recovers most of the repair buffers that A0's distances
# between the page buffers and their logic took.
[[goal]]
figure = "placed_cells"
max    = 70000

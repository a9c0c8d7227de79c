# ----------------------------------------------------------------------------
# glt_e0.toml
# Sign-off configuration of the E0 revision
# ----------------------------------------------------------------------------

include = "signoff/glt_e0.limits.toml"

# The RTL and testbench are the copies with D1's patches and E0's own
# applied, which make writes with this description (make e0-sources).
design = "build/glt_e0/design.json"

[vars]
e0 = "build/glt_e0"

# E0 is synthesized from its own RTL, and that netlist is the reference of
# the equivalence check.
[files]
synth = "$e0/1_synth.v"
def   = "$e0/6_final.def"
gds   = "$e0/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against A0
# ----------------------------------------------------------------------------

# E0 drops into the chip in the place of A0, so its ports, pin shapes, pin
# order and outline stay as A0 placed them.
[frozen]
start  = "build/glt/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "E0 drops into the chip in the place of A0"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The functional mode runs clk at 800 ps at the B0 rules. Scan shift is the
# B0 mode, at 10 ns on both clocks.
[[mode]]
name = "func"
sdc  = ["constraints/glt_e0_func.sdc"]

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

# ----------------------------------------------------------------------------
# glt_d0.toml
# Sign-off configuration of the D0 revision
# ----------------------------------------------------------------------------

include = ["signoff/glt_d0.limits.toml", "signoff/glt_d_shared.toml"]
design  = "design.json"

[vars]
d0 = "build/glt_d0"

# D0 lays out the base netlist with spare cells, and its ECO stage adds the
# core start's reset term, so the A0 synthesized netlist of the RTL stays the
# reference of the equivalence check. The spares drive only scan inputs.
[files]
synth = "build/glt/1_synth.v"
def   = "$d0/6_final.def"
gds   = "$d0/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against A0
# ----------------------------------------------------------------------------

# D0 drops into the chip in the place of A0 and C0, so its ports, pin shapes,
# pin order and outline stay as A0 placed them.
[frozen]
start  = "build/glt/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "D0 drops into the chip in the place of A0"

# ----------------------------------------------------------------------------
# Targets against C0
# ----------------------------------------------------------------------------

# Placed cells, spares included
[[goal]]
figure = "placed_cells"
max    = 70000

# Within 1% of C0's 27.41 mW on the workload at TT (run "C0 sign-off", fifth
# run)
[[goal]]
figure = "power_mw"
max    = 27.68

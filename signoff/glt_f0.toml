# ----------------------------------------------------------------------------
# glt_f0.toml
# Sign-off configuration of the F0 revision
# ----------------------------------------------------------------------------

# F0 is timed as D0 is, at 888.8 ps and the B0 rules, so it shares D0's
# modes, port budgets, SRAM models, crossings and scan entry.
include = ["signoff/glt_f0.limits.toml", "signoff/glt_d_shared.toml"]

# The RTL and testbench are F0's patched copies, with D1's, E0's and F0's
# patches applied, and the description sets the core clock to 888.8 ps
# (make f0-sources).
design = "build/glt_f0/design.json"

[vars]
f0 = "build/glt_f0"

# F0 is synthesized from its own RTL at 888.8 ps, and that netlist is the
# reference of the equivalence check.
[files]
synth = "$f0/1_synth.v"
def   = "$f0/6_final.def"
gds   = "$f0/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against A0
# ----------------------------------------------------------------------------

# F0's outline and pin positions are its own, while its ports and the edge
# and order of its pins stay those of A0, so that the chip's buses reach it
# in the same order.
[frozen]
start  = "build/glt/6_final.def"
keep   = ["ports", "pin_order"]
reason = "F0 keeps A0's ports and the edge and order of its pins in a smaller outline"

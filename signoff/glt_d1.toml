# ----------------------------------------------------------------------------
# glt_d1.toml
# Sign-off configuration of the D1 revision
# ----------------------------------------------------------------------------

include = ["signoff/glt_d1.limits.toml", "signoff/glt_d_shared.toml"]

# The RTL and testbench are the copies with the D1 patches of eco/ applied,
# which make writes with this description (make d1-sources).
design = "build/glt_d1/design.json"

[vars]
d1 = "build/glt_d1"

# The reference of the equivalence check is the netlist synthesized from the
# patched RTL.
[files]
synth = "$d1/1_synth.v"
def   = "$d1/6_final.def"
gds   = "$d1/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against D0
# ----------------------------------------------------------------------------

# D1 is a metal-only change of D0. Its cells, places, clock tree and pins are
# D0's, and only the masks of M1 to M4 and their vias may change.
[frozen]
start  = "build/glt_d0/6_final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "D1 changes only the masks of M1 to M4 and their vias"

# ----------------------------------------------------------------------------
# Cells changed by the ECO
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

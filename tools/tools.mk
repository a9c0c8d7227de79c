# ----------------------------------------------------------------------------
# tools.mk
# Tool names and command lines for the Makefile
# ----------------------------------------------------------------------------

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
LEC   := eqcheck

# Versions, which every stage stamp holds so that a new tool redoes the stage
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
PNR_VERSION   := $(shell $(PNR) -version 2>/dev/null | tail -n 1)
LEC_VERSION   := $(shell $(LEC) --version 2>/dev/null | head -n 1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(1) build folder, $(2) SDC, $(3) RTL files. The netlist is the same at any
# thread count.
SYNTH_SCRIPT := tools/synth.tcl
synthesize    = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(THREADS) $(2) $(3)

# The result line (cells, registers, area and slack by the estimate) and the
# self-check line of a synthesis log $(1)
synthesis_summary = grep -E 'FLOW-040|PROOF-001' $(1)

# ----------------------------------------------------------------------------
# Router
# ----------------------------------------------------------------------------

# $(1) stage script, run headless from the repository root
run_layout = $(PNR) -exit -no_init -no_splash -threads $(THREADS) $(1)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(1) work folder, $(2) netlist, $(3) synthesis stages, $(4) RTL files
LEC_SCRIPT := tools/equivalence.sh
prove_equal = bash $(LEC_SCRIPT) $(1) $(2) $(3) $(THREADS) $(4)

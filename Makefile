# ----------------------------------------------------------------------------
# Makefile
# Build, checks and sign-off of the glt block
# ----------------------------------------------------------------------------

include tools/tools.mk

DESIGN  := glt
BUILD   := build/$(DESIGN)
THREADS ?= 8

SIGNOFF_CONFIG := signoff/$(DESIGN).toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SDC_FLOW := constraints/glt_flow.sdc constraints/glt_func.sdc

FLOW_SETUP        := flow/setup.tcl flow/libraries.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pdn.tcl
PLACE_SCRIPTS     := flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl

export BUILD THREADS

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts netlist equivalence early bench tests \
        floorplan-check ci signoff clean FORCE

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the settings and the hashes of a step's inputs, and is only
# rewritten when one of them changes. Steps depend on stamps, so they rerun
# when their inputs' content changes, whatever the files' dates.
# $(1) settings, $(2) input files
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(SYNTH_VERSION),$(RTL_FILES) constraints/glt_func.sdc $(SYNTH_SCRIPT) flow/libraries.tcl)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(call synthesize,$(BUILD),constraints/glt_func.sdc,$(RTL_FILES)) > $(BUILD)/1_synth.log 2>&1 \
	  || { tail -n 20 $(BUILD)/1_synth.log; exit 1; }
	@$(call synthesis_summary,$(BUILD)/1_synth.log)

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS),$< $(FLOORPLAN_SCRIPTS) $(FLOW_SETUP) $(SDC_FLOW))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(call run_layout,flow/floorplan.tcl) > $(BUILD)/2_floorplan.log 2>&1 \
	  || { tail -n 20 $(BUILD)/2_floorplan.log; exit 1; }
	@test -f $@

# ----------------------------------------------------------------------------
# Placement and scan stitch
# ----------------------------------------------------------------------------

place: $(BUILD)/3_place.checked

$(BUILD)/3_place.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS),$< $(PLACE_SCRIPTS) $(FLOW_SETUP) $(SDC_FLOW))

$(BUILD)/3_place.odb: $(BUILD)/3_place.stamp
	$(call run_layout,flow/place.tcl) > $(BUILD)/3_place.log 2>&1 \
	  || { tail -n 20 $(BUILD)/3_place.log; exit 1; }
	@test -f $@

$(BUILD)/3_place.def: $(BUILD)/3_place.odb
	@test -f $@

# The placed design must have no unconstrained endpoint, no constraint that
# matches nothing, no illegal macro and no unconnected supply pin.
$(BUILD)/3_place_check.stamp: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(PNR_VERSION),$< checks/place_check.tcl $(FLOW_SETUP) $(SDC_FLOW))

$(BUILD)/3_place.checked: $(BUILD)/3_place_check.stamp
	STAGE=3_place $(call run_layout,checks/place_check.tcl) > $(BUILD)/3_place_check.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(BUILD)/3_place_check.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/3_place_check.log
	@touch $@

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.stamp: $(BUILD)/3_place.checked FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS),$(BUILD)/3_place.odb flow/cts.tcl $(FLOW_SETUP) $(SDC_FLOW))

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	$(call run_layout,flow/cts.tcl) > $(BUILD)/4_cts.log 2>&1 \
	  || { tail -n 20 $(BUILD)/4_cts.log; exit 1; }
	@test -f $@

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

netlist: $(BUILD)/3_place.v

$(BUILD)/3_place.v: $(BUILD)/3_place.odb flow/netlist.tcl
	STAGE=3_place $(call run_layout,flow/netlist.tcl) > $(BUILD)/3_place_netlist.log 2>&1 \
	  || { tail -n 20 $(BUILD)/3_place_netlist.log; exit 1; }
	@test -f $@

equivalence: $(BUILD)/3_place.equivalent

$(BUILD)/3_place_equivalence.stamp: $(BUILD)/3_place.v $(BUILD)/1_synth.v FORCE
	$(call stamp,$(LEC_VERSION) threads $(THREADS),$< $(RTL_FILES) $(LEC_SCRIPT) tools/drop_ports.py)

$(BUILD)/3_place.equivalent: $(BUILD)/3_place_equivalence.stamp
	$(call prove_equal,$(BUILD)/equivalence,$(BUILD)/3_place.v,$(BUILD)/synth_stages,$(RTL_FILES))
	@touch $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# SIGNOFF_OUT gives each run a folder of its own beside the default one, so
# that runs of other checkouts on the same build folder do not collide.
SIGNOFF_OUT ?=
signoff_out = $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/$(1))

# Constraints and taps on the placed DEF, at every mode and corner
early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< $(call signoff_out,early)

BENCH_CHECKS := lock,design,bench

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) $(call signoff_out,bench)

tests:
	python3 -m pytest -q tests/

floorplan-check: $(BUILD)/3_place.def
	python3 checks/floorplan_check.py

# Every level from a clean build to GDS, then the whole sign-off
signoff: $(BUILD)/6_final.def $(BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) $(call signoff_out,full)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs even after a failure, and the last line counts them. The
# testbench runs beside the flow, since its build takes longest and needs no
# layout.
CI_STEPS      := tests synth place equivalence early floorplan-check
CI_BACKGROUND := bench

ci:
	@mkdir -p $(BUILD)
	@for step in $(CI_BACKGROUND); do \
	  ( start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step > $(BUILD)/ci_$$step.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $(BUILD)/ci_$$step.status ) & \
	done; \
	summary=""; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; else result=FAIL; fi; \
	  echo "==== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	  summary="$$summary$$step $$result\n"; \
	done; \
	wait; \
	for step in $(CI_BACKGROUND); do \
	  echo "==== $$step (beside the flow)"; cat $(BUILD)/ci_$$step.log; \
	  read status seconds < $(BUILD)/ci_$$step.status; \
	  if [ "$$status" = 0 ]; then result=PASS; else result=FAIL; fi; \
	  echo "==== $$step $$result in $$seconds s"; \
	  summary="$$summary$$step $$result\n"; \
	done; \
	printf "$$summary"; \
	passed=$$(printf "$$summary" | grep -c ' PASS$$'); \
	failed=$$(printf "$$summary" | grep -c ' FAIL$$'); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

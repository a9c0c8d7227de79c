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

PYTHON_EXE ?= python3
KLAYOUT_VERSION := $(shell $(PYTHON_EXE) -c 'import klayout.db; print("klayout", klayout.db.__version__)' 2>/dev/null)

export BUILD THREADS

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route finish gds views picture netlist \
        equivalence early bench tests floorplan-check ci signoff clean FORCE

all: views

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the settings and the hashes of a step's inputs, and is only
# rewritten when one of them changes. Steps depend on stamps, so they rerun
# when their inputs' content changes, whatever the files' dates. Each make
# writes its own draft, so makes that check one stamp at once do not collide.
# $(1) settings, $(2) input files
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo '$(1)'; sha256sum $(2); } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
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
# Routing
# ----------------------------------------------------------------------------

route: $(BUILD)/5_route.odb

$(BUILD)/5_route.stamp: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS),$< flow/route.tcl $(FLOW_SETUP) $(SDC_FLOW))

$(BUILD)/5_route.odb: $(BUILD)/5_route.stamp
	$(call run_layout,flow/route.tcl) > $(BUILD)/5_route.log 2>&1 \
	  || { tail -n 20 $(BUILD)/5_route.log; exit 1; }
	@test -f $@

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

finish: $(BUILD)/6_final.def

$(BUILD)/6_final.stamp: $(BUILD)/5_route.odb FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS),$< flow/finish.tcl $(FLOW_SETUP) $(SDC_FLOW))

$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	$(call run_layout,flow/finish.tcl) > $(BUILD)/6_final.log 2>&1 \
	  || { tail -n 20 $(BUILD)/6_final.log; exit 1; }
	@test -f $@

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb
	@test -f $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final_gds.stamp: $(BUILD)/6_final.def FORCE
	$(call stamp,$(KLAYOUT_VERSION),$< flow/gds.py)

$(BUILD)/6_final.gds: $(BUILD)/6_final_gds.stamp
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/6_final.def --top $(DESIGN) --out $@ > $(BUILD)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/6_final_gds.log; exit 1; }
	@tail -n 2 $(BUILD)/6_final_gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of every revision come from the same rules in flow/handoff.mk,
# which is included at the end, once the B0 and C0 build folders are known.
# views builds those of A0, views-b0 and views-c0 those of B0 and C0.

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# doc/layout.png is made here and committed. OpenROAD draws it, since the
# router draws no pictures.
OPENROAD ?= openroad

picture: $(BUILD)/6_final.def
	IMAGE_DEF=$< IMAGE_PNG=doc/layout.png IMAGE_WIDTH=500 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/picture.log; exit 1; }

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

BENCH_CHECKS := lock,design,bench,coverage,mutants

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) $(call signoff_out,bench)

tests:
	python3 -m pytest -q tests/

floorplan-check: $(BUILD)/3_place.def
	python3 checks/floorplan_check.py

# Every stage of the seven revisions to GDS, the whole sign-off of each at
# the release bars, where nothing may be open, then the project's own checks.
# The own checks run even when sign-off fails, and either failure fails the
# target. F0, the newest layout, is judged first and E0 second, so that
# their verdicts come before the five released ones. The sign-off lines hold
# no $(MAKE), so that make -n only prints them.
SIGNOFF_BARS ?= --release

signoff: $(BUILD)/6_final.def $(BUILD)/6_final.gds
	signoff run $(F0_SIGNOFF_CONFIG) $(SIGNOFF_BARS) $(call signoff_out,full_f0); echo $$? > $(BUILD)/signoff.status
	signoff run $(E0_SIGNOFF_CONFIG) $(SIGNOFF_BARS) $(call signoff_out,full_e0) || echo 1 > $(BUILD)/signoff.status
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_BARS) $(call signoff_out,full) || echo 1 > $(BUILD)/signoff.status
	signoff run $(B0_SIGNOFF_CONFIG) $(SIGNOFF_BARS) $(call signoff_out,full_b0) || echo 1 > $(BUILD)/signoff.status
	signoff run $(C0_SIGNOFF_CONFIG) $(SIGNOFF_BARS) $(call signoff_out,full_c0) || echo 1 > $(BUILD)/signoff.status
	signoff run $(D0_SIGNOFF_CONFIG) $(SIGNOFF_BARS) $(call signoff_out,full_d0) || echo 1 > $(BUILD)/signoff.status
	signoff run $(D1_SIGNOFF_CONFIG) $(SIGNOFF_BARS) $(call signoff_out,full_d1) || echo 1 > $(BUILD)/signoff.status
	$(MAKE) --no-print-directory own-checks
	@test "$$(cat $(BUILD)/signoff.status)" = 0 || { echo "sign-off failed"; exit 1; }

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs even after a failure, and the last line counts them. The
# testbench runs beside the flow, since its build takes longest and needs no
# layout.
CI_STEPS      := tests synth place equivalence early floorplan-check place-c0 early-c0 floorplan-check-c0 \
                 place-d0 early-d0 floorplan-check-d0 synth-d1 early-d1 test-e0-counters place-e0 early-e0 floorplan-check-e0 \
                 place-f0 early-f0 floorplan-check-f0
CI_BACKGROUND := bench bench-d1 bench-e0 bench-f0

# The patched copies of D1, E0 and F0 are made first, one after another,
# since the testbench runs beside the flow and the tests read the same
# copies, and two makes that write one copy at once collide.
CI_SOURCES := d1-sources e0-sources f0-sources

ci:
	@mkdir -p $(BUILD)
	@for step in $(CI_SOURCES); do \
	  $(MAKE) --no-print-directory $$step > $(BUILD)/ci_$$step.log 2>&1 \
	    || { cat $(BUILD)/ci_$$step.log; echo "==== $$step FAIL"; echo "0 passed, 1 failed"; exit 1; }; \
	done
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

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The checks of targets that sign-off does not measure, with the target
# own-checks. Included last, so that the default goal stays all.
-include checks/checks.mk

# ----------------------------------------------------------------------------
# Cell census and path classes
# ----------------------------------------------------------------------------

# Both read a revision's final layout and the sign-off folder of that layout.
# REVISION picks the defaults, and REVISION_LAYOUT and REVISION_SIGNOFF name
# other folders, such as a copied layout and a named sign-off run.
REVISION_LAYOUT  ?= $(revision_build)
REVISION_SIGNOFF ?= build/signoff/glt$(if $(filter-out a0,$(REVISION)),_$(REVISION))
REVISION_OUT     ?= $(CHECKS_OUT)

.PHONY: cell-census hold-sources path-classes margins

cell-census: THREADS = 2
cell-census:
	@mkdir -p $(REVISION_OUT)
	@CENSUS_DESIGN=$(REVISION_LAYOUT)/6_final.odb CENSUS_SIGNOFF=$(REVISION_SIGNOFF) \
	  CENSUS_OUT=$(REVISION_OUT)/cell_census $(call run_layout,flow/cell_census.tcl) \
	  > $(REVISION_OUT)/cell_census.log 2>&1; \
	status=$$?; \
	sed -n '/^cell_census:/,$$p' $(REVISION_OUT)/cell_census.log; \
	grep -q '^PASS cell_census' $(REVISION_OUT)/cell_census.log \
	  || echo "FAIL cell_census: the session ended without a result (exit $$status)"; \
	test $$status -eq 0 && grep -q '^PASS cell_census' $(REVISION_OUT)/cell_census.log

# The repair hold buffers of a final layout by where they start and end
hold-sources: THREADS = 2
hold-sources:
	@mkdir -p $(REVISION_OUT)
	@HOLD_DB=$(REVISION_LAYOUT)/6_final.odb $(call run_layout,flow/hold_sources.tcl) \
	  > $(REVISION_OUT)/hold_sources.log 2>&1; \
	status=$$?; \
	sed -n '/^hold_sources:/,$$p' $(REVISION_OUT)/hold_sources.log; \
	test $$status -eq 0 && grep -q '^hold_sources: [0-9]* repair hold buffers' $(REVISION_OUT)/hold_sources.log \
	  || { echo "FAIL hold_sources: the session ended without a result (exit $$status)"; exit 1; }

# One timing session for each mode and corner, one after another
path-classes:
	@mkdir -p $(REVISION_OUT)/path_classes
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(REVISION_OUT)/path_classes/$${mode}_$$corner.log; \
	    CLASS_DEF=$(REVISION_LAYOUT)/6_final.def CLASS_SIGNOFF=$(REVISION_SIGNOFF) \
	    CLASS_SDC=$(call clock_sdc,$$mode) CLASS_CORNER=$$corner CLASS_MODE=$$mode \
	    CLASS_OUT=$(REVISION_OUT)/path_classes/$${mode}_$$corner.tsv \
	      timeout 1800 $(OPENROAD) -no_init -no_splash -exit -threads 2 flow/path_classes.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^(PASS|FAIL) path_classes' $$log \
	      || echo "FAIL path_classes $$mode $$corner: the session ended without a result (exit $$status)"; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS path_classes' $$log; then failed=1; fi; \
	  done; \
	done; \
	test $$failed -eq 0

# Power by group and the leakage that SLVT cells add, from a sign-off folder
.PHONY: power-split

power-split:
	@python3 flow/power_split.py --signoff $(REVISION_SIGNOFF)

# Hold paths into one SRAM's inputs at FF. HOLD_COMPARE names the table of
# another layout, whose hold-buffered pins are then summarised here.
HOLD_MACRO   ?= u_read.u_pgbuf.u_pb1.u_macro
HOLD_COMPARE ?=

.PHONY: sram-hold

sram-hold: THREADS = 2
sram-hold:
	@mkdir -p $(REVISION_OUT)/sram_hold
	@HOLD_DEF=$(REVISION_LAYOUT)/6_final.def HOLD_SIGNOFF=$(REVISION_SIGNOFF) \
	  HOLD_SDC=$(call clock_sdc,func) HOLD_MACRO=$(HOLD_MACRO) HOLD_COMPARE=$(HOLD_COMPARE) \
	  HOLD_OUT=$(REVISION_OUT)/sram_hold/$(HOLD_MACRO).tsv $(call run_layout,flow/sram_hold.tcl) \
	  > $(REVISION_OUT)/sram_hold/$(HOLD_MACRO).log 2>&1; \
	status=$$?; \
	grep -E '^(sram_hold|PASS sram_hold|FAIL sram_hold)' $(REVISION_OUT)/sram_hold/$(HOLD_MACRO).log; \
	grep -q '^PASS sram_hold' $(REVISION_OUT)/sram_hold/$(HOLD_MACRO).log \
	  || echo "FAIL sram_hold: the session ended without a result (exit $$status)"; \
	test $$status -eq 0 && grep -q '^PASS sram_hold' $(REVISION_OUT)/sram_hold/$(HOLD_MACRO).log

# The router's timing of a final layout against sign-off's, and the slew and
# hold margins derived from it. MARGIN_LAYOUT and MARGIN_SIGNOFF must name
# the same layout, which the router's session checks by the DEF's hash.
MARGIN_LAYOUT  ?= $(B0_BUILD)
MARGIN_SIGNOFF ?= build/signoff/glt_b0
MARGIN_DESIGN  ?= $(MARGIN_LAYOUT)/6_final.odb
MARGIN_SPEF    ?= $(MARGIN_LAYOUT)/6_final.spef
MARGIN_SDC     ?= constraints/glt_b0_func.sdc
MARGIN_MODE    ?= func
MARGIN_OUT     ?= $(MARGIN_LAYOUT)/checks/margins

# The router's session first, then sign-off's at SS and at FF, one at a time
margins: THREADS = 2
margins:
	@mkdir -p $(MARGIN_OUT)
	@rm -f $(MARGIN_OUT)/*.tsv $(MARGIN_OUT)/summary.txt
	@export MARGIN_DESIGN=$(MARGIN_DESIGN) MARGIN_SPEF=$(MARGIN_SPEF) MARGIN_SIGNOFF=$(MARGIN_SIGNOFF) \
	  MARGIN_SDC=$(MARGIN_SDC) MARGIN_MODE=$(MARGIN_MODE) MARGIN_OUT=$(MARGIN_OUT); \
	for session in router slow fast; do \
	  log=$(MARGIN_OUT)/$$session.log; \
	  if [ $$session = router ]; then \
	    MARGIN_SIDE=router timeout 900 $(call run_layout,flow/margins.tcl) > $$log 2>&1; \
	  else \
	    MARGIN_SIDE=signoff MARGIN_CORNER=$$session \
	      timeout 1800 $(OPENROAD) -no_init -no_splash -exit -threads 2 flow/margins.tcl > $$log 2>&1; \
	  fi; \
	  status=$$?; \
	  grep -E '^(margins:|(PASS|FAIL) margins)' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS margins' $$log; then \
	    grep -q '^FAIL margins' $$log \
	      || echo "FAIL margins: the $$session session ended without a result (exit $$status)"; \
	    exit 1; \
	  fi; \
	done
	@python3 flow/margins.py --out $(MARGIN_OUT) --signoff $(MARGIN_SIGNOFF) --mode $(MARGIN_MODE)

# ----------------------------------------------------------------------------
# B0 revision
# ----------------------------------------------------------------------------

# B0 is an ECO on the routed A0 database, with its own constraints and
# sign-off. The signoff target takes it too, after A0, and its status file
# then holds the result of both revisions.
B0_BUILD          := build/$(DESIGN)_b0
B0_SIGNOFF_CONFIG := signoff/$(DESIGN)_b0.toml
SDC_B0            := constraints/glt_b0_func.sdc constraints/glt_func.sdc

.PHONY: b0 signoff-b0

b0: $(B0_BUILD)/6_final.def $(B0_BUILD)/6_final.gds

$(B0_BUILD)/6_final.stamp: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS),$< $(BUILD)/6_final.spef flow/eco_b0.tcl flow/eco_place.tcl tools/eco_hooks.tcl $(FLOW_SETUP) $(SDC_B0))

$(B0_BUILD)/6_final.odb: $(B0_BUILD)/6_final.stamp
	BUILD=$(B0_BUILD) START_DB=$(BUILD)/6_final.odb $(call run_layout,flow/eco_b0.tcl) > $(B0_BUILD)/6_final.log 2>&1 \
	  || { tail -n 20 $(B0_BUILD)/6_final.log; exit 1; }
	@grep -E '^eco: (cells|nets)' $(B0_BUILD)/6_final.log
	@test -f $@

$(B0_BUILD)/6_final.def $(B0_BUILD)/6_final.v: $(B0_BUILD)/6_final.odb
	@test -f $@

$(B0_BUILD)/6_final_gds.stamp: $(B0_BUILD)/6_final.def FORCE
	$(call stamp,$(KLAYOUT_VERSION),$< flow/gds.py)

$(B0_BUILD)/6_final.gds: $(B0_BUILD)/6_final_gds.stamp
	$(PYTHON_EXE) flow/gds.py --def $(B0_BUILD)/6_final.def --top $(DESIGN) --out $@ > $(B0_BUILD)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(B0_BUILD)/6_final_gds.log; exit 1; }
	@tail -n 2 $(B0_BUILD)/6_final_gds.log

signoff-b0: $(BUILD)/1_synth.v $(B0_BUILD)/6_final.def $(B0_BUILD)/6_final.gds
	signoff run $(B0_SIGNOFF_CONFIG) $(call signoff_out,b0)

signoff: $(B0_BUILD)/6_final.def $(B0_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Base netlist of C0 and D0
# ----------------------------------------------------------------------------

# C0 and D0 are laid out from the base netlist, which synthesis makes of the
# RTL with eco/glt_base_rtl.patch applied to a copy: the register handshake's
# core start there has no reset term. Their ECO stage gives the routed
# databases the RTL's core start (flow/eco_mend.tcl), and the final netlists
# are held equal to A0's synthesized netlist by sign-off. The base netlist's
# A0 floorplan, from which C0's floorplan starts, is made here with A0's
# floorplan script.
BASE_BUILD     := build/$(DESIGN)_base
BASE_SOURCES   := $(BASE_BUILD)/src
BASE_PATCH     := eco/glt_base_rtl.patch
BASE_RTL_FILES := $(addprefix $(BASE_SOURCES)/,$(RTL_FILES))

.PHONY: synth-base

synth-base: $(BASE_BUILD)/1_synth.v

$(BASE_BUILD)/sources.stamp: FORCE
	$(call stamp,patch -p1,$(RTL_FILES) $(BASE_PATCH))

$(BASE_BUILD)/sources.copied: $(BASE_BUILD)/sources.stamp
	rm -rf $(BASE_SOURCES)
	mkdir -p $(BASE_SOURCES)
	cp --parents $(RTL_FILES) $(BASE_SOURCES)/
	patch -s -p1 -d $(BASE_SOURCES) < $(BASE_PATCH)
	touch $@

$(BASE_BUILD)/1_synth.stamp: $(BASE_BUILD)/sources.copied FORCE
	$(call stamp,$(SYNTH_VERSION),$(BASE_RTL_FILES) constraints/glt_func.sdc $(SYNTH_SCRIPT) flow/libraries.tcl)

$(BASE_BUILD)/1_synth.v: $(BASE_BUILD)/1_synth.stamp
	$(call synthesize,$(BASE_BUILD),constraints/glt_func.sdc,$(BASE_RTL_FILES)) > $(BASE_BUILD)/1_synth.log 2>&1 \
	  || { tail -n 20 $(BASE_BUILD)/1_synth.log; exit 1; }
	@$(call synthesis_summary,$(BASE_BUILD)/1_synth.log)

$(BASE_BUILD)/2_floorplan.stamp: $(BASE_BUILD)/1_synth.v FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS),$< $(FLOORPLAN_SCRIPTS) $(FLOW_SETUP) $(SDC_FLOW))

$(BASE_BUILD)/2_floorplan.odb: $(BASE_BUILD)/2_floorplan.stamp
	BUILD=$(BASE_BUILD) $(call run_layout,flow/floorplan.tcl) > $(BASE_BUILD)/2_floorplan.log 2>&1 \
	  || { tail -n 20 $(BASE_BUILD)/2_floorplan.log; exit 1; }
	@test -f $@

# ----------------------------------------------------------------------------
# C0 revision
# ----------------------------------------------------------------------------

# C0 lays out the base netlist in the A0 outline and pins and at the B0
# rules. It runs the stage scripts of A0 with a settings file of its own,
# which names its constraints, repair margins, SRAM clock lead and the
# scripts that it adds to the stages, and its floorplan starts from the A0
# floorplan of the base netlist. Its ECO stage adds the core start's reset
# term to the routed database, and the finish stage reads the result.
C0_BUILD          := build/$(DESIGN)_c0
C0_SIGNOFF_CONFIG := signoff/$(DESIGN)_c0.toml
C0_SETTINGS       := flow/settings_c0.tcl
SDC_C0_FLOW       := constraints/glt_c0_flow.sdc constraints/glt_b0_func.sdc constraints/glt_func.sdc
C0_SCRIPTS        := flow/synth_buffers.tcl flow/scan_reorder.tcl flow/port_hold.tcl tools/c0_hooks.tcl
C0_STAMP_INPUTS   := $(FLOW_SETUP) $(C0_SETTINGS) $(C0_SCRIPTS) $(SDC_C0_FLOW)

c0_layout = BUILD=$(C0_BUILD) FLOW_SETTINGS=$(C0_SETTINGS) $(call run_layout,$(1))

.PHONY: c0 place-c0 picture-c0 early-c0 floorplan-check-c0 signoff-c0

$(C0_BUILD)/2_floorplan.stamp: $(BASE_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS),$< flow/floorplan_c0.tcl flow/pdn.tcl $(C0_STAMP_INPUTS))

$(C0_BUILD)/2_floorplan.odb: $(C0_BUILD)/2_floorplan.stamp
	A0_FLOORPLAN=$(BASE_BUILD)/2_floorplan.odb $(call c0_layout,flow/floorplan_c0.tcl) > $(C0_BUILD)/2_floorplan.log 2>&1 \
	  || { tail -n 20 $(C0_BUILD)/2_floorplan.log; exit 1; }
	@test -f $@

# $(1) stage, $(2) result of the stage before, $(3) stage scripts, the one
# that runs first, $(4) settings of the stage's environment
define c0_stage
$(C0_BUILD)/$(1).stamp: $(2) FORCE
	$$(call stamp,$$(PNR_VERSION) threads $$(THREADS),$$< $(3) $$(C0_STAMP_INPUTS))

$(C0_BUILD)/$(1).odb: $(C0_BUILD)/$(1).stamp
	$(4) $$(call c0_layout,$(firstword $(3))) > $(C0_BUILD)/$(1).log 2>&1 \
	  || { tail -n 20 $(C0_BUILD)/$(1).log; exit 1; }
	@test -f $$@
endef

$(eval $(call c0_stage,3_place,$(C0_BUILD)/2_floorplan.odb,$(PLACE_SCRIPTS)))
$(eval $(call c0_stage,4_cts,$(C0_BUILD)/3_place.odb,flow/cts.tcl flow/clock_lead.tcl))
$(eval $(call c0_stage,5_route,$(C0_BUILD)/4_cts.odb,flow/route.tcl))
$(eval $(call c0_stage,5_mend,$(C0_BUILD)/5_route.odb,flow/eco_mend.tcl flow/eco_place.tcl))
$(eval $(call c0_stage,6_final,$(C0_BUILD)/5_mend.odb,flow/finish.tcl,ROUTE_DB=$(C0_BUILD)/5_mend.odb))

$(C0_BUILD)/3_place.def: $(C0_BUILD)/3_place.odb
	@test -f $@

$(C0_BUILD)/6_final.def $(C0_BUILD)/6_final.v $(C0_BUILD)/6_final.spef: $(C0_BUILD)/6_final.odb
	@test -f $@

$(C0_BUILD)/6_final_gds.stamp: $(C0_BUILD)/6_final.def FORCE
	$(call stamp,$(KLAYOUT_VERSION),$< flow/gds.py)

$(C0_BUILD)/6_final.gds: $(C0_BUILD)/6_final_gds.stamp
	$(PYTHON_EXE) flow/gds.py --def $(C0_BUILD)/6_final.def --top $(DESIGN) --out $@ > $(C0_BUILD)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(C0_BUILD)/6_final_gds.log; exit 1; }
	@tail -n 2 $(C0_BUILD)/6_final_gds.log

# doc/layout_c0.png, committed beside the A0 picture
picture-c0: $(C0_BUILD)/6_final.def
	IMAGE_DEF=$< IMAGE_PNG=doc/layout_c0.png IMAGE_WIDTH=500 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(C0_BUILD)/picture.log 2>&1 \
	  || { tail -n 20 $(C0_BUILD)/picture.log; exit 1; }

place-c0: $(C0_BUILD)/3_place.def

c0: $(C0_BUILD)/6_final.def $(C0_BUILD)/6_final.gds

floorplan-check-c0: $(C0_BUILD)/3_place.def
	$(MAKE) --no-print-directory check-floorplan REVISION=c0

early-c0: $(C0_BUILD)/3_place.def
	signoff run $(C0_SIGNOFF_CONFIG) --early $< $(call signoff_out,early_c0)

signoff-c0: $(BUILD)/1_synth.v $(C0_BUILD)/6_final.def $(C0_BUILD)/6_final.gds
	signoff run $(C0_SIGNOFF_CONFIG) $(call signoff_out,c0)

signoff: $(C0_BUILD)/6_final.def $(C0_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# D0 revision
# ----------------------------------------------------------------------------

# D0 is the C0 layout with spare cells in its base layers (flow/d0.mk).
include flow/d0.mk

.PHONY: floorplan-check-d0

floorplan-check-d0: $(D0_BUILD)/3_place.def
	$(MAKE) --no-print-directory check-floorplan REVISION=d0

signoff: $(D0_BUILD)/6_final.def $(D0_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# D1 sources
# ----------------------------------------------------------------------------

# D1's RTL and testbench changes are patches in eco/, applied here to copies
# of the frozen files, with a design description that names the copies.
D1_BUILD        := build/$(DESIGN)_d1
D1_SIGNOFF_CONFIG := signoff/$(DESIGN)_d1.toml
D1_SOURCES      := $(D1_BUILD)/src
D1_PATCHES      := eco/glt_d1_rtl.patch eco/glt_d1_tb.patch
D1_BENCH_FILES  := tb/glt_tb_pkg.sv tb/glt_tb.sv
D1_RTL_FILES    := $(addprefix $(D1_SOURCES)/,$(RTL_FILES))

.PHONY: d1-sources synth-d1 bench-d1

d1-sources: $(D1_BUILD)/design.json

$(D1_BUILD)/sources.stamp: FORCE
	$(call stamp,patch -p1,$(RTL_FILES) $(D1_BENCH_FILES) $(D1_PATCHES) design.json flow/d1_design.py)

$(D1_BUILD)/design.json: $(D1_BUILD)/sources.stamp
	rm -rf $(D1_SOURCES)
	mkdir -p $(D1_SOURCES)
	cp --parents $(RTL_FILES) $(D1_BENCH_FILES) $(D1_SOURCES)/
	for patch in $(D1_PATCHES); do patch -s -p1 -d $(D1_SOURCES) < $$patch || exit 1; done
	python3 flow/d1_design.py --sources $(D1_SOURCES) --bench-files $(D1_BENCH_FILES) > $@

synth-d1: $(D1_BUILD)/1_synth.v

$(D1_BUILD)/1_synth.stamp: $(D1_BUILD)/design.json FORCE
	$(call stamp,$(SYNTH_VERSION),$(D1_RTL_FILES) constraints/glt_func.sdc $(SYNTH_SCRIPT) flow/libraries.tcl)

$(D1_BUILD)/1_synth.v: $(D1_BUILD)/1_synth.stamp
	$(call synthesize,$(D1_BUILD),constraints/glt_func.sdc,$(D1_RTL_FILES)) > $(D1_BUILD)/1_synth.log 2>&1 \
	  || { tail -n 20 $(D1_BUILD)/1_synth.log; exit 1; }
	@$(call synthesis_summary,$(D1_BUILD)/1_synth.log)

# The patched design's testbench, coverage and mutants
bench-d1: $(D1_BUILD)/design.json
	signoff run $(D1_SIGNOFF_CONFIG) --only $(BENCH_CHECKS) $(call signoff_out,bench_d1)

# ----------------------------------------------------------------------------
# D1 revision
# ----------------------------------------------------------------------------

# D1 is a metal-only ECO on the routed D0 database. The ECO script wires the
# change from D0's spares and writes the patched layout with the nets whose
# pins changed, which are routed on M2 to M4 while every other wire is held
# (flow/eco_route.mk). The result is read back into a database for the
# netlist, the parasitics and the reports.
D1_SCRIPTS := flow/eco_d1.tcl flow/d1_taps.tcl

include flow/eco_route.mk

d1_layout = BUILD=$(D1_BUILD) FLOW_SETTINGS=flow/settings_c0.tcl $(call run_layout,$(1))

.PHONY: d1 signoff-d1

d1: $(D1_BUILD)/6_final.odb $(D1_BUILD)/6_final.gds $(D1_BUILD)/6_eco_compare.log

$(D1_BUILD)/6_eco.stamp: $(D0_BUILD)/6_final.odb FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS),$< $(D1_SCRIPTS) $(FLOW_SETUP) flow/settings_c0.tcl tools/c0_hooks.tcl $(SDC_C0_FLOW))

$(D1_BUILD)/6_eco_patched.def: $(D1_BUILD)/6_eco.stamp
	START_DB=$(D0_BUILD)/6_final.odb $(call d1_layout,flow/eco_d1.tcl) > $(D1_BUILD)/6_eco.log 2>&1 \
	  || { tail -n 20 $(D1_BUILD)/6_eco.log; exit 1; }
	@grep -E '^eco: cells' $(D1_BUILD)/6_eco.log
	@test -f $@

$(D1_BUILD)/6_eco_changed.txt $(D1_BUILD)/eco_spares.txt: $(D1_BUILD)/6_eco_patched.def
	@test -f $@

$(eval $(call eco_route,$(D1_BUILD),$(D0_BUILD)/6_final.def))

$(D1_BUILD)/6_final.stamp: $(D1_BUILD)/6_final.def FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS),$< $(D1_BUILD)/6_eco_changed.txt flow/eco_finish.tcl $(FLOW_SETUP) constraints/glt_b0_func.sdc)

$(D1_BUILD)/6_final.odb: $(D1_BUILD)/6_final.stamp
	FINAL_DEF=$(D1_BUILD)/6_final.def ECO_NETS=$(D1_BUILD)/6_eco_changed.txt $(call d1_layout,flow/eco_finish.tcl) \
	  > $(D1_BUILD)/6_final.log 2>&1 || { tail -n 20 $(D1_BUILD)/6_final.log; exit 1; }
	@test -f $@

$(D1_BUILD)/6_final.v $(D1_BUILD)/6_final.spef: $(D1_BUILD)/6_final.odb
	@test -f $@

$(D1_BUILD)/6_final_gds.stamp: $(D1_BUILD)/6_final.def FORCE
	$(call stamp,$(KLAYOUT_VERSION),$< flow/gds.py)

$(D1_BUILD)/6_final.gds: $(D1_BUILD)/6_final_gds.stamp
	$(PYTHON_EXE) flow/gds.py --def $(D1_BUILD)/6_final.def --top $(DESIGN) --out $@ > $(D1_BUILD)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(D1_BUILD)/6_final_gds.log; exit 1; }
	@tail -n 2 $(D1_BUILD)/6_final_gds.log

signoff-d1: $(D1_BUILD)/1_synth.v $(D1_BUILD)/design.json $(D1_BUILD)/6_final.def $(D1_BUILD)/6_final.gds
	signoff run $(D1_SIGNOFF_CONFIG) $(call signoff_out,d1)

signoff: $(D1_BUILD)/1_synth.v $(D1_BUILD)/design.json $(D1_BUILD)/6_final.def $(D1_BUILD)/6_final.gds

# CI does not lay D1 out, so its constraints are held to the limits on the
# netlist synthesized from the patched RTL.
.PHONY: early-d1

early-d1: $(D1_BUILD)/1_synth.v $(D1_BUILD)/design.json
	signoff run $(D1_SIGNOFF_CONFIG) --early $< $(call signoff_out,early_d1)

# ----------------------------------------------------------------------------
# E0 revision
# ----------------------------------------------------------------------------

# E0 is the 1.25 GHz grade with stop on error, laid out afresh from its own
# netlist on D0's floorplan (flow/e0.mk).
include flow/e0.mk

# ----------------------------------------------------------------------------
# F0 revision
# ----------------------------------------------------------------------------

# F0 is E0's function at 888.8 ps in a smaller outline, on a floorplan of
# its own, with its valid/ready buffers' rings behind clock gates
# (flow/f0.mk).
include flow/f0.mk

# Unit testbenches of tests/, run by the simulator, and the tests that kill
# the mutants which survive F0's testbench
include tools/tests_tools.mk
include tools/survivor_tests.mk

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The pin order is made from the final DEFs that exist, so the target starts
# no layout stage. It fails when the pins of a later revision differ from
# those of A0. F0 has an outline of its own, so its pins are held to A0's by
# name, direction, edge, layer and order along the edge, not by position.
# D0, D1, E0 and F0 join it once their signed-off run is named, and a named
# revision whose final DEF is missing fails the target.
PIN_ORDER_A0_RUN ?= reset mend sign-off
PIN_ORDER_B0_RUN ?= reset mend sign-off
PIN_ORDER_C0_RUN ?= core start ECO sign-off
PIN_ORDER_D0_RUN ?= core start ECO sign-off
PIN_ORDER_D1_RUN ?= core start ECO sign-off
PIN_ORDER_E0_RUN ?= reset mend sign-off
PIN_ORDER_F0_RUN ?= reset mend sign-off

.PHONY: pin-order

pin-order:
	$(if $(PIN_ORDER_D0_RUN),,@echo "pin_order: D0 not compared, since PIN_ORDER_D0_RUN names no signed-off run")
	$(if $(PIN_ORDER_D1_RUN),,@echo "pin_order: D1 not compared, since PIN_ORDER_D1_RUN names no signed-off run")
	$(if $(PIN_ORDER_E0_RUN),,@echo "pin_order: E0 not compared, since PIN_ORDER_E0_RUN names no signed-off run")
	$(if $(PIN_ORDER_F0_RUN),,@echo "pin_order: F0 not compared, since PIN_ORDER_F0_RUN names no signed-off run")
	python3 flow/pin_order.py --a0 $(BUILD)/6_final.def --b0 $(B0_BUILD)/6_final.def --c0 $(C0_BUILD)/6_final.def \
	  $(if $(PIN_ORDER_D0_RUN),--d0 $(D0_BUILD)/6_final.def --d0-run "$(PIN_ORDER_D0_RUN)") \
	  $(if $(PIN_ORDER_D1_RUN),--d1 $(D1_BUILD)/6_final.def --d1-run "$(PIN_ORDER_D1_RUN)") \
	  $(if $(PIN_ORDER_E0_RUN),--e0 $(E0_BUILD)/6_final.def --e0-run "$(PIN_ORDER_E0_RUN)") \
	  $(if $(PIN_ORDER_F0_RUN),--f0 $(F0_BUILD)/6_final.def --f0-run "$(PIN_ORDER_F0_RUN)") \
	  --a0-run "$(PIN_ORDER_A0_RUN)" --b0-run "$(PIN_ORDER_B0_RUN)" --c0-run "$(PIN_ORDER_C0_RUN)" \
	  --out doc/pin_order.rst

# Views of every revision and their hand-off folders
-include flow/handoff.mk
include flow/supply_drop.mk

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# Every revision to GDS and its hand-off folder, then the sign-off of each
# at the release bars and the own checks of every revision.
.PHONY: release

release: handoff signoff

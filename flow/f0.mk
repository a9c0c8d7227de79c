# ----------------------------------------------------------------------------
# f0.mk
# Synthesis and layout of the F0 revision
# ----------------------------------------------------------------------------

# F0 is E0's function at 888.8 ps in a smaller outline, laid out afresh from
# its own netlist on a floorplan of its own, with D0's spare plan. Its RTL
# is A0's with D1's and E0's patches and its own applied to copies in its
# own source folder, and its design description sets the core clock back to
# 888.8 ps. Included after flow/e0.mk, whose variables it uses.
F0_BUILD          ?= build/$(DESIGN)_f0
F0_SOURCES        := $(F0_BUILD)/src
F0_RTL_PATCHES    ?= eco/glt_f0_rtl.patch
F0_PATCHES        := $(E0_PATCHES) $(F0_RTL_PATCHES)
F0_RTL_FILES      := $(addprefix $(F0_SOURCES)/,$(RTL_FILES))
F0_SIGNOFF_CONFIG := signoff/$(DESIGN)_f0.toml
F0_SETTINGS       ?= flow/settings_f0.tcl
SDC_F0            := constraints/glt_b0_func.sdc constraints/glt_func.sdc
SDC_F0_FLOW       := constraints/glt_c0_flow.sdc $(SDC_F0)
F0_STAMP_INPUTS   := $(FLOW_SETUP) $(C0_SETTINGS) $(D0_SETTINGS) $(F0_SETTINGS) $(C0_SCRIPTS) $(D0_SCRIPTS) flow/spares_e0.tcl \
                     $(SDC_F0_FLOW) tools/c0_hooks.tcl tools/f0_hooks.tcl

f0_layout = BUILD=$(F0_BUILD) FLOW_SETTINGS=$(F0_SETTINGS) $(call run_layout,$(1))

.PHONY: f0 f0-sources synth-f0 place-f0 trial-f0 early-f0 signoff-f0 picture-f0 floorplan-check-f0

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# D1's patches, E0's and then F0's, on copies of the frozen files, so that
# E0's copies stay E0's
f0-sources: $(F0_BUILD)/design.json

$(F0_BUILD)/sources.stamp: FORCE
	$(call stamp,patch -p1,$(RTL_FILES) $(D1_BENCH_FILES) $(F0_PATCHES) design.json flow/d1_design.py flow/e0_design.py)

$(F0_BUILD)/design.json: $(F0_BUILD)/sources.stamp
	rm -rf $(F0_SOURCES)
	mkdir -p $(F0_SOURCES)
	cp --parents $(RTL_FILES) $(D1_BENCH_FILES) $(F0_SOURCES)/
	for patch in $(F0_PATCHES); do patch -s -p1 -d $(F0_SOURCES) < $$patch || exit 1; done
	python3 flow/d1_design.py --sources $(F0_SOURCES) --bench-files $(D1_BENCH_FILES) > $(F0_BUILD)/design_d1.json
	python3 flow/e0_design.py --period-ns 0.8888 < $(F0_BUILD)/design_d1.json > $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth-f0: $(F0_BUILD)/1_synth.v

$(F0_BUILD)/1_synth.stamp: $(F0_BUILD)/design.json FORCE
	$(call stamp,$(SYNTH_VERSION),$(F0_RTL_FILES) $(SDC_F0) $(SYNTH_SCRIPT) flow/libraries.tcl)

$(F0_BUILD)/1_synth.v: $(F0_BUILD)/1_synth.stamp
	$(call synthesize,$(F0_BUILD),constraints/glt_b0_func.sdc,$(F0_RTL_FILES)) > $(F0_BUILD)/1_synth.log 2>&1 \
	  || { tail -n 20 $(F0_BUILD)/1_synth.log; exit 1; }
	@$(call synthesis_summary,$(F0_BUILD)/1_synth.log)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline, macros, taps, pins and grid come first, in a folder of their
# own, and D0's spare islands are then fitted to that core.
$(F0_BUILD)/base/2_floorplan.stamp: $(F0_BUILD)/1_synth.v FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS),$< flow/floorplan_f0.tcl flow/pdn.tcl $(F0_STAMP_INPUTS))

$(F0_BUILD)/base/2_floorplan.odb: $(F0_BUILD)/base/2_floorplan.stamp
	ln -sf ../1_synth.v $(F0_BUILD)/base/1_synth.v
	BUILD=$(F0_BUILD)/base FLOW_SETTINGS=$(F0_SETTINGS) $(call run_layout,flow/floorplan_f0.tcl) \
	  > $(F0_BUILD)/base/2_floorplan.log 2>&1 || { tail -n 20 $(F0_BUILD)/base/2_floorplan.log; exit 1; }
	@grep -E '^floorplan: (core|utilization|region)' $(F0_BUILD)/base/2_floorplan.log
	@test -f $@

$(F0_BUILD)/2_floorplan.stamp: $(F0_BUILD)/base/2_floorplan.odb FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS),$< flow/floorplan_d0.tcl $(F0_STAMP_INPUTS))

$(F0_BUILD)/2_floorplan.odb: $(F0_BUILD)/2_floorplan.stamp
	C0_FLOORPLAN=$(F0_BUILD)/base/2_floorplan.odb $(call f0_layout,flow/floorplan_d0.tcl) > $(F0_BUILD)/2_floorplan.log 2>&1 \
	  || { tail -n 20 $(F0_BUILD)/2_floorplan.log; exit 1; }
	@grep -E '^floorplan: [0-9]+ by' $(F0_BUILD)/2_floorplan.log
	@test -f $@

# ----------------------------------------------------------------------------
# Placement, clock tree, routing
# ----------------------------------------------------------------------------

# $(1) stage, $(2) result of the stage before, $(3) stage scripts, the one
# that runs first
define f0_stage
$(F0_BUILD)/$(1).stamp: $(2) FORCE
	$$(call stamp,$$(PNR_VERSION) threads $$(THREADS),$$< $(3) $$(F0_STAMP_INPUTS))

$(F0_BUILD)/$(1).odb: $(F0_BUILD)/$(1).stamp
	$$(call f0_layout,$(firstword $(3))) > $(F0_BUILD)/$(1).log 2>&1 \
	  || { tail -n 20 $(F0_BUILD)/$(1).log; exit 1; }
	@test -f $$@
endef

$(eval $(call f0_stage,3_place,$(F0_BUILD)/2_floorplan.odb,$(PLACE_SCRIPTS)))
$(eval $(call f0_stage,4_cts,$(F0_BUILD)/3_place.odb,flow/cts.tcl flow/clock_lead.tcl))
$(eval $(call f0_stage,5_route,$(F0_BUILD)/4_cts.odb,flow/route.tcl))
$(eval $(call f0_stage,6_final,$(F0_BUILD)/5_route.odb,flow/finish.tcl))

$(F0_BUILD)/3_place.def: $(F0_BUILD)/3_place.odb
	@test -f $@

$(F0_BUILD)/6_final.def $(F0_BUILD)/6_final.v $(F0_BUILD)/6_final.spef: $(F0_BUILD)/6_final.odb
	@test -f $@

$(F0_BUILD)/6_final_gds.stamp: $(F0_BUILD)/6_final.def FORCE
	$(call stamp,$(KLAYOUT_VERSION),$< flow/gds.py)

$(F0_BUILD)/6_final.gds: $(F0_BUILD)/6_final_gds.stamp
	$(PYTHON_EXE) flow/gds.py --def $(F0_BUILD)/6_final.def --top $(DESIGN) --out $@ > $(F0_BUILD)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(F0_BUILD)/6_final_gds.log; exit 1; }
	@tail -n 2 $(F0_BUILD)/6_final_gds.log

place-f0: $(F0_BUILD)/3_place.def

f0: $(F0_BUILD)/6_final.def $(F0_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------------

# A trial is judged on its clock-tree database before detailed routing: the
# worst slack of each path class at SS and FF with estimated wires, and the
# global route's overflow and cell density by floorplan region.
TRIAL_OUT ?= $(F0_BUILD)/trial

trial-f0: $(F0_BUILD)/4_cts.odb
	@mkdir -p $(TRIAL_OUT)
	TRIAL_DB=$(F0_BUILD)/4_cts.odb TRIAL_OUT=$(TRIAL_OUT)/classes.tsv $(call f0_layout,flow/trial_classes.tcl) \
	  > $(TRIAL_OUT)/classes.log 2>&1 || { tail -n 20 $(TRIAL_OUT)/classes.log; exit 1; }
	@grep -E '^(setup|hold) |^trial_classes' $(TRIAL_OUT)/classes.log
	TRIAL_DB=$(F0_BUILD)/4_cts.odb TRIAL_OUT=$(TRIAL_OUT)/route.tsv $(call f0_layout,flow/trial_route.tcl) \
	  > $(TRIAL_OUT)/route.log 2>&1 || { tail -n 20 $(TRIAL_OUT)/route.log; exit 1; }
	@grep -E '^trial_route|^worst slack|^tns|^(setup|hold) ' $(TRIAL_OUT)/route.log
	@grep -E '^Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ / +[0-9]+ / +[0-9]+$$' $(TRIAL_OUT)/route.log \
	  || { echo "FAIL trial: the router's final congestion report is missing"; exit 1; }

# ----------------------------------------------------------------------------
# Region estimate
# ----------------------------------------------------------------------------

# Each unit's cell area in E0's placed database, shared out over F0's
# floorplan regions as the floorplan plans them (specification section
# 18.3). The target fails when a region is estimated above 60%.
.PHONY: region-estimate-f0

region-estimate-f0: $(E0_BUILD)/3_place.odb $(F0_BUILD)/base/2_floorplan.odb
	UNITS_DB=$(E0_BUILD)/3_place.odb UNITS_OUT=$(F0_BUILD)/region_units.tsv \
	  BUILD=$(F0_BUILD) $(call run_layout,flow/region_units.tcl) > $(F0_BUILD)/region_units.log 2>&1 \
	  || { tail -n 20 $(F0_BUILD)/region_units.log; exit 1; }
	@grep -q '^PASS region_units' $(F0_BUILD)/region_units.log \
	  || { echo "FAIL region_estimate: the unit session ended without a result"; exit 1; }
	python3 flow/region_estimate.py --units $(F0_BUILD)/region_units.tsv --floorplan-log $(F0_BUILD)/base/2_floorplan.log

# ----------------------------------------------------------------------------
# Ring gates
# ----------------------------------------------------------------------------

# The share of the workload's edges on which each ring gate is enabled, on
# F0's RTL, and the power that F0 is expected to take with the gated rings,
# from a sign-off run of an ungated F0 layout (RING_BASE, RING_SIGNOFF) and
# the slews of make margins on that run (specification, section 19.2).
.PHONY: bench-f0 ring-duty-f0 ring-expect-f0

RING_OUT ?= $(F0_BUILD)/ring

ring-duty-f0: $(F0_BUILD)/design.json
	@mkdir -p $(RING_OUT)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(*d["files"], *d["bench"]["files"], sep="\n")' $< \
	  > $(RING_OUT)/files.f
	@for file in $(wildcard tb/macros/*.sv) checks/ring_duty_tb.sv; do echo $$file; done >> $(RING_OUT)/files.f
	@timeout 900 $(call simulate,$(RING_OUT)/files.f,ring_duty_tb,+test=workload +period_ns=0.8888) \
	  > $(RING_OUT)/duty.log 2>&1; echo $$? > $(RING_OUT)/duty.status
	@grep -E '^RING|^BENCH' $(RING_OUT)/duty.log
	@test "$$(cat $(RING_OUT)/duty.status)" = 0 && grep -q '^BENCH PASS' $(RING_OUT)/duty.log \
	  || { echo "FAIL ring_duty: the workload run failed (exit $$(cat $(RING_OUT)/duty.status))"; exit 1; }

ring-expect-f0: ring-duty-f0
	@test -n "$(RING_BASE)" -a -n "$(RING_SIGNOFF)" || { echo "FAIL ring_expect: set RING_BASE and RING_SIGNOFF"; exit 1; }
	RING_DB=$(RING_BASE)/6_final.odb RING_SIGNOFF=$(RING_SIGNOFF) RING_OUT=$(RING_OUT)/hold.tsv \
	  BUILD=$(RING_BASE) FLOW_SETTINGS=$(F0_SETTINGS) $(call run_layout,flow/ring_hold.tcl) > $(RING_OUT)/hold.log 2>&1 \
	  || { tail -n 20 $(RING_OUT)/hold.log; exit 1; }
	@grep -q '^PASS ring_hold' $(RING_OUT)/hold.log || { echo "FAIL ring_hold: the session ended without a result"; exit 1; }
	python3 flow/ring_expect.py --signoff $(RING_SIGNOFF) --duty $(RING_OUT)/duty.log --hold $(RING_OUT)/hold.tsv \
	  --slew $(RING_BASE)/checks/margins/signoff_slew.tsv

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The locked testbench with D1's bench patch, on F0's RTL, with coverage and
# mutants
bench-f0: $(F0_BUILD)/design.json
	signoff run $(F0_SIGNOFF_CONFIG) --only $(BENCH_CHECKS) $(call signoff_out,bench_f0)

early-f0: $(F0_BUILD)/3_place.def $(F0_BUILD)/design.json
	signoff run $(F0_SIGNOFF_CONFIG) --early $< $(call signoff_out,early_f0)

signoff-f0: $(F0_BUILD)/1_synth.v $(F0_BUILD)/design.json $(F0_BUILD)/6_final.def $(F0_BUILD)/6_final.gds
	signoff run $(F0_SIGNOFF_CONFIG) $(call signoff_out,f0)

signoff: $(F0_BUILD)/1_synth.v $(F0_BUILD)/design.json $(F0_BUILD)/6_final.def $(F0_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------

floorplan-check-f0: $(F0_BUILD)/3_place.def
	$(MAKE) --no-print-directory check-floorplan REVISION=f0

# doc/layout_f0.png, committed beside the E0 picture
F0_PICTURE ?= doc/layout_f0.png

picture-f0: $(F0_BUILD)/6_final.def
	IMAGE_DEF=$< IMAGE_PNG=$(F0_PICTURE) IMAGE_WIDTH=500 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(F0_BUILD)/picture.log 2>&1 \
	  || { tail -n 20 $(F0_BUILD)/picture.log; exit 1; }

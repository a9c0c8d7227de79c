# ----------------------------------------------------------------------------
# e0.mk
# Sources, synthesis and layout of the E0 revision
# ----------------------------------------------------------------------------

# E0 is the 1.25 GHz grade: D1's function in RTL, laid out afresh on D0's
# floorplan and spare plan at 800 ps. Its RTL is A0's with D1's patches and
# its own applied to copies. Included after the D0 and D1 sections of the
# Makefile, whose variables it uses.
E0_BUILD          ?= build/$(DESIGN)_e0
E0_SIGNOFF_CONFIG := signoff/$(DESIGN)_e0.toml
E0_SETTINGS       := flow/settings_e0.tcl
E0_SOURCES        := $(E0_BUILD)/src
E0_RTL_PATCHES    ?= eco/glt_e0_rtl.patch
E0_PATCHES        := $(D1_PATCHES) $(E0_RTL_PATCHES)
E0_RTL_FILES      := $(addprefix $(E0_SOURCES)/,$(RTL_FILES))
SDC_E0            := constraints/glt_e0_func.sdc constraints/glt_b0_func.sdc constraints/glt_func.sdc
SDC_E0_FLOW       := constraints/glt_e0_flow.sdc $(SDC_E0)
E0_STAMP_INPUTS   := $(FLOW_SETUP) $(C0_SETTINGS) $(D0_SETTINGS) $(E0_SETTINGS) $(C0_SCRIPTS) $(D0_SCRIPTS) flow/spares_e0.tcl \
                     $(SDC_E0_FLOW) tools/c0_hooks.tcl

e0_layout = BUILD=$(E0_BUILD) FLOW_SETTINGS=$(E0_SETTINGS) $(call run_layout,$(1))

.PHONY: e0 e0-sources synth-e0 place-e0 bench-e0 early-e0 signoff-e0 picture-e0

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# D1's patches first, then E0's, on copies of the frozen files
e0-sources: $(E0_BUILD)/design.json

$(E0_BUILD)/sources.stamp: FORCE
	$(call stamp,patch -p1,$(RTL_FILES) $(D1_BENCH_FILES) $(E0_PATCHES) design.json flow/d1_design.py flow/e0_design.py)

$(E0_BUILD)/design.json: $(E0_BUILD)/sources.stamp
	rm -rf $(E0_SOURCES)
	mkdir -p $(E0_SOURCES)
	cp --parents $(RTL_FILES) $(D1_BENCH_FILES) $(E0_SOURCES)/
	for patch in $(E0_PATCHES); do patch -s -p1 -d $(E0_SOURCES) < $$patch || exit 1; done
	python3 flow/d1_design.py --sources $(E0_SOURCES) --bench-files $(D1_BENCH_FILES) > $(E0_BUILD)/design_d1.json
	python3 flow/e0_design.py < $(E0_BUILD)/design_d1.json > $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth-e0: $(E0_BUILD)/1_synth.v

$(E0_BUILD)/1_synth.stamp: $(E0_BUILD)/design.json FORCE
	$(call stamp,$(SYNTH_VERSION),$(E0_RTL_FILES) $(SDC_E0) $(SYNTH_SCRIPT) flow/libraries.tcl)

$(E0_BUILD)/1_synth.v: $(E0_BUILD)/1_synth.stamp
	$(call synthesize,$(E0_BUILD),constraints/glt_e0_func.sdc,$(E0_RTL_FILES)) > $(E0_BUILD)/1_synth.log 2>&1 \
	  || { tail -n 20 $(E0_BUILD)/1_synth.log; exit 1; }
	@$(call synthesis_summary,$(E0_BUILD)/1_synth.log)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The floorplan of E0's netlist is drawn as D0's was: A0's outline, pins and
# grid, C0's macro places, then D0's spare islands, each step in a folder of
# its own.
$(E0_BUILD)/a0/2_floorplan.stamp: $(E0_BUILD)/1_synth.v FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS),$< $(FLOORPLAN_SCRIPTS) $(FLOW_SETUP) $(SDC_FLOW))

$(E0_BUILD)/a0/2_floorplan.odb: $(E0_BUILD)/a0/2_floorplan.stamp
	ln -sf ../1_synth.v $(E0_BUILD)/a0/1_synth.v
	BUILD=$(E0_BUILD)/a0 $(call run_layout,flow/floorplan.tcl) > $(E0_BUILD)/a0/2_floorplan.log 2>&1 \
	  || { tail -n 20 $(E0_BUILD)/a0/2_floorplan.log; exit 1; }
	@test -f $@

$(E0_BUILD)/c0/2_floorplan.stamp: $(E0_BUILD)/a0/2_floorplan.odb FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS),$< flow/floorplan_c0.tcl flow/pdn.tcl $(C0_STAMP_INPUTS))

$(E0_BUILD)/c0/2_floorplan.odb: $(E0_BUILD)/c0/2_floorplan.stamp
	A0_FLOORPLAN=$(E0_BUILD)/a0/2_floorplan.odb BUILD=$(E0_BUILD)/c0 FLOW_SETTINGS=$(C0_SETTINGS) \
	  $(call run_layout,flow/floorplan_c0.tcl) > $(E0_BUILD)/c0/2_floorplan.log 2>&1 \
	  || { tail -n 20 $(E0_BUILD)/c0/2_floorplan.log; exit 1; }
	@test -f $@

$(E0_BUILD)/2_floorplan.stamp: $(E0_BUILD)/c0/2_floorplan.odb FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS),$< flow/floorplan_d0.tcl $(E0_STAMP_INPUTS))

$(E0_BUILD)/2_floorplan.odb: $(E0_BUILD)/2_floorplan.stamp
	C0_FLOORPLAN=$(E0_BUILD)/c0/2_floorplan.odb $(call e0_layout,flow/floorplan_d0.tcl) > $(E0_BUILD)/2_floorplan.log 2>&1 \
	  || { tail -n 20 $(E0_BUILD)/2_floorplan.log; exit 1; }
	@grep -E '^floorplan: [0-9]+ by' $(E0_BUILD)/2_floorplan.log
	@test -f $@

# ----------------------------------------------------------------------------
# Placement, clock tree, routing
# ----------------------------------------------------------------------------

# $(1) stage, $(2) result of the stage before, $(3) stage scripts, the one
# that runs first
define e0_stage
$(E0_BUILD)/$(1).stamp: $(2) FORCE
	$$(call stamp,$$(PNR_VERSION) threads $$(THREADS),$$< $(3) $$(E0_STAMP_INPUTS))

$(E0_BUILD)/$(1).odb: $(E0_BUILD)/$(1).stamp
	$$(call e0_layout,$(firstword $(3))) > $(E0_BUILD)/$(1).log 2>&1 \
	  || { tail -n 20 $(E0_BUILD)/$(1).log; exit 1; }
	@test -f $$@
endef

$(eval $(call e0_stage,3_place,$(E0_BUILD)/2_floorplan.odb,$(PLACE_SCRIPTS)))
$(eval $(call e0_stage,4_cts,$(E0_BUILD)/3_place.odb,flow/cts.tcl flow/clock_lead.tcl))
$(eval $(call e0_stage,5_route,$(E0_BUILD)/4_cts.odb,flow/route.tcl))
$(eval $(call e0_stage,6_final,$(E0_BUILD)/5_route.odb,flow/finish.tcl))

$(E0_BUILD)/3_place.def: $(E0_BUILD)/3_place.odb
	@test -f $@

$(E0_BUILD)/6_final.def $(E0_BUILD)/6_final.v $(E0_BUILD)/6_final.spef: $(E0_BUILD)/6_final.odb
	@test -f $@

$(E0_BUILD)/6_final_gds.stamp: $(E0_BUILD)/6_final.def FORCE
	$(call stamp,$(KLAYOUT_VERSION),$< flow/gds.py)

$(E0_BUILD)/6_final.gds: $(E0_BUILD)/6_final_gds.stamp
	$(PYTHON_EXE) flow/gds.py --def $(E0_BUILD)/6_final.def --top $(DESIGN) --out $@ > $(E0_BUILD)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(E0_BUILD)/6_final_gds.log; exit 1; }
	@tail -n 2 $(E0_BUILD)/6_final_gds.log

place-e0: $(E0_BUILD)/3_place.def

e0: $(E0_BUILD)/6_final.def $(E0_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Testbench and sign-off
# ----------------------------------------------------------------------------

# The locked testbench with D1's bench patch, on E0's RTL, with coverage and
# mutants
bench-e0: $(E0_BUILD)/design.json
	signoff run $(E0_SIGNOFF_CONFIG) --only $(BENCH_CHECKS) $(call signoff_out,bench_e0)

early-e0: $(E0_BUILD)/3_place.def $(E0_BUILD)/design.json
	signoff run $(E0_SIGNOFF_CONFIG) --early $< $(call signoff_out,early_e0)

signoff-e0: $(E0_BUILD)/1_synth.v $(E0_BUILD)/design.json $(E0_BUILD)/6_final.def $(E0_BUILD)/6_final.gds
	signoff run $(E0_SIGNOFF_CONFIG) $(call signoff_out,e0)

signoff: $(E0_BUILD)/1_synth.v $(E0_BUILD)/design.json $(E0_BUILD)/6_final.def $(E0_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------

.PHONY: floorplan-check-e0

floorplan-check-e0: $(E0_BUILD)/3_place.def
	$(MAKE) --no-print-directory check-floorplan REVISION=e0

# doc/layout_e0.png, committed beside the D0 picture
E0_PICTURE ?= doc/layout_e0.png

picture-e0: $(E0_BUILD)/6_final.def
	IMAGE_DEF=$< IMAGE_PNG=$(E0_PICTURE) IMAGE_WIDTH=500 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(E0_BUILD)/picture.log 2>&1 \
	  || { tail -n 20 $(E0_BUILD)/picture.log; exit 1; }

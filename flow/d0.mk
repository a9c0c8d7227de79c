# ----------------------------------------------------------------------------
# d0.mk
# Layout, checks and sign-off runs of the D0 revision
# ----------------------------------------------------------------------------

# D0 lays out C0's base netlist again on the C0 floorplan, with C0's stage
# scripts and settings, its ECO stage of the core start's reset term, and a
# grid of spare islands in its base layers. Its floorplan starts from the C0
# floorplan. Included after the C0 section of the Makefile, whose variables
# it uses.
D0_BUILD          := build/$(DESIGN)_d0
D0_SIGNOFF_CONFIG := signoff/$(DESIGN)_d0.toml
D0_SETTINGS       := flow/settings_d0.tcl
D0_SCRIPTS        := flow/spares.tcl flow/spare_flops.tcl flow/spare_tree.tcl $(wildcard flow/d1_taps.tcl)
D0_STAMP_INPUTS   := $(C0_STAMP_INPUTS) $(D0_SETTINGS) $(D0_SCRIPTS)

d0_layout = BUILD=$(D0_BUILD) FLOW_SETTINGS=$(D0_SETTINGS) $(call run_layout,$(1))

.PHONY: d0 place-d0 picture-d0 early-d0 signoff-d0 spare-map-d0 check-spares-d0

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(D0_BUILD)/2_floorplan.stamp: $(C0_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(PNR_VERSION) threads $(THREADS),$< flow/floorplan_d0.tcl $(D0_STAMP_INPUTS))

$(D0_BUILD)/2_floorplan.odb: $(D0_BUILD)/2_floorplan.stamp
	C0_FLOORPLAN=$(C0_BUILD)/2_floorplan.odb $(call d0_layout,flow/floorplan_d0.tcl) > $(D0_BUILD)/2_floorplan.log 2>&1 \
	  || { tail -n 20 $(D0_BUILD)/2_floorplan.log; exit 1; }
	@grep -E '^floorplan: [0-9]+ by' $(D0_BUILD)/2_floorplan.log
	@test -f $@

# $(1) stage, $(2) result of the stage before, $(3) stage scripts, the one
# that runs first, $(4) settings of the stage's environment
define d0_stage
$(D0_BUILD)/$(1).stamp: $(2) FORCE
	$$(call stamp,$$(PNR_VERSION) threads $$(THREADS),$$< $(3) $$(D0_STAMP_INPUTS))

$(D0_BUILD)/$(1).odb: $(D0_BUILD)/$(1).stamp
	$(4) $$(call d0_layout,$(firstword $(3))) > $(D0_BUILD)/$(1).log 2>&1 \
	  || { tail -n 20 $(D0_BUILD)/$(1).log; exit 1; }
	@test -f $$@
endef

$(eval $(call d0_stage,3_place,$(D0_BUILD)/2_floorplan.odb,$(PLACE_SCRIPTS)))
$(eval $(call d0_stage,4_cts,$(D0_BUILD)/3_place.odb,flow/cts.tcl flow/clock_lead.tcl))
$(eval $(call d0_stage,5_route,$(D0_BUILD)/4_cts.odb,flow/route.tcl))
$(eval $(call d0_stage,5_mend,$(D0_BUILD)/5_route.odb,flow/eco_mend.tcl flow/eco_place.tcl))
$(eval $(call d0_stage,6_final,$(D0_BUILD)/5_mend.odb,flow/finish.tcl,ROUTE_DB=$(D0_BUILD)/5_mend.odb))

$(D0_BUILD)/3_place.def: $(D0_BUILD)/3_place.odb
	@test -f $@

$(D0_BUILD)/6_final.def $(D0_BUILD)/6_final.v $(D0_BUILD)/6_final.spef: $(D0_BUILD)/6_final.odb
	@test -f $@

$(D0_BUILD)/6_final_gds.stamp: $(D0_BUILD)/6_final.def FORCE
	$(call stamp,$(KLAYOUT_VERSION),$< flow/gds.py)

$(D0_BUILD)/6_final.gds: $(D0_BUILD)/6_final_gds.stamp
	$(PYTHON_EXE) flow/gds.py --def $(D0_BUILD)/6_final.def --top $(DESIGN) --out $@ > $(D0_BUILD)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(D0_BUILD)/6_final_gds.log; exit 1; }
	@tail -n 2 $(D0_BUILD)/6_final_gds.log

place-d0: $(D0_BUILD)/3_place.def

d0: $(D0_BUILD)/6_final.def $(D0_BUILD)/6_final.gds

# doc/layout_d0.png, committed beside the C0 picture; D0_PICTURE names
# another file for a look that is not committed.
D0_PICTURE ?= doc/layout_d0.png

picture-d0: $(D0_BUILD)/6_final.def
	IMAGE_DEF=$< IMAGE_PNG=$(D0_PICTURE) IMAGE_WIDTH=500 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(D0_BUILD)/picture.log 2>&1 \
	  || { tail -n 20 $(D0_BUILD)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Spare map and checks
# ----------------------------------------------------------------------------

# The hand-off's table of islands and their cells, from the final DEF
spare-map-d0: $(D0_BUILD)/spare_map.tsv

$(D0_BUILD)/spare_map.tsv: $(D0_BUILD)/6_final.def flow/spare_map.py
	python3 flow/spare_map.py --def $< --out $@

# Island reach, spare chains and the register port's slew on the final
# layout with its extracted parasitics. SPARE_LAYOUT names another layout.
SPARE_LAYOUT ?= $(D0_BUILD)/6_final.def
SPARE_SPEF   ?= $(basename $(SPARE_LAYOUT)).spef
SPARE_OUT    ?= $(D0_BUILD)/checks/spare_reach

check-spares-d0: THREADS = $(CHECK_THREADS)
check-spares-d0:
	@mkdir -p $(SPARE_OUT)
	@CHECK_DESIGN=$(SPARE_LAYOUT) CHECK_SPEF=$(SPARE_SPEF) CHECK_SDC=constraints/glt_b0_func.sdc \
	  timeout 900 $(call run_layout,checks/spare_reach.tcl) > $(SPARE_OUT)/spare_reach.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) spare|^spare_reach:' $(SPARE_OUT)/spare_reach.log \
	  || echo "FAIL spare_reach: the session ended without a result (exit $$status)"; \
	test $$status -eq 0 && ! grep -q '^FAIL' $(SPARE_OUT)/spare_reach.log

# The clock tree of D0's placed database built as the tree stage builds it,
# with the spare flip-flops among its sinks and with their clock pins cut,
# and C0's beside them. Reads the placed databases and writes only logs.
.PHONY: tree-probe-d0

tree-probe-d0: $(D0_BUILD)/3_place.odb $(C0_BUILD)/3_place.odb
	@mkdir -p $(D0_BUILD)/checks
	TREE_PROBE_SPARES=kept $(call c0_layout,flow/tree_probe.tcl) > $(D0_BUILD)/checks/tree_probe_c0.log 2>&1
	TREE_PROBE_SPARES=kept $(call d0_layout,flow/tree_probe.tcl) > $(D0_BUILD)/checks/tree_probe_kept.log 2>&1
	TREE_PROBE_SPARES=cut $(call d0_layout,flow/tree_probe.tcl) > $(D0_BUILD)/checks/tree_probe_cut.log 2>&1
	@for run in c0 kept cut; do \
	  printf '%-5s ' $$run; grep -E '^tree probe: spares' $(D0_BUILD)/checks/tree_probe_$$run.log \
	    || { echo "tree probe: no result in $(D0_BUILD)/checks/tree_probe_$$run.log"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

early-d0: $(D0_BUILD)/3_place.def
	signoff run $(D0_SIGNOFF_CONFIG) --early $< $(call signoff_out,early_d0)

signoff-d0: $(BUILD)/1_synth.v $(D0_BUILD)/6_final.def $(D0_BUILD)/6_final.gds
	signoff run $(D0_SIGNOFF_CONFIG) $(call signoff_out,d0)

# ----------------------------------------------------------------------------
# handoff.mk
# Views, hand-off folders and read-back of every revision
# ----------------------------------------------------------------------------

HANDOFF := build/handoff

# The B0 mode constraints, which C0 shares, source A0's, so every views
# stamp hashes A0's too.
A0_MODE_SDC := constraints/glt_func.sdc constraints/glt_shift.sdc

VIEW_NAMES := $(DESIGN).lef $(DESIGN).v $(DESIGN)_slow.lib $(DESIGN)_fast.lib \
              $(DESIGN)_slow.spef $(DESIGN)_fast.spef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc

.PHONY: views-b0 views-c0 views-d0 views-d1 views-e0 views-f0 \
        handoff handoff-a0 handoff-b0 handoff-c0 handoff-d0 handoff-d1 handoff-e0 handoff-f0 \
        readback readback-a0 readback-b0 readback-c0 readback-d0 readback-d1 readback-e0 readback-f0 readback-negative

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each corner's Liberty is written in a session of its own, since a session
# with both corners loaded gives the fast view the slow clock-to-output. The
# functional constraints' session also writes the abstract and the netlist.
# The views do not depend on the thread count, so their stamp leaves it out.

# $(1) build folder, $(2) view, $(3) functional SDC, $(4) shift SDC
write_view = BUILD=$(1) VIEW=$(2) FUNC_SDC=$(3) SHIFT_SDC=$(4) $(call run_layout,flow/views.tcl) \
	  > $(1)/views/$(2).log 2>&1 || { tail -n 20 $(1)/views/$(2).log; exit 1; }

# $(1) build folder, $(2) functional SDC, $(3) shift SDC, $(4) constraints
# that these source, other than A0's
define revision_views
$(1)/views/views.stamp: $(1)/6_final.odb FORCE
	$$(call stamp,$$(PNR_VERSION),$(1)/6_final.odb flow/views.tcl flow/libraries.tcl $(sort $(2) $(3) $(4) $(A0_MODE_SDC)))

$(1)/views/commit.txt: $(1)/views/views.stamp
	{ git rev-parse HEAD; git status --porcelain; } > $$@

$(1)/views/$(DESIGN)_slow.lib: $(1)/views/views.stamp
	$$(call write_view,$(1),slow,$(2),$(3))
	@test -f $$@

$(1)/views/$(DESIGN)_fast.lib: $(1)/views/views.stamp
	$$(call write_view,$(1),fast,$(2),$(3))
	@test -f $$@

$(1)/views/$(DESIGN)_func.sdc: $(1)/views/views.stamp
	$$(call write_view,$(1),func,$(2),$(3))
	@test -f $$@

$(1)/views/$(DESIGN)_shift.sdc: $(1)/views/views.stamp
	$$(call write_view,$(1),shift,$(2),$(3))
	@test -f $$@

$(1)/views/$(DESIGN)_slow.spef: $(1)/views/$(DESIGN)_slow.lib
	@test -f $$@

$(1)/views/$(DESIGN)_fast.spef: $(1)/views/$(DESIGN)_fast.lib
	@test -f $$@

$(1)/views/$(DESIGN).lef $(1)/views/$(DESIGN).v: $(1)/views/$(DESIGN)_func.sdc
	@test -f $$@
endef

$(eval $(call revision_views,$(BUILD),constraints/glt_func.sdc,constraints/glt_shift.sdc))
$(eval $(call revision_views,$(B0_BUILD),constraints/glt_b0_func.sdc,constraints/glt_b0_shift.sdc))
$(eval $(call revision_views,$(C0_BUILD),constraints/glt_b0_func.sdc,constraints/glt_b0_shift.sdc))

views: $(addprefix $(BUILD)/views/,$(VIEW_NAMES) commit.txt) $(BUILD)/6_final.gds

views-b0: $(addprefix $(B0_BUILD)/views/,$(VIEW_NAMES) commit.txt) $(B0_BUILD)/6_final.gds

views-c0: $(addprefix $(C0_BUILD)/views/,$(VIEW_NAMES) commit.txt) $(C0_BUILD)/6_final.gds

# D0 and D1 are laid out and signed off at the B0 rules. D0_BUILD comes from
# flow/d0.mk, which must be included ahead of this file, and without it the
# D0 targets stop at once.
ifneq ($(D0_BUILD),)
$(eval $(call revision_views,$(D0_BUILD),constraints/glt_b0_func.sdc,constraints/glt_b0_shift.sdc))

views-d0: $(addprefix $(D0_BUILD)/views/,$(VIEW_NAMES) commit.txt) $(D0_BUILD)/6_final.gds
endif

$(eval $(call revision_views,$(D1_BUILD),constraints/glt_b0_func.sdc,constraints/glt_b0_shift.sdc))

views-d1: $(addprefix $(D1_BUILD)/views/,$(VIEW_NAMES) commit.txt) $(D1_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Hand-off folders
# ----------------------------------------------------------------------------

# A folder holds the database, DEF and GDS, the views, the interface, pin
# order and map-store format, the read-back summary and the manifest. Its
# files keep one name in every revision, and the folder's name gives the
# revision.
HANDOFF_DOCS := doc/interface.rst doc/pin_order.rst doc/map_store.rst

copy_file = @mkdir -p $(@D) && cp $< $@

# $(1) revision, $(2) build folder, $(3) expected dont_touch marks, $(4) pin
# order
define revision_handoff
$(1)_FOLDER := $(HANDOFF)/$(DESIGN)_$(1)
$(1)_FILES  := $$(addprefix $$($(1)_FOLDER)/,$(DESIGN).odb $(DESIGN).def $(DESIGN).gds $(VIEW_NAMES))

$$($(1)_FOLDER)/$(DESIGN).odb: $(2)/6_final.odb
	$$(copy_file)

$$($(1)_FOLDER)/$(DESIGN).def: $(2)/6_final.def
	$$(copy_file)

$$($(1)_FOLDER)/$(DESIGN).gds: $(2)/6_final.gds
	$$(copy_file)

$$($(1)_FOLDER)/%: $(2)/views/%
	$$(copy_file)

$$($(1)_FOLDER)/%.rst: doc/%.rst
	$$(copy_file)

$$($(1)_FOLDER)/pin_order.rst: $(4)
	$$(copy_file)

$(HANDOFF)/readback/$(DESIGN)_$(1).stamp: $$($(1)_FILES) FORCE
	$$(call stamp,$$(PNR_VERSION) $$(KLAYOUT_VERSION) marks $(3),$$(strip $$($(1)_FILES) flow/readback.tcl flow/readback.py flow/libraries.tcl $$(READBACK_DESIGN_$(1))))

$$($(1)_FOLDER)/readback.txt: $(HANDOFF)/readback/$(DESIGN)_$(1).stamp
	$$(call read_back,$$($(1)_FOLDER),$(HANDOFF)/readback/$(DESIGN)_$(1),$(1),$(3))
	cp $(HANDOFF)/readback/$(DESIGN)_$(1)/readback.txt $$@

$$($(1)_FOLDER)/manifest.txt: $$($(1)_FILES) $$(addprefix $$($(1)_FOLDER)/,$$(notdir $(HANDOFF_DOCS))) \
                              $$($(1)_FOLDER)/readback.txt $(2)/views/commit.txt FORCE
	$(PYTHON_EXE) flow/manifest.py --folder $$($(1)_FOLDER) --revision $(1) --source $(2) \
	  --views-commit $(2)/views/commit.txt --out $$@

handoff-$(1): $$($(1)_FOLDER)/manifest.txt
readback-$(1): $$($(1)_FOLDER)/readback.txt
endef

$(eval $(call revision_handoff,a0,$(BUILD),none,$(HANDOFF)/pin_order.rst))
$(eval $(call revision_handoff,b0,$(B0_BUILD),frozen,$(HANDOFF)/pin_order.rst))

# C0 is a new layout of the base netlist, and like A0 it leaves no
# dont_touch marks, its ECO stage of the core start included.
$(eval $(call revision_handoff,c0,$(C0_BUILD),none,$(HANDOFF)/pin_order.rst))

# The folders' pin order is made from the three final DEFs being handed off,
# and stops the hand-off when the pins of B0 or C0 differ from those of A0.
$(HANDOFF)/pin_order.rst: $(BUILD)/6_final.def $(B0_BUILD)/6_final.def $(C0_BUILD)/6_final.def flow/pin_order.py
	@mkdir -p $(@D)
	python3 flow/pin_order.py --a0 $(BUILD)/6_final.def --b0 $(B0_BUILD)/6_final.def --c0 $(C0_BUILD)/6_final.def \
	  --a0-run "$(PIN_ORDER_A0_RUN)" --b0-run "$(PIN_ORDER_B0_RUN)" --c0-run "$(PIN_ORDER_C0_RUN)" --out $@

# ----------------------------------------------------------------------------
# D0 and D1 folders
# ----------------------------------------------------------------------------

# The spare cells of D0 carry dont_touch marks, which D1's database must
# keep for the next ECO, so both are read back with every spare marked and
# nothing else.
ifneq ($(D0_BUILD),)
$(eval $(call revision_handoff,d0,$(D0_BUILD),spares,$(HANDOFF)/pin_order_d.rst))
$(eval $(call revision_handoff,d1,$(D1_BUILD),spares,$(HANDOFF)/pin_order_d.rst))

# The D folders' pin order compares all five final DEFs with A0's, as
# make pin-order does once D0 and D1 exist.
$(HANDOFF)/pin_order_d.rst: $(BUILD)/6_final.def $(B0_BUILD)/6_final.def $(C0_BUILD)/6_final.def \
                            $(D0_BUILD)/6_final.def $(D1_BUILD)/6_final.def flow/pin_order.py
	@mkdir -p $(@D)
	python3 flow/pin_order.py --a0 $(BUILD)/6_final.def --b0 $(B0_BUILD)/6_final.def --c0 $(C0_BUILD)/6_final.def \
	  --d0 $(D0_BUILD)/6_final.def --d1 $(D1_BUILD)/6_final.def \
	  --a0-run "$(PIN_ORDER_A0_RUN)" --b0-run "$(PIN_ORDER_B0_RUN)" --c0-run "$(PIN_ORDER_C0_RUN)" \
	  --d0-run "$(PIN_ORDER_D0_RUN)" --d1-run "$(PIN_ORDER_D1_RUN)" --out $@

# The D0 folder holds the spare map that spare-map-d0 writes, in every file
# form that it writes (spare_map.*), its stamp and log left out.
D0_SPARE_MAP = $(filter-out %.stamp %.log,$(wildcard $(D0_BUILD)/spare_map.*))

.PHONY: handoff-spare-map-d0

handoff-spare-map-d0: spare-map-d0
	@mkdir -p $(d0_FOLDER)
	@rm -f $(d0_FOLDER)/spare_map.*
	@test -n "$(D0_SPARE_MAP)" || { echo "FAIL hand-off: spare-map-d0 left no $(D0_BUILD)/spare_map.*"; exit 1; }
	cp $(D0_SPARE_MAP) $(d0_FOLDER)/

$(d0_FOLDER)/manifest.txt: handoff-spare-map-d0

# The D1 folder lists the masks that differ from D0's and the spares that the
# ECO took.
$(d1_FOLDER)/changed_masks.txt: $(D0_BUILD)/6_final.def $(D1_BUILD)/6_final.def $(D1_BUILD)/eco_spares.txt \
                                flow/changed_masks.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/changed_masks.py --before $(D0_BUILD)/6_final.def --after $(D1_BUILD)/6_final.def \
	  --spares $(D1_BUILD)/eco_spares.txt --out $@ > $(HANDOFF)/changed_masks_d1.log 2>&1 \
	  || { grep -v '^Warning' $(HANDOFF)/changed_masks_d1.log | tail -n 20; exit 1; }
	@grep '^changed_masks:' $(HANDOFF)/changed_masks_d1.log

$(d1_FOLDER)/manifest.txt: $(d1_FOLDER)/changed_masks.txt
else
views-d0 handoff-d0 handoff-d1 readback-d0 readback-d1:
	@echo "FAIL $@: D0_BUILD is not set, since flow/d0.mk is not included ahead of flow/handoff.mk"; exit 1
endif

# ----------------------------------------------------------------------------
# E0 folder
# ----------------------------------------------------------------------------

# E0 is signed off at the B0 rules with clk at 800 ps in the functional
# mode, whose constraints source the B0 ones. It carries D0's spares, with
# their dont_touch marks, and its spare map. Its clock periods are read back
# against its own design description. E0_BUILD comes from flow/e0.mk, which
# must be included ahead of this file.
ifneq ($(E0_BUILD),)
READBACK_DESIGN_e0 = $(E0_BUILD)/design.json

$(eval $(call revision_views,$(E0_BUILD),constraints/glt_e0_func.sdc,constraints/glt_b0_shift.sdc,constraints/glt_b0_func.sdc))

views-e0: $(addprefix $(E0_BUILD)/views/,$(VIEW_NAMES) commit.txt) $(E0_BUILD)/6_final.gds

$(eval $(call revision_handoff,e0,$(E0_BUILD),spares,$(HANDOFF)/pin_order_e.rst))

# The E0 folder's pin order compares every final DEF with A0's.
$(HANDOFF)/pin_order_e.rst: $(BUILD)/6_final.def $(B0_BUILD)/6_final.def $(C0_BUILD)/6_final.def \
                            $(D0_BUILD)/6_final.def $(D1_BUILD)/6_final.def $(E0_BUILD)/6_final.def flow/pin_order.py
	@mkdir -p $(@D)
	python3 flow/pin_order.py --a0 $(BUILD)/6_final.def --b0 $(B0_BUILD)/6_final.def --c0 $(C0_BUILD)/6_final.def \
	  --d0 $(D0_BUILD)/6_final.def --d1 $(D1_BUILD)/6_final.def --e0 $(E0_BUILD)/6_final.def \
	  --a0-run "$(PIN_ORDER_A0_RUN)" --b0-run "$(PIN_ORDER_B0_RUN)" --c0-run "$(PIN_ORDER_C0_RUN)" \
	  --d0-run "$(PIN_ORDER_D0_RUN)" --d1-run "$(PIN_ORDER_D1_RUN)" --e0-run "$(PIN_ORDER_E0_RUN)" --out $@

# The spare map of E0's final DEF, written and copied as D0's
E0_SPARE_MAP = $(filter-out %.stamp %.log,$(wildcard $(E0_BUILD)/spare_map.*))

.PHONY: spare-map-e0 handoff-spare-map-e0

spare-map-e0: $(E0_BUILD)/spare_map.tsv

$(E0_BUILD)/spare_map.tsv: $(E0_BUILD)/6_final.def flow/spare_map.py
	python3 flow/spare_map.py --def $< --out $@

handoff-spare-map-e0: spare-map-e0
	@mkdir -p $(e0_FOLDER)
	@rm -f $(e0_FOLDER)/spare_map.*
	@test -n "$(E0_SPARE_MAP)" || { echo "FAIL hand-off: spare-map-e0 left no $(E0_BUILD)/spare_map.*"; exit 1; }
	cp $(E0_SPARE_MAP) $(e0_FOLDER)/

$(e0_FOLDER)/manifest.txt: handoff-spare-map-e0
else
views-e0 handoff-e0 readback-e0:
	@echo "FAIL $@: E0_BUILD is not set, since flow/e0.mk is not included ahead of flow/handoff.mk"; exit 1
endif

# ----------------------------------------------------------------------------
# F0 folder
# ----------------------------------------------------------------------------

# F0 is signed off as D0 is, at the B0 rules with clk at 888.8 ps, and takes
# the B0 mode constraints. It carries D0's spares, with their dont_touch
# marks, and its spare map. Its clock periods are read back against its own
# design description. F0_BUILD comes from flow/f0.mk, which must be included
# ahead of this file.
ifneq ($(F0_BUILD),)
READBACK_DESIGN_f0 = $(F0_BUILD)/design.json

$(eval $(call revision_views,$(F0_BUILD),constraints/glt_b0_func.sdc,constraints/glt_b0_shift.sdc))

views-f0: $(addprefix $(F0_BUILD)/views/,$(VIEW_NAMES) commit.txt) $(F0_BUILD)/6_final.gds

$(eval $(call revision_handoff,f0,$(F0_BUILD),spares,$(HANDOFF)/pin_order_f.rst))

# The F0 folder's pin order compares every final DEF with A0's, F0's by
# order along the edge, since its outline is its own.
$(HANDOFF)/pin_order_f.rst: $(BUILD)/6_final.def $(B0_BUILD)/6_final.def $(C0_BUILD)/6_final.def \
                            $(D0_BUILD)/6_final.def $(D1_BUILD)/6_final.def $(E0_BUILD)/6_final.def \
                            $(F0_BUILD)/6_final.def flow/pin_order.py
	@mkdir -p $(@D)
	python3 flow/pin_order.py --a0 $(BUILD)/6_final.def --b0 $(B0_BUILD)/6_final.def --c0 $(C0_BUILD)/6_final.def \
	  --d0 $(D0_BUILD)/6_final.def --d1 $(D1_BUILD)/6_final.def --e0 $(E0_BUILD)/6_final.def \
	  --f0 $(F0_BUILD)/6_final.def \
	  --a0-run "$(PIN_ORDER_A0_RUN)" --b0-run "$(PIN_ORDER_B0_RUN)" --c0-run "$(PIN_ORDER_C0_RUN)" \
	  --d0-run "$(PIN_ORDER_D0_RUN)" --d1-run "$(PIN_ORDER_D1_RUN)" --e0-run "$(PIN_ORDER_E0_RUN)" \
	  --f0-run "$(PIN_ORDER_F0_RUN)" --out $@

# The spare map of F0's final DEF, written and copied as E0's
F0_SPARE_MAP = $(filter-out %.stamp %.log,$(wildcard $(F0_BUILD)/spare_map.*))

.PHONY: spare-map-f0 handoff-spare-map-f0

spare-map-f0: $(F0_BUILD)/spare_map.tsv

$(F0_BUILD)/spare_map.tsv: $(F0_BUILD)/6_final.def flow/spare_map.py
	python3 flow/spare_map.py --def $< --out $@

handoff-spare-map-f0: spare-map-f0
	@mkdir -p $(f0_FOLDER)
	@rm -f $(f0_FOLDER)/spare_map.*
	@test -n "$(F0_SPARE_MAP)" || { echo "FAIL hand-off: spare-map-f0 left no $(F0_BUILD)/spare_map.*"; exit 1; }
	cp $(F0_SPARE_MAP) $(f0_FOLDER)/

$(f0_FOLDER)/manifest.txt: handoff-spare-map-f0
else
views-f0 spare-map-f0 handoff-f0 readback-f0:
	@echo "FAIL $@: F0_BUILD is not set, since flow/f0.mk is not included ahead of flow/handoff.mk"; exit 1
endif

handoff: handoff-a0 handoff-b0 handoff-c0 handoff-d0 handoff-d1 handoff-e0 handoff-f0

readback: readback-a0 readback-b0 readback-c0 readback-d0 readback-d1 readback-e0 readback-f0

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Each view set is read in a fresh session with the kit's libraries, and
# every corner's Liberty in a session of its own. A session's exit status and
# time are kept beside its log, and the summary judges them all, so that one
# failing session does not hide the others.
READBACK_SESSIONS := layout:READBACK=layout \
                     liberty_slow:READBACK=liberty,CORNER=slow \
                     liberty_fast:READBACK=liberty,CORNER=fast \
                     netlist_slow_func:READBACK=netlist,CORNER=slow,MODE=func \
                     netlist_slow_shift:READBACK=netlist,CORNER=slow,MODE=shift \
                     netlist_fast_func:READBACK=netlist,CORNER=fast,MODE=func \
                     netlist_fast_shift:READBACK=netlist,CORNER=fast,MODE=shift \
                     database:READBACK=database

comma := ,

session_name = $(word 1,$(subst :, ,$(1)))
session_env  = $(subst $(comma), ,$(word 2,$(subst :, ,$(1))))

# $(1) hand-off folder, $(2) session folder, $(3) session entry, $(4) marks
read_session = start=$$(date +%s); \
	  $(call session_env,$(3)) MARKS=$(4) HANDOFF_DIR=$(1) READBACK_DIR=$(2) \
	    $(call run_layout,flow/readback.tcl) > $(2)/$(call session_name,$(3)).log 2>&1; \
	  status=$$?; echo "$$status $$(( $$(date +%s) - start ))" > $(2)/$(call session_name,$(3)).status

# $(1) hand-off folder, $(2) session folder, $(3) marks
define read_sessions
@rm -rf $(2) && mkdir -p $(2)
$(foreach entry,$(READBACK_SESSIONS),@$(call read_session,$(1),$(2),$(entry),$(3))
)
endef

# $(1) hand-off folder, $(2) session folder, $(3) revision. A revision whose
# clocks differ from A0's names its own design description in
# READBACK_DESIGN_<revision>.
summarize = $(PYTHON_EXE) flow/readback.py --folder $(1) --sessions $(2) --revision $(3) \
	  --expect $(foreach entry,$(READBACK_SESSIONS),$(call session_name,$(entry))) \
	  --design-json $(or $(READBACK_DESIGN_$(3)),design.json) --out $(2)/readback.txt

# $(1) hand-off folder, $(2) session folder, $(3) revision, $(4) marks
define read_back
$(call read_sessions,$(1),$(2),$(4))
$(call summarize,$(1),$(2),$(3))
endef

# The read-back must fail on an abstract that lacks a pin. The bad folder
# links every A0 file but the LEF, which is copied without rp_ack.
NEGATIVE := $(HANDOFF)/negative

readback-negative: $(a0_FOLDER)/readback.txt
	rm -rf $(NEGATIVE) && mkdir -p $(NEGATIVE)
	ln -s $(abspath $(filter-out %.lef,$(a0_FILES))) $(NEGATIVE)/
	awk '/^  PIN rp_ack$$/,/^  END rp_ack$$/ {next} {print}' $(a0_FOLDER)/$(DESIGN).lef > $(NEGATIVE)/$(DESIGN).lef
	$(call read_sessions,$(NEGATIVE),$(HANDOFF)/readback/negative,none)
	! $(call summarize,$(NEGATIVE),$(HANDOFF)/readback/negative,a0) > $(HANDOFF)/readback/negative/summary.log
	grep -E '^  fail' $(HANDOFF)/readback/negative/readback.txt
	grep -q -E '^  fail +layout +lef_pin_count ' $(HANDOFF)/readback/negative/readback.txt

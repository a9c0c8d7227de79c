# ----------------------------------------------------------------------------
# checks.mk
# Own checks of the targets that sign-off does not measure
# ----------------------------------------------------------------------------

include tools/checks_tools.mk

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

# REVISION picks the build folder that a single check reads: a0 reads BUILD,
# b0 reads B0_BUILD and c0 reads C0_BUILD. The Makefile sets B0_BUILD and
# C0_BUILD after it includes this file, so every variable that names them is
# expanded late.
REVISIONS := a0 b0 c0
REVISION  ?= a0

ifeq ($(filter $(REVISION),$(REVISIONS)),)
$(error REVISION is $(REVISION), not one of $(REVISIONS))
endif

is_b0          = $(filter b0,$(REVISION))
is_c0          = $(filter c0,$(REVISION))
revision_build = $(if $(is_b0),$(B0_BUILD),$(if $(is_c0),$(C0_BUILD),$(BUILD)))

A0_CHECKS_OUT ?= $(BUILD)/checks
B0_CHECKS_OUT ?= $(B0_BUILD)/checks
C0_CHECKS_OUT ?= $(C0_BUILD)/checks
CHECKS_OUT    ?= $(if $(is_b0),$(B0_CHECKS_OUT),$(if $(is_c0),$(C0_CHECKS_OUT),$(A0_CHECKS_OUT)))
CHECK_THREADS ?= 4

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Each check reads the latest result that the revision's folder holds: the
# final netlist and DEF once they exist, else the placed netlist and the
# latest saved stage. A routed stage must have its own SPEF, and earlier
# stages are timed on wires estimated from the placement.
SCAN_NETLIST      ?= $(firstword $(wildcard $(revision_build)/6_final.v) $(revision_build)/3_place.v)
LAYOUT_DESIGN     ?= $(firstword $(wildcard $(revision_build)/6_final.def) $(lastword $(sort $(wildcard $(revision_build)/[3-6]_*.odb))))
LAYOUT_SPEF       ?= $(if $(filter 5_% 6_%,$(notdir $(LAYOUT_DESIGN))),$(basename $(LAYOUT_DESIGN)).spef)
LATENCY_ASSERTION ?= a_read_to_output

# B0 has no floorplan or placement of its own, so its final DEF is judged
# alone. C0 has both, with its page buffers paired by parity and its own halo
# and strip settings, and its final DEF is judged as well once it exists.
FLOORPLAN_INPUT   = $(if $(is_b0),--final $(B0_BUILD)/6_final.def,--build $(revision_build))
FLOORPLAN_OPTIONS = $(if $(is_c0),--pairs parity --no-pin-strips --floorplan-script flow/floorplan_c0.tcl)
FLOORPLAN_FINAL   = $(if $(is_c0),$(wildcard $(C0_BUILD)/6_final.def))

# Each revision's clock sessions read that revision's mode constraints. C0 is
# laid out at the B0 rules and takes the B0 ones.
CLOCK_CORNERS     := slow typical fast
CLOCK_MODES       := func shift
CLOCK_CONSTRAINTS  = constraints/glt$(if $(or $(is_b0),$(is_c0)),_b0)

OWN_CHECKS := check-floorplan check-scan-shift check-reset check-latency check-clock-tree check-cell-mix

.PHONY: own-checks $(addprefix own-checks-,$(REVISIONS)) $(OWN_CHECKS)

# The layout sessions keep to the checks' thread budget.
check-clock-tree check-cell-mix: THREADS = $(CHECK_THREADS)

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

# own-checks runs every revision, own-checks-a0, -b0 and -c0 one each.
# Every check runs even after a failure, and one line per check and
# revision sums up.
own-checks $(addprefix own-checks-,$(REVISIONS)):
	@summary=""; \
	for revision in $(or $(filter $(patsubst own-checks-%,%,$@),$(REVISIONS)),$(REVISIONS)); do \
	  for check in $(OWN_CHECKS); do \
	    echo "==== $$check $$revision"; \
	    if $(MAKE) --no-print-directory $$check REVISION=$$revision; then result=PASS; else result=FAIL; fi; \
	    summary="$$summary$$(printf '%-17s %s %s' $$check $$revision $$result)\n"; \
	  done; \
	done; \
	echo "==== summary"; \
	printf "$$summary"; \
	passed=$$(printf "$$summary" | grep -c ' PASS$$'); \
	failed=$$(printf "$$summary" | grep -c ' FAIL$$'); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Floorplan and chain structure
# ----------------------------------------------------------------------------

# The script is run directly, not through floorplan-check, so that it reads
# the layout that exists and never starts a layout stage.
check-floorplan:
	@python3 checks/floorplan_check.py $(FLOORPLAN_INPUT) $(FLOORPLAN_OPTIONS); status=$$?; \
	$(if $(is_c0),$(if $(FLOORPLAN_FINAL),,echo "floorplan: final layout not judged because $(C0_BUILD) holds no 6_final.def";)) \
	for final in $(FLOORPLAN_FINAL); do \
	  echo "floorplan: final layout $$final"; \
	  python3 checks/floorplan_check.py --final $$final $(FLOORPLAN_OPTIONS) || status=1; \
	done; \
	test $$status -eq 0

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

check-scan-shift: SCAN_DIR = $(CHECKS_OUT)/scan_shift
check-scan-shift:
	@mkdir -p $(SCAN_DIR)
	@python3 checks/scan_chains.py prepare --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)
	@timeout 900 $(call simulate,$(SCAN_DIR)/files.f,scan_shift_tb) > $(SCAN_DIR)/simulation.log 2>&1; \
	  echo $$? > $(SCAN_DIR)/status
	@python3 checks/scan_chains.py judge --log $(SCAN_DIR)/simulation.log --status $(SCAN_DIR)/status

# ----------------------------------------------------------------------------
# Control outputs after reset, four-state RTL
# ----------------------------------------------------------------------------

# The reset and latency checks read the RTL, which B0 and C0 share with A0.
# They run once for each revision, into that revision's folder.
check-reset: RESET_DIR = $(CHECKS_OUT)/reset
check-reset:
	@mkdir -p $(RESET_DIR)
	@for file in $(RTL_FILES) $(wildcard tb/macros/*.sv) checks/reset_x_tb.sv; do \
	  echo $(CURDIR)/$$file; \
	done > $(RESET_DIR)/files.f
	@timeout 900 $(call simulate,$(RESET_DIR)/files.f,reset_x_tb) > $(RESET_DIR)/simulation.log 2>&1; \
	  echo $$? > $(RESET_DIR)/status
	@status=$$(cat $(RESET_DIR)/status); \
	grep -E '^RESET data|^(PASS|FAIL) reset_x' $(RESET_DIR)/simulation.log \
	  || echo "FAIL reset_x: the simulation ended without a result (exit $$status)"; \
	test $$status -eq 0 && grep -q '^PASS reset_x' $(RESET_DIR)/simulation.log

# ----------------------------------------------------------------------------
# Five-cycle latency in the workload run
# ----------------------------------------------------------------------------

check-latency: LATENCY_DIR = $(CHECKS_OUT)/latency
check-latency:
	@mkdir -p $(LATENCY_DIR)
	@python3 checks/latency_check.py prepare --out $(LATENCY_DIR) --assertion $(LATENCY_ASSERTION)
	@for variant in counted broken; do \
	  timeout 900 $(call simulate,$(LATENCY_DIR)/$$variant.f,glt_tb,+test=workload) \
	    > $(LATENCY_DIR)/$$variant.log 2>&1; \
	  echo $$? > $(LATENCY_DIR)/$$variant.status; \
	done
	@python3 checks/latency_check.py judge --assertion $(LATENCY_ASSERTION) \
	  --log $(LATENCY_DIR)/counted.log --status $(LATENCY_DIR)/counted.status \
	  --broken-log $(LATENCY_DIR)/broken.log --broken-status $(LATENCY_DIR)/broken.status

# ----------------------------------------------------------------------------
# Clock insertion delay and clock transition
# ----------------------------------------------------------------------------

# One session for each corner and mode
check-clock-tree: CLOCK_DIR = $(CHECKS_OUT)/clock_tree
check-clock-tree:
	@mkdir -p $(CLOCK_DIR)
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    log=$(CLOCK_DIR)/$${corner}_$$mode.log; \
	    CORNER=$$corner MODE=$$mode CHECK_DESIGN=$(LAYOUT_DESIGN) CHECK_SPEF=$(LAYOUT_SPEF) \
	    CHECK_SDC=$(CLOCK_CONSTRAINTS)_$$mode.sdc \
	      timeout 900 $(call run_layout,checks/clock_tree.tcl) > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^(PASS|FAIL) clock_tree|^clock_tree .*(insertion|parasitics|annotated)' $$log \
	      || echo "FAIL clock_tree $$corner $$mode: the session ended without a result (exit $$status)"; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS clock_tree' $$log; then failed=1; fi; \
	  done; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# SLVT and hold-buffer shares
# ----------------------------------------------------------------------------

# Hold buffers are counted in the logs of every stage up to the design's, in
# the revision's own folder for A0 and C0. B0 starts from the final A0
# database, so its count takes every A0 stage log and the ECO log. Its stamp
# must hold the hash of that A0 database, or the A0 logs are not the history
# of the B0 layout.
STAGE_LOGS = $(wildcard $(if $(is_b0),$(BUILD),$(revision_build))/[3-6]_*.log)

check-cell-mix: CELL_DIR = $(CHECKS_OUT)/cell_mix
check-cell-mix:
	@mkdir -p $(CELL_DIR)
	@stage=$(if $(is_b0),6,$$(basename "$(LAYOUT_DESIGN)" | cut -c1)); \
	logs=""; \
	for log in $(STAGE_LOGS); do \
	  if [ "$$(basename $$log | cut -c1)" -le "$${stage:-0}" ] 2>/dev/null; then logs="$$logs $$log"; fi; \
	done; \
	if [ -n "$(is_b0)" ]; then \
	  start=$$(sha256sum < $(BUILD)/6_final.odb | cut -d' ' -f1); \
	  if ! grep -qs "^$$start " $(B0_BUILD)/6_final.stamp; then \
	    echo "FAIL hold_buffers: $(B0_BUILD)/6_final.stamp does not hold the hash of $(BUILD)/6_final.odb"; \
	    exit 1; \
	  fi; \
	  if [ ! -f $(B0_BUILD)/6_final.log ]; then \
	    echo "FAIL hold_buffers: no ECO log $(B0_BUILD)/6_final.log"; \
	    exit 1; \
	  fi; \
	  logs="$$logs $(B0_BUILD)/6_final.log"; \
	fi; \
	echo "cell_mix: hold buffers logged in$$logs"; \
	LOGGED_HOLD_BUFFERS=$$($(call hold_buffers_logged,$$logs)) CHECK_DESIGN=$(LAYOUT_DESIGN) \
	  timeout 900 $(call run_layout,checks/cell_mix.tcl) > $(CELL_DIR)/cell_mix.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL)|^cell_mix:' $(CELL_DIR)/cell_mix.log \
	  || echo "FAIL cell_mix: the session ended without a result (exit $$status)"; \
	test $$status -eq 0 && ! grep -q '^FAIL' $(CELL_DIR)/cell_mix.log

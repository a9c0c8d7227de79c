# ----------------------------------------------------------------------------
# checks.mk
# Own checks of the targets that sign-off does not measure
# ----------------------------------------------------------------------------

include tools/checks_tools.mk

CHECKS_OUT    ?= $(BUILD)/checks
CHECK_THREADS ?= 4

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Each check reads the latest result that the build folder holds: the final
# netlist and DEF once they exist, else the placed netlist and the latest
# saved stage. Parasitics are the stage's own SPEF where it has one.
SCAN_NETLIST      ?= $(firstword $(wildcard $(BUILD)/6_final.v) $(BUILD)/3_place.v)
LAYOUT_DESIGN     ?= $(firstword $(wildcard $(BUILD)/6_final.def) $(lastword $(sort $(wildcard $(BUILD)/[3-6]_*.odb))))
LAYOUT_SPEF       ?= $(wildcard $(basename $(LAYOUT_DESIGN)).spef)
LATENCY_ASSERTION ?= a_read_to_output

CLOCK_CORNERS := slow typical fast
CLOCK_MODES   := func shift

OWN_CHECKS := check-floorplan check-scan-shift check-reset check-latency check-clock-tree check-cell-mix

.PHONY: own-checks $(OWN_CHECKS)

# The layout sessions keep to the checks' thread budget.
check-clock-tree check-cell-mix: THREADS = $(CHECK_THREADS)

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

# Every check runs even after a failure, and one line per check sums up.
own-checks:
	@summary=""; \
	for check in $(OWN_CHECKS); do \
	  echo "==== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then result=PASS; else result=FAIL; fi; \
	  summary="$$summary$$check $$result\n"; \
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
# the placement that exists and never starts a layout stage.
check-floorplan:
	@python3 checks/floorplan_check.py --build $(BUILD)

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
	      timeout 900 $(call run_layout,checks/clock_tree.tcl) > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^(PASS|FAIL) clock_tree|^clock_tree .*(insertion|parasitics)' $$log \
	      || echo "FAIL clock_tree $$corner $$mode: the session ended without a result (exit $$status)"; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS clock_tree' $$log; then failed=1; fi; \
	  done; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# SLVT and hold-buffer shares
# ----------------------------------------------------------------------------

# Hold buffers are counted in the logs of every stage up to the design's.
check-cell-mix: CELL_DIR = $(CHECKS_OUT)/cell_mix
check-cell-mix:
	@mkdir -p $(CELL_DIR)
	@stage=$$(basename "$(LAYOUT_DESIGN)" | cut -c1); \
	logs=""; \
	for log in $(wildcard $(BUILD)/[3-6]_*.log); do \
	  if [ "$$(basename $$log | cut -c1)" -le "$${stage:-0}" ] 2>/dev/null; then logs="$$logs $$log"; fi; \
	done; \
	LOGGED_HOLD_BUFFERS=$$($(call hold_buffers_logged,$$logs)) CHECK_DESIGN=$(LAYOUT_DESIGN) \
	  timeout 900 $(call run_layout,checks/cell_mix.tcl) > $(CELL_DIR)/cell_mix.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL)|^cell_mix:' $(CELL_DIR)/cell_mix.log \
	  || echo "FAIL cell_mix: the session ended without a result (exit $$status)"; \
	test $$status -eq 0 && ! grep -q '^FAIL' $(CELL_DIR)/cell_mix.log

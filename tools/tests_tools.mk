# ----------------------------------------------------------------------------
# tests_tools.mk
# Simulator runs of the unit testbenches in tests/
# ----------------------------------------------------------------------------

# The Makefile must include this file after flow/e0.mk, because the rules
# below name E0_BUILD and E0_SOURCES in their prerequisites.

.PHONY: test-e0-counters

# $(1) file list, $(2) top module, $(3) seed. Four-state, one thread.
simulate_seeded = $(SIM) sim -f $(1) --top $(2) --threads 1 --seed $(3)

# ----------------------------------------------------------------------------
# E0 counter reads across the low-half carry
# ----------------------------------------------------------------------------

E0_TESTS        = $(E0_BUILD)/tests
COUNTER_DIR     = $(E0_TESTS)/counter
COUNTER_SEED   ?= 1
COUNTER_FILES   = $(addprefix $(E0_SOURCES)/rtl/,glt_sync.sv glt_reset_sync.sv glt_cmd_cdc.sv glt_regport.sv) \
                  tests/glt_counter_tb.sv

# The module runs alone on E0's patched copies, so the copies come first
test-e0-counters: $(E0_BUILD)/design.json
	@mkdir -p $(COUNTER_DIR)
	@for file in $(COUNTER_FILES); do \
	  test -f $$file || { echo "FAIL glt_counter: no file $$file"; exit 1; }; \
	done
	@for file in $(abspath $(COUNTER_FILES)); do \
	  echo $$file; \
	done > $(COUNTER_DIR)/files.f
	@timeout 300 $(call simulate_seeded,$(COUNTER_DIR)/files.f,glt_counter_tb,$(COUNTER_SEED)) \
	  > $(COUNTER_DIR)/simulation.log 2>&1; echo $$? > $(COUNTER_DIR)/status
	@status=$$(cat $(COUNTER_DIR)/status); \
	grep -E '^ERROR' $(COUNTER_DIR)/simulation.log | head -n 8; \
	grep -E '^COUNTER|^(PASS|FAIL) glt_counter' $(COUNTER_DIR)/simulation.log; \
	if test $$status -ne 0 || ! grep -q '^PASS glt_counter' $(COUNTER_DIR)/simulation.log; then \
	  echo "FAIL glt_counter: simulator exit $$status, log $(COUNTER_DIR)/simulation.log"; exit 1; \
	fi

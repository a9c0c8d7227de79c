# ----------------------------------------------------------------------------
# survivor_tests.mk
# Simulator runs that kill F0's surviving mutants
# ----------------------------------------------------------------------------

# The Makefile includes this file after flow/f0.mk and tools/tests_tools.mk,
# because the rules below name F0_BUILD and F0_SOURCES.

.PHONY: test-f0-survivors

SURVIVOR_DIR      = $(F0_BUILD)/tests/survivors
SURVIVOR_PATCHES  = $(sort $(wildcard tests/mutants/*.patch))
SURVIVOR_SEED    ?= 1
SURVIVOR_TIMEOUT ?= 300

# $(1) file list, $(2) top module, $(3) options and plusargs. Four-state, one
# thread for the run and one for the build.
survivor_simulate = $(SIM) sim -f $(1) --top $(2) --threads 1 --build-threads 1 --seed $(SURVIVOR_SEED) $(3)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run is a testbench and its options. The reset runs start once from
# all-X and once from a random state of every register below glt. The
# contract runs wrap the locked testbench, whose runs read tests/cases from
# the repository root.
SURVIVOR_RUNS := reset reset_random workload stalls maps reset_core

survivor_top.reset         := glt_reset_shift_tb
survivor_top.reset_random  := glt_reset_shift_tb
survivor_top.workload      := glt_contract_tb
survivor_top.stalls        := glt_contract_tb
survivor_top.maps          := glt_contract_tb
survivor_top.reset_core    := glt_contract_tb

survivor_args.reset        :=
survivor_args.reset_random := --two-state=random:$(SURVIVOR_SEED) --two-state-module glt
survivor_args.workload     := +test=workload
survivor_args.stalls       := +test=stalls +seed=1
survivor_args.maps         := +test=maps
survivor_args.reset_core   := +test=reset_core

# $(1) run. One line per copy: exit status and milliseconds.
define survivor_run
for copy in $$(cat $(SURVIVOR_DIR)/copies); do \
  start=$$(date +%s%N); \
  timeout $(SURVIVOR_TIMEOUT) $(call survivor_simulate,$(SURVIVOR_DIR)/$$copy/$(survivor_top.$(1)).f,$(survivor_top.$(1)),$(survivor_args.$(1)) +period_ns=$$(cat $(SURVIVOR_DIR)/period_ns)) \
    > $(SURVIVOR_DIR)/$$copy/$(1).log 2>&1; \
  echo "$$? $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(SURVIVOR_DIR)/$$copy/$(1).status; \
done;
endef

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------

# Every run goes on F0's own copies and on one patched copy for each mutant.
# F0 must pass every check, and each mutant must fail at least one.
test-f0-survivors: $(F0_BUILD)/design.json
	@rm -rf $(SURVIVOR_DIR)
	@python3 tests/survivors.py prepare --design $(F0_BUILD)/design.json --sources $(F0_SOURCES) \
	  --patches $(SURVIVOR_PATCHES) --out $(SURVIVOR_DIR)
	@$(foreach run,$(SURVIVOR_RUNS),$(call survivor_run,$(run)))
	@python3 tests/survivors.py judge --out $(SURVIVOR_DIR) \
	  --runs $(foreach run,$(SURVIVOR_RUNS),$(run):$(survivor_top.$(run)))

tests: test-f0-survivors

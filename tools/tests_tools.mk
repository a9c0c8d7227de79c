# ----------------------------------------------------------------------------
# tests_tools.mk
# Simulator runs of the unit testbenches in tests/
# ----------------------------------------------------------------------------

# The Makefile must include this file after flow/e0.mk and flow/f0.mk,
# because the rules below name E0_BUILD, E0_SOURCES and F0_BUILD in their
# prerequisites.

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

# ----------------------------------------------------------------------------
# F0 against E0 in lockstep
# ----------------------------------------------------------------------------

# Both revisions' RTL, each module renamed with a prefix, run side by side
# in tests/glt_lockstep.sv, which stands in for the top that the testbench
# instantiates. Every case of F0's bench list runs, with more stall seeds,
# and so do the random streams of tests/glt_lockstep_tb.sv. A copy of F0
# with tests/glt_f0_late_load.patch must then fail the comparison. Runs go
# side by side, at most LOCKSTEP_JOBS at once, from the repository root so
# that the testbench finds tests/cases.
.PHONY: test-f0-lockstep

LOCKSTEP_DIR          = $(F0_BUILD)/tests/lockstep
LOCKSTEP_STALL_SEEDS ?= $(shell seq 3 24)
LOCKSTEP_SEEDS       ?= $(shell seq 1 12)
LOCKSTEP_JOBS        ?= 4
LOCKSTEP_TIMEOUT     ?= 300
LOCKSTEP_SHARED      := ICGx2_ASAP7_75t_L fakeram7_64x256 fakeram7_128x64
LOCKSTEP_MACROS      := $(addprefix tb/macros/,$(addsuffix .sv,$(LOCKSTEP_SHARED)))
LOCKSTEP_PATCH       := tests/glt_f0_late_load.patch
LOCKSTEP_OWN         := tests/lockstep_sources.py tests/glt_lockstep.sv tests/glt_lockstep_tb.sv $(LOCKSTEP_PATCH)

# $(1) prefix, $(2) output folder, $(3) RTL files
lockstep_rename = python3 tests/lockstep_sources.py --prefix $(1) --out $(2) --top $(DESIGN) \
  $(addprefix --keep ,$(LOCKSTEP_SHARED)) $(3)

# $(1) list file, $(2) folder of F0's renamed copies, $(3) last files
lockstep_list = for file in $(2)/*.sv $(abspath $(LOCKSTEP_DIR))/e0/*.sv $(abspath $(LOCKSTEP_MACROS) tests/glt_lockstep.sv) $(3); do \
  echo $$file; done > $(1)

# One run a line of the list $(1): name, file list, top, seed, plusargs.
# Each run leaves its log and a status file with the exit code and the
# milliseconds it took.
lockstep_runs = xargs -P $(LOCKSTEP_JOBS) -L 1 sh -c ' \
  name=$$1; list=$$2; top=$$3; seed=$$4; shift 4; start=$$(date +%s%N); \
  timeout $(LOCKSTEP_TIMEOUT) $(SIM) sim -f $$list --top $$top --threads 1 --build-threads 1 --seed $$seed "$$@" \
    > $(LOCKSTEP_DIR)/runs/$$name.log 2>&1; \
  echo $$? $$(( ($$(date +%s%N) - start) / 1000000 )) > $(LOCKSTEP_DIR)/runs/$$name.status' lockstep < $(1)

# $(1) list of runs. Each result line starts with PASS or FAIL, and the
# late-load copy's with "lockstep:" when it is caught.
define lockstep_judge
failed=0; \
while read -r name list top seed plusargs; do \
  log=$(LOCKSTEP_DIR)/runs/$$name.log; \
  status=; milliseconds=; \
  test -f $(LOCKSTEP_DIR)/runs/$$name.status && read -r status milliseconds < $(LOCKSTEP_DIR)/runs/$$name.status; \
  compared=$$(grep -E '^(PASS|FAIL) glt_lockstep:' $$log 2>/dev/null | tail -n 1); \
  case $$name in \
    late_*) \
      if [ -z "$$status" ] || [ "$$status" = 124 ] || [ -z "$$compared" ]; then \
        verdict="FAIL lockstep: the late-load copy gave no result in $$name (exit $${status:-none})"; failed=1; \
      elif [ "$$status" != 0 ] && echo "$$compared" | grep -q '^FAIL'; then \
        verdict="lockstep: the late-load copy is caught by $$name, $${compared#FAIL glt_lockstep: }"; \
      else \
        verdict="FAIL lockstep: the late-load copy passes $$name"; failed=1; \
      fi ;; \
    *) \
      case $$top in \
        glt_tb) own=$$(grep -xE 'BENCH (PASS|FAIL).*' $$log 2>/dev/null | tail -n 1); want='BENCH PASS' ;; \
        *)      own=$$(grep -E '^(PASS|FAIL) glt_lockstep_tb:' $$log 2>/dev/null | tail -n 1); want='PASS glt_lockstep_tb:' ;; \
      esac; \
      if [ "$$status" = 0 ] && echo "$$compared" | grep -q '^PASS' && echo "$$own" | grep -q "^$$want"; then \
        verdict="PASS $$name: $${compared#PASS glt_lockstep: }"; \
      else \
        verdict="FAIL $$name: exit $${status:-none}$$( [ "$$status" = 124 ] && echo ', time-out'), $${compared:-no lockstep result}, $${own:-no own result}"; \
        failed=1; \
      fi ;; \
  esac; \
  echo "$$verdict ($${milliseconds:-?} ms)"; \
  case $$verdict in FAIL*) grep -E 'lockstep: |glt_lockstep_tb: |^MISS ' $$log 2>/dev/null | head -n 4 | cut -c 1-200 ;; esac; \
done < $(1); \
test $$failed -eq 0
endef

LOCKSTEP_BENCH  = $(abspath $(addprefix $(F0_SOURCES)/,$(D1_BENCH_FILES)))
LOCKSTEP_RANDOM = $(abspath $(F0_SOURCES)/tb/glt_tb_pkg.sv tests/glt_lockstep_tb.sv)

test-f0-lockstep: $(F0_BUILD)/design.json $(E0_BUILD)/design.json
	@for file in $(LOCKSTEP_OWN) $(LOCKSTEP_MACROS) $(F0_RTL_FILES) $(E0_RTL_FILES) \
	    $(addprefix $(F0_SOURCES)/,$(D1_BENCH_FILES)); do \
	  test -f $$file || { echo "FAIL lockstep: no file $$file"; exit 1; }; \
	done
	@rm -rf $(LOCKSTEP_DIR) && mkdir -p $(LOCKSTEP_DIR)/runs $(LOCKSTEP_DIR)/late/src && date +%s > $(LOCKSTEP_DIR)/started

# Renamed copies, and the late-load copy of F0
	@$(call lockstep_rename,f0_,$(LOCKSTEP_DIR)/f0,$(F0_RTL_FILES))
	@$(call lockstep_rename,e0_,$(LOCKSTEP_DIR)/e0,$(E0_RTL_FILES))
	@cd $(F0_SOURCES) && cp --parents $(RTL_FILES) $(abspath $(LOCKSTEP_DIR))/late/src/
	@patch -s -p1 -d $(LOCKSTEP_DIR)/late/src < $(LOCKSTEP_PATCH) \
	  || { echo "FAIL lockstep: $(LOCKSTEP_PATCH) does not apply to F0's sources"; exit 1; }
	@$(call lockstep_rename,f0_,$(LOCKSTEP_DIR)/late/f0,$(addprefix $(LOCKSTEP_DIR)/late/src/,$(RTL_FILES)))

# File lists
	@$(call lockstep_list,$(LOCKSTEP_DIR)/bench.f,$(abspath $(LOCKSTEP_DIR))/f0,$(LOCKSTEP_BENCH))
	@$(call lockstep_list,$(LOCKSTEP_DIR)/random.f,$(abspath $(LOCKSTEP_DIR))/f0,$(LOCKSTEP_RANDOM))
	@$(call lockstep_list,$(LOCKSTEP_DIR)/late_bench.f,$(abspath $(LOCKSTEP_DIR))/late/f0,$(LOCKSTEP_BENCH))
	@$(call lockstep_list,$(LOCKSTEP_DIR)/late_random.f,$(abspath $(LOCKSTEP_DIR))/late/f0,$(LOCKSTEP_RANDOM))

# Every case of the bench list, then the extra seeds and the late-load copy
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(F0_BUILD)/design.json > $(LOCKSTEP_DIR)/cases.txt && test -s $(LOCKSTEP_DIR)/cases.txt \
	  || { echo "FAIL lockstep: no bench cases in $(F0_BUILD)/design.json"; exit 1; }
	@python3 -c 'import json, sys; print([clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"][0])' \
	  $(F0_BUILD)/design.json > $(LOCKSTEP_DIR)/period.txt \
	  || { echo "FAIL lockstep: no clk period in $(F0_BUILD)/design.json"; exit 1; }
	@period=$$(cat $(LOCKSTEP_DIR)/period.txt); \
	while read -r case; do \
	  name=bench_$$(echo "$$case" | sed -e 's/+[a-z_]*=//g' -e 's/ /_/g'); \
	  seed=$$(echo "$$case" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  echo "$$name $(LOCKSTEP_DIR)/bench.f glt_tb $${seed:-1} $$case +period_ns=$$period"; \
	done < $(LOCKSTEP_DIR)/cases.txt > $(LOCKSTEP_DIR)/runs.txt; \
	for seed in $(LOCKSTEP_STALL_SEEDS); do \
	  echo "stalls_$$seed $(LOCKSTEP_DIR)/bench.f glt_tb $$seed +test=stalls +seed=$$seed +period_ns=$$period"; \
	done >> $(LOCKSTEP_DIR)/runs.txt; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  echo "random_$$seed $(LOCKSTEP_DIR)/random.f glt_lockstep_tb $$seed +seed=$$seed +period_ns=$$period"; \
	done >> $(LOCKSTEP_DIR)/runs.txt; \
	echo "late_stalls_1 $(LOCKSTEP_DIR)/late_bench.f glt_tb 1 +test=stalls +seed=1 +period_ns=$$period" >> $(LOCKSTEP_DIR)/runs.txt; \
	echo "late_random_1 $(LOCKSTEP_DIR)/late_random.f glt_lockstep_tb 1 +seed=1 +period_ns=$$period" >> $(LOCKSTEP_DIR)/runs.txt

# Runs and verdicts
	@echo "lockstep: $$(wc -l < $(LOCKSTEP_DIR)/runs.txt) runs, $(LOCKSTEP_JOBS) at a time, in $(LOCKSTEP_DIR)"
	@$(call lockstep_runs,$(LOCKSTEP_DIR)/runs.txt)
	@seconds=$$(( $$(date +%s) - $$(cat $(LOCKSTEP_DIR)/started) )); \
	for run in bench_stalls_1 random_1; do \
	  sed -n "s/^LOCKSTEP ring /$$run: ring of /p" $(LOCKSTEP_DIR)/runs/$$run.log 2>/dev/null; \
	done; \
	if $(call lockstep_judge,$(LOCKSTEP_DIR)/runs.txt); then \
	  echo "PASS test-f0-lockstep: $$(wc -l < $(LOCKSTEP_DIR)/runs.txt) runs in $$seconds s"; \
	else \
	  echo "FAIL test-f0-lockstep: logs in $(LOCKSTEP_DIR)/runs ($$seconds s)"; exit 1; \
	fi

# make tests runs the lockstep comparison ahead of the Python tests
tests: test-f0-lockstep

# ----------------------------------------------------------------------------
# Register reads that meet a core reset
# ----------------------------------------------------------------------------

# tests/glt_reset_read_tb.sv runs once on each source set: A0's RTL, which
# B0, C0 and D0 share, the patched copies of D1, E0 and F0, each at the clk
# period of its design description, and a copy of A0 with
# eco/glt_base_rtl.patch. That copy must fail with bad answers,
# and the target fails if it passes. Runs go side by side, at most
# RESET_READ_JOBS at once.
.PHONY: test-reset-read

RESET_READ_DIR        = $(BUILD)/tests/reset_read
RESET_READ_JOBS      ?= 4
RESET_READ_TIMEOUT   ?= 120
RESET_READ_SEED      ?= 1
RESET_READ_PATCH     := eco/glt_base_rtl.patch
RESET_READ_BENCH     := tests/glt_reset_read_tb.sv
RESET_READ_MODULES   := rtl/glt_sync.sv rtl/glt_reset_sync.sv rtl/glt_cmd_cdc.sv rtl/glt_regport.sv
RESET_READ_REVISIONS := a0 d1 e0 f0

reset_read_sources.a0       = .
reset_read_sources.d1       = $(D1_SOURCES)
reset_read_sources.e0       = $(E0_SOURCES)
reset_read_sources.f0       = $(F0_SOURCES)
reset_read_sources.unmended = $(RESET_READ_DIR)/unmended/src

reset_read_design.a0        = design.json
reset_read_design.d1        = $(D1_BUILD)/design.json
reset_read_design.e0        = $(E0_BUILD)/design.json
reset_read_design.f0        = $(F0_BUILD)/design.json
reset_read_design.unmended  = design.json

# $(1) run name. Writes the run's file list and its line of runs.txt: name,
# file list and clk period in ps.
define reset_read_prepare
mkdir -p $(RESET_READ_DIR)/$(1) && \
for file in $(abspath $(addprefix $(reset_read_sources.$(1))/,$(RESET_READ_MODULES)) $(RESET_READ_BENCH)); do \
  echo $$file; \
done > $(RESET_READ_DIR)/$(1)/files.f && \
period=$$(python3 -c 'import json, sys; print(round([clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"][0] * 1000, 3))' \
  $(reset_read_design.$(1))) && \
echo "$(1) $(abspath $(RESET_READ_DIR))/$(1)/files.f $$period" >> $(RESET_READ_DIR)/runs.txt
endef

# One run a line of runs.txt, each leaving its log and a status file with
# the exit code and the milliseconds it took
reset_read_runs = xargs -P $(RESET_READ_JOBS) -L 1 sh -c ' \
  name=$$1; list=$$2; period=$$3; start=$$(date +%s%N); \
  timeout $(RESET_READ_TIMEOUT) $(SIM) sim -f $$list --top glt_reset_read_tb --threads 1 --build-threads 1 \
    --seed $(RESET_READ_SEED) +clk_period_ps=$$period > $(RESET_READ_DIR)/$$name/simulation.log 2>&1; \
  echo $$? $$(( ($$(date +%s%N) - start) / 1000000 )) > $(RESET_READ_DIR)/$$name/status' reset_read < $(RESET_READ_DIR)/runs.txt

# A revision passes with exit code 0 and the pass line. The unmended copy
# is caught only with a nonzero exit code, the fail line and at least one
# register with failed reads.
define reset_read_judge
failed=0; \
while read -r name list period; do \
  log=$(RESET_READ_DIR)/$$name/simulation.log; \
  status=; milliseconds=; \
  test -f $(RESET_READ_DIR)/$$name/status && read -r status milliseconds < $(RESET_READ_DIR)/$$name/status; \
  verdict=$$(grep -E '^(PASS|FAIL) glt_reset_read' $$log 2>/dev/null | tail -n 1); \
  grep -E '^RESET_READ ([A-Z_]+ |the core reset)' $$log 2>/dev/null | sed "s/^RESET_READ /$$name: /"; \
  if [ $$name = unmended ]; then \
    if [ -n "$$status" ] && [ "$$status" != 0 ] && [ "$$status" != 124 ] && echo "$$verdict" | grep -q '^FAIL' \
        && grep -qE '^RESET_READ [A-Z_]+ .* [1-9][0-9]* failed$$' $$log; then \
      echo "reset read: the unmended copy is caught, $${verdict#FAIL glt_reset_read: } ($${milliseconds:-?} ms)"; \
    else \
      echo "FAIL reset read: the unmended copy is not caught (exit $${status:-none}, $${verdict:-no result})"; failed=1; \
    fi; \
  elif [ "$$status" = 0 ] && echo "$$verdict" | grep -q '^PASS'; then \
    echo "PASS $$name: $${verdict#PASS glt_reset_read: } ($${milliseconds:-?} ms)"; \
  else \
    echo "FAIL $$name: exit $${status:-none}$$( [ "$$status" = 124 ] && echo ', time-out'), $${verdict:-no result}"; \
    grep -E '^MISS |^ERROR' $$log 2>/dev/null | head -n 6 | cut -c 1-200; \
    failed=1; \
  fi; \
done < $(RESET_READ_DIR)/runs.txt; \
test $$failed -eq 0
endef

test-reset-read: $(D1_BUILD)/design.json $(E0_BUILD)/design.json $(F0_BUILD)/design.json
	@for file in $(RESET_READ_BENCH) $(RESET_READ_PATCH) \
	    $(foreach run,$(RESET_READ_REVISIONS),$(addprefix $(reset_read_sources.$(run))/,$(RESET_READ_MODULES)) $(reset_read_design.$(run))); do \
	  test -f $$file || { echo "FAIL reset read: no file $$file"; exit 1; }; \
	done
	@rm -rf $(RESET_READ_DIR) && mkdir -p $(RESET_READ_DIR)/unmended/src && date +%s > $(RESET_READ_DIR)/started

# The unmended copy of A0
	@cp --parents $(RESET_READ_MODULES) $(RESET_READ_DIR)/unmended/src/
	@patch -s -p1 -d $(RESET_READ_DIR)/unmended/src < $(RESET_READ_PATCH) \
	  || { echo "FAIL reset read: $(RESET_READ_PATCH) does not apply to A0's sources"; exit 1; }

# Runs and verdicts
	@$(foreach run,$(RESET_READ_REVISIONS) unmended,$(call reset_read_prepare,$(run)) && ) true
	@echo "reset read: $$(wc -l < $(RESET_READ_DIR)/runs.txt) runs, $(RESET_READ_JOBS) at a time, in $(RESET_READ_DIR)"
	@$(reset_read_runs)
	@seconds=$$(( $$(date +%s) - $$(cat $(RESET_READ_DIR)/started) )); \
	if $(reset_read_judge); then \
	  echo "PASS test-reset-read: $$(wc -l < $(RESET_READ_DIR)/runs.txt) runs in $$seconds s"; \
	else \
	  echo "FAIL test-reset-read: logs in $(RESET_READ_DIR) ($$seconds s)"; exit 1; \
	fi

# make tests runs the reset reads as well
tests: test-reset-read

# ----------------------------------------------------------------------------
# checks.mk
# Own checks of the targets that sign-off does not measure
# ----------------------------------------------------------------------------

include tools/checks_tools.mk

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

# REVISION picks the build folder that a single check reads: a0 reads BUILD,
# b0 B0_BUILD, c0 C0_BUILD, d0 D0_BUILD, d1 D1_BUILD, e0 E0_BUILD and f0
# F0_BUILD. The Makefile and its includes set the revision folders after
# this file is included, so every variable that names them is expanded late.
REVISIONS := a0 b0 c0 d0 d1 e0 f0
REVISION  ?= a0

ifeq ($(filter $(REVISION),$(REVISIONS)),)
$(error REVISION is $(REVISION), not one of $(REVISIONS))
endif

is_b0 = $(filter b0,$(REVISION))
is_c0 = $(filter c0,$(REVISION))
is_d1 = $(filter d1,$(REVISION))
is_e0 = $(filter e0,$(REVISION))
is_f0 = $(filter f0,$(REVISION))

# B0 and D1 are ECOs on the final database of the revision that they start
# from, A0 and D0. The stamp of each ECO holds the hash of that database,
# and its logs report what the ECO inserted. D1's ECO script and the session
# that reads its routed DEF back log apart, and its list of changed nets
# holds the nets that it made, tapped or cut.
is_eco    = $(or $(is_b0),$(is_d1))
eco_start = $(if $(is_b0),$(BUILD),$(D0_BUILD))
eco_stamp = $(if $(is_b0),$(B0_BUILD)/6_final.stamp,$(D1_ECO_STAMP))
eco_logs  = $(if $(is_b0),$(B0_BUILD)/6_final.log,$(D1_ECO_LOGS))

D1_ECO_STAMP ?= $(D1_BUILD)/6_eco.stamp
D1_ECO_LOGS  ?= $(D1_BUILD)/6_eco.log $(D1_BUILD)/6_final.log
D1_ECO_NETS  ?= $(D1_BUILD)/6_eco_changed.txt

build_variable_a0 := BUILD
build_variable_b0 := B0_BUILD
build_variable_c0 := C0_BUILD
build_variable_d0 := D0_BUILD
build_variable_d1 := D1_BUILD
build_variable_e0 := E0_BUILD
build_variable_f0 := F0_BUILD
revision_build     = $($(build_variable_$(REVISION)))

A0_CHECKS_OUT ?= $(BUILD)/checks
B0_CHECKS_OUT ?= $(B0_BUILD)/checks
C0_CHECKS_OUT ?= $(C0_BUILD)/checks
D0_CHECKS_OUT ?= $(D0_BUILD)/checks
D1_CHECKS_OUT ?= $(D1_BUILD)/checks
E0_CHECKS_OUT ?= $(E0_BUILD)/checks
F0_CHECKS_OUT ?= $(F0_BUILD)/checks
CHECKS_OUT    ?= $(checks_out_$(REVISION))
CHECK_THREADS ?= 4

checks_out_a0 = $(A0_CHECKS_OUT)
checks_out_b0 = $(B0_CHECKS_OUT)
checks_out_c0 = $(C0_CHECKS_OUT)
checks_out_d0 = $(D0_CHECKS_OUT)
checks_out_d1 = $(D1_CHECKS_OUT)
checks_out_e0 = $(E0_CHECKS_OUT)
checks_out_f0 = $(F0_CHECKS_OUT)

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

# B0 and D1 have no floorplan or placement of their own, so their final DEF
# is judged alone. C0 has both, with its page buffers paired by parity and
# its own halo and strip settings, and its final DEF is judged as well once it
# exists. D0 is laid out in C0's floorplan with its spare cells added, and D1
# keeps D0's macros, so both take C0's options. E0 draws D0's floorplan
# around its own netlist and is judged as D0. F0 has an outline, macro
# places and pin pitches of its own, and its channels carry keep-outs in
# place of pin strips, so it is held to its own plan.
FLOORPLAN_INPUT   = $(if $(is_eco),--final $(revision_build)/6_final.def,--build $(revision_build))
FLOORPLAN_C0      := --pairs parity --no-pin-strips --floorplan-script flow/floorplan_c0.tcl
FLOORPLAN_F0      := --pairs parity --floorplan-script flow/floorplan_f0.tcl --plan f0
FLOORPLAN_OPTIONS = $(if $(filter c0 d0 d1 e0,$(REVISION)),$(FLOORPLAN_C0),$(if $(is_f0),$(FLOORPLAN_F0)))
FLOORPLAN_FINAL   = $(if $(filter c0 d0 e0 f0,$(REVISION)),$(wildcard $(revision_build)/6_final.def))

# Each revision's clock sessions read that revision's mode constraints. C0,
# D0, D1 and F0 are laid out at the B0 rules and take the B0 ones. E0's prefix
# is kept for recipes that still join it with a mode: its functional file
# is then found, and the shift file that does not exist fails the session in
# place of A0's being read.
CLOCK_CORNERS     := slow typical fast
CLOCK_MODES       := func shift
CLOCK_CONSTRAINTS  = constraints/glt$(if $(filter b0 c0 d0 d1 f0,$(REVISION)),_b0)$(if $(is_e0),_e0)

# E0 runs clk at 800 ps in the functional mode and shifts at the B0 rules,
# so its mode files share no prefix and are named one by one.
CLOCK_SDC_e0_func  := constraints/glt_e0_func.sdc
CLOCK_SDC_e0_shift := constraints/glt_b0_shift.sdc

# Constraints of mode $(1), a name or a shell variable ($$mode). For E0 a
# shell variable is looked up when the recipe runs, and an unknown mode gives
# no file, which the session fails on.
clock_sdc = $(if $(is_e0),$(or $(CLOCK_SDC_e0_$(1)),$$(case $(1) in (func) echo $(CLOCK_SDC_e0_func);; (shift) echo $(CLOCK_SDC_e0_shift);; esac)),$(CLOCK_CONSTRAINTS)_$(1).sdc)

# D1 carries the change of the patched RTL and bench, and the reset and
# latency checks of D1 read those copies. E0 reads its own copies, with
# D1's patches and its own applied, and its design description, whose core
# clock period the simulations of E0 run at. F0 reads its own copies, with
# F0's patch applied after E0's, and its own description, which sets clk to
# 888.8 ps.
is_e0_rtl          = $(or $(is_e0),$(is_f0))
CHECK_RTL_FILES    = $(if $(is_d1),$(D1_RTL_FILES),$(if $(is_e0),$(E0_RTL_FILES),$(if $(is_f0),$(F0_RTL_FILES),$(RTL_FILES))))
CHECK_DESIGN_JSON  = $(if $(is_e0),$(E0_BUILD)/design.json,$(if $(is_f0),$(F0_BUILD)/design.json))
check_clock_period = $(shell python3 -c 'import json, sys; print(*[clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"])' $(CHECK_DESIGN_JSON) 2>/dev/null)
CHECK_PERIOD       = $(if $(CHECK_DESIGN_JSON),+period_ns=$(check_clock_period))

# A description that gives no single clk period stops the check.
define check_period_given
@test "$(words $(check_clock_period))" = 1 || { echo "FAIL $(1): no single clk period in $(CHECK_DESIGN_JSON)"; exit 1; }
endef

OWN_CHECKS := check-floorplan check-scan-shift check-reset check-latency check-clock-tree check-cell-mix

# Checks of one revision alone. E0 and F0 carry D0's spares.
REVISION_CHECKS_d0 := check-spares
REVISION_CHECKS_d1 := check-eco-nets
REVISION_CHECKS_e0 := check-spares
REVISION_CHECKS_f0 := check-spares
REVISION_CHECKS    := $(sort $(REVISION_CHECKS_d0) $(REVISION_CHECKS_d1) $(REVISION_CHECKS_e0) $(REVISION_CHECKS_f0))

.PHONY: own-checks $(addprefix own-checks-,$(REVISIONS)) $(OWN_CHECKS) $(REVISION_CHECKS) revision-folder

# The layout sessions keep to the checks' thread budget.
check-clock-tree check-cell-mix $(REVISION_CHECKS): THREADS = $(CHECK_THREADS)

# A revision whose folder variable is empty would have its checks read and
# write at the root, so every check stops first.
$(OWN_CHECKS) $(REVISION_CHECKS): revision-folder

revision-folder:
	@test -n "$(revision_build)" \
	  || { echo "FAIL $(REVISION): $(build_variable_$(REVISION)) is not set, so the revision has no build folder"; exit 1; }

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

# own-checks runs every revision, own-checks-a0 to -f0 one each. Every
# check runs even after a failure, and one line per check and revision sums
# up. Each entry of the loop is a check and its revision.
own_check_runs = $(foreach revision,$(1),$(addsuffix :$(revision),$(OWN_CHECKS) $(REVISION_CHECKS_$(revision))))

own-checks $(addprefix own-checks-,$(REVISIONS)):
	@summary=""; \
	for run in $(call own_check_runs,$(or $(filter $(patsubst own-checks-%,%,$@),$(REVISIONS)),$(REVISIONS))); do \
	  check=$${run%:*}; revision=$${run#*:}; \
	  echo "==== $$check $$revision"; \
	  if $(MAKE) --no-print-directory $$check REVISION=$$revision; then result=PASS; else result=FAIL; fi; \
	  summary="$$summary$$(printf '%-17s %s %s' $$check $$revision $$result)\n"; \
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
	$(if $(filter c0 d0 e0 f0,$(REVISION)),$(if $(FLOORPLAN_FINAL),,echo "floorplan: final layout not judged because $(revision_build) holds no 6_final.def";)) \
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

# The reset and latency checks read the RTL, which B0, C0 and D0 share with
# A0. They run once for each revision, into that revision's folder. D1 reads
# its patched copies, which make d1-sources writes, E0 those of make
# e0-sources and F0 those of make f0-sources.
check-reset: RESET_DIR = $(CHECKS_OUT)/reset
check-reset:
	@mkdir -p $(RESET_DIR)
	$(if $(CHECK_DESIGN_JSON),$(call check_period_given,reset_x))
	@for file in $(CHECK_RTL_FILES); do \
	  test -f $$file || { echo "FAIL reset_x: no RTL file $$file"; exit 1; }; \
	done
	@for file in $(abspath $(CHECK_RTL_FILES) $(wildcard tb/macros/*.sv) checks/reset_x_tb.sv); do \
	  echo $$file; \
	done > $(RESET_DIR)/files.f
	@timeout 900 $(call simulate,$(RESET_DIR)/files.f,reset_x_tb,$(CHECK_PERIOD)) > $(RESET_DIR)/simulation.log 2>&1; \
	  echo $$? > $(RESET_DIR)/status
	@status=$$(cat $(RESET_DIR)/status); \
	grep -E '^RESET data|^(PASS|FAIL) reset_x' $(RESET_DIR)/simulation.log \
	  || echo "FAIL reset_x: the simulation ended without a result (exit $$status)"; \
	test $$status -eq 0 && grep -q '^PASS reset_x' $(RESET_DIR)/simulation.log

# ----------------------------------------------------------------------------
# Five-cycle latency in the workload run
# ----------------------------------------------------------------------------

# latency_check.py reads design.json and the files that it names from its
# working folder. For D1 it runs in a folder that mirrors the repository,
# with links to the patched RTL and bench copies in place of the frozen
# files, and the SRAM models and description of the repository. The
# descriptions of E0 and F0 name their own copies from the repository root,
# where they are read, and the workload runs at the revision's clk period.
LATENCY_SOURCES = $(LATENCY_DIR)/sources

define mirror_d1_sources
@rm -rf $(LATENCY_SOURCES) && mkdir -p $(LATENCY_SOURCES)/tb
@for file in $(RTL_FILES) $(D1_BENCH_FILES); do \
	  test -f $(D1_SOURCES)/$$file || { echo "FAIL latency: no patched copy $(D1_SOURCES)/$$file"; exit 1; }; \
	  mkdir -p $(LATENCY_SOURCES)/$$(dirname $$file) && ln -s $(abspath $(D1_SOURCES))/$$file $(LATENCY_SOURCES)/$$file || exit 1; \
	done
@ln -s $(CURDIR)/tb/macros $(LATENCY_SOURCES)/tb/macros
@ln -s $(CURDIR)/design.json $(LATENCY_SOURCES)/design.json
@cd $(LATENCY_SOURCES) && python3 $(CURDIR)/checks/latency_check.py prepare --out $(abspath $(LATENCY_DIR)) \
	  --assertion $(LATENCY_ASSERTION)
endef

define prepare_e0_latency
$(call check_period_given,latency)
@for file in $(CHECK_RTL_FILES); do \
	  test -f $$file || { echo "FAIL latency: no patched copy $$file"; exit 1; }; \
	done
@python3 checks/latency_check.py prepare --design $(CHECK_DESIGN_JSON) --out $(LATENCY_DIR) --assertion $(LATENCY_ASSERTION)
endef

check-latency: LATENCY_DIR = $(CHECKS_OUT)/latency
check-latency:
	@mkdir -p $(LATENCY_DIR)
	$(if $(is_d1),$(mirror_d1_sources),$(if $(is_e0_rtl),$(prepare_e0_latency),@python3 checks/latency_check.py prepare --out $(LATENCY_DIR) --assertion $(LATENCY_ASSERTION)))
	@for variant in counted broken; do \
	  timeout 900 $(call simulate,$(LATENCY_DIR)/$$variant.f,glt_tb,+test=workload$(if $(CHECK_PERIOD), $(CHECK_PERIOD))) \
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
	    CHECK_SDC=$(call clock_sdc,$$mode) \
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
# the revision's own folder for A0, C0 and D0. B0 starts from the final A0
# database and D1 from the final D0 one, so their count takes every stage
# log of the start and the ECO's logs. The ECO's stamp must hold the hash of
# the start's database, or those logs are not the history of the ECO's
# layout.
STAGE_LOGS = $(wildcard $(if $(is_eco),$(eco_start),$(revision_build))/[3-6]_*.log)

check-cell-mix: CELL_DIR = $(CHECKS_OUT)/cell_mix
check-cell-mix:
	@mkdir -p $(CELL_DIR)
	@stage=$(if $(is_eco),6,$$(basename "$(LAYOUT_DESIGN)" | cut -c1)); \
	logs=""; \
	for log in $(STAGE_LOGS); do \
	  if [ "$$(basename $$log | cut -c1)" -le "$${stage:-0}" ] 2>/dev/null; then logs="$$logs $$log"; fi; \
	done; \
	if [ -n "$(is_eco)" ]; then \
	  start=$$(sha256sum < $(eco_start)/6_final.odb | cut -d' ' -f1); \
	  if ! grep -qs "^$$start " $(eco_stamp); then \
	    echo "FAIL hold_buffers: $(eco_stamp) does not hold the hash of $(eco_start)/6_final.odb"; \
	    exit 1; \
	  fi; \
	  for log in $(eco_logs); do \
	    if [ ! -f $$log ]; then \
	      echo "FAIL hold_buffers: no ECO log $$log"; \
	      exit 1; \
	    fi; \
	    logs="$$logs $$log"; \
	  done; \
	fi; \
	echo "cell_mix: hold buffers logged in$$logs"; \
	LOGGED_HOLD_BUFFERS=$$($(call hold_buffers_logged,$$logs)) CHECK_DESIGN=$(LAYOUT_DESIGN) \
	  timeout 900 $(call run_layout,checks/cell_mix.tcl) > $(CELL_DIR)/cell_mix.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL)|^cell_mix:' $(CELL_DIR)/cell_mix.log \
	  || echo "FAIL cell_mix: the session ended without a result (exit $$status)"; \
	test $$status -eq 0 && ! grep -q '^FAIL' $(CELL_DIR)/cell_mix.log

# ----------------------------------------------------------------------------
# Spare cells of D0, E0 and F0
# ----------------------------------------------------------------------------

# checks/spare_reach.tcl judges the spare islands, their reach, the spare
# flip-flops' clock and chains and the register port's slew, on the layout
# that the clock tree check reads, at SS with the revision's functional
# constraints. It must exit 0 with a PASS line and no FAIL line, and a
# missing script fails the check. E0 holds its own list of register-port
# nets, since the nets that D1's ECO tapped are not in its netlist, and the
# check sources that list as E0's settings do. F0 has E0's netlist function
# and sources the same list.
SPARE_SCRIPTS_e0 := flow/spares_e0.tcl
SPARE_SCRIPTS_f0 := flow/spares_e0.tcl

check-spares: SPARE_DIR = $(CHECKS_OUT)/spares
check-spares:
	@mkdir -p $(SPARE_DIR)
	@test -f checks/spare_reach.tcl || { echo "FAIL spares: no script checks/spare_reach.tcl"; exit 1; }
	@$(if $(SPARE_SCRIPTS_$(REVISION)),SPARE_SCRIPTS="$(SPARE_SCRIPTS_$(REVISION))" )CORNER=slow MODE=func CHECK_DESIGN=$(LAYOUT_DESIGN) CHECK_SPEF=$(LAYOUT_SPEF) CHECK_SDC=$(call clock_sdc,func) \
	  timeout 900 $(call run_layout,checks/spare_reach.tcl) > $(SPARE_DIR)/spare_reach.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL)|^spare_reach:' $(SPARE_DIR)/spare_reach.log \
	  || echo "FAIL spares: the session ended without a result (exit $$status)"; \
	test $$status -eq 0 && grep -q '^PASS' $(SPARE_DIR)/spare_reach.log && ! grep -q '^FAIL' $(SPARE_DIR)/spare_reach.log

# ----------------------------------------------------------------------------
# Nets of the D1 ECO
# ----------------------------------------------------------------------------

# Slew and setup slack of every net that the ECO made, tapped or cut, on the
# final layout with its routed parasitics, at SS with the B0 functional
# constraints. ECO_NETS names the list, one net a line.
ECO_NETS ?= $(if $(is_d1),$(D1_ECO_NETS),$(revision_build)/eco_nets.txt)

check-eco-nets: ECO_DIR = $(CHECKS_OUT)/eco_nets
check-eco-nets:
	@mkdir -p $(ECO_DIR)
	@CHECK_DESIGN=$(LAYOUT_DESIGN) CHECK_SPEF=$(LAYOUT_SPEF) CHECK_SDC=constraints/glt_b0_func.sdc \
	  ECO_NETS=$(ECO_NETS) ECO_REPORT=$(ECO_DIR)/eco_nets.tsv \
	  timeout 900 $(call run_layout,checks/eco_nets.tcl) > $(ECO_DIR)/eco_nets.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) eco_net|^eco_nets:' $(ECO_DIR)/eco_nets.log \
	  || echo "FAIL eco_nets: the session ended without a result (exit $$status)"; \
	test $$status -eq 0 && grep -q '^PASS eco_nets:' $(ECO_DIR)/eco_nets.log && ! grep -q '^FAIL' $(ECO_DIR)/eco_nets.log

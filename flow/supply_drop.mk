# ----------------------------------------------------------------------------
# supply_drop.mk
# Static drop of the released A0 to E0 at the specification's supply budget
# ----------------------------------------------------------------------------

# Sign-off's power and drop checks on copies of the six configurations whose
# limits add 3 mW to each page buffer beside the 1 mW of each map store
# (flow/supply_drop.py). The runs read the final DEFs that are in place and
# build nothing: no target here depends on a layout, and the copies are not
# written when a DEF is missing. A drop over the limit fails a run, which is
# a record here and not a gate, so the runs go on and the table reads each
# report; the table fails on a missing report or rail. The ir check takes
# its activity from the same workload run as the power check, so these two
# checks are all that is run.

SUPPLY_DROP_DIR  := build/supply_drop
SUPPLY_DROP_OUT  := build/signoff/supply_drop
SUPPLY_DROP_REVS := a0 b0 c0 d0 d1 e0

SUPPLY_DROP_CONFIG_a0 := glt
SUPPLY_DROP_CONFIG_b0 := glt_b0
SUPPLY_DROP_CONFIG_c0 := glt_c0
SUPPLY_DROP_CONFIG_d0 := glt_d0
SUPPLY_DROP_CONFIG_d1 := glt_d1
SUPPLY_DROP_CONFIG_e0 := glt_e0

SUPPLY_DROP_SOURCES := flow/supply_drop.py signoff/glt_d_shared.toml \
	$(foreach rev,$(SUPPLY_DROP_REVS),signoff/$(SUPPLY_DROP_CONFIG_$(rev)).toml signoff/$(SUPPLY_DROP_CONFIG_$(rev)).limits.toml)

.PHONY: supply-drop supply-drop-configs supply-drop-table $(addprefix supply-drop-,$(SUPPLY_DROP_REVS))

# $(1) revision. The layout is looked for first, so that a missing DEF stops
# the target with a message of its own.
define supply_drop_run
python3 flow/supply_drop.py check --dir $(SUPPLY_DROP_DIR) $(1)
signoff run $(SUPPLY_DROP_DIR)/$(SUPPLY_DROP_CONFIG_$(1)).toml --only power,ir --out $(SUPPLY_DROP_OUT)_$(1) \
	  || echo "supply-drop: sign-off of $(1) ended with status $$?; the table judges its report"

endef

# The copies are written again only when the generator or a configuration or
# limits file changes, and each is read by sign-off's own validation.
$(SUPPLY_DROP_DIR)/copies.stamp: $(SUPPLY_DROP_SOURCES)
	python3 flow/supply_drop.py write --dir $(SUPPLY_DROP_DIR)
	$(foreach rev,$(SUPPLY_DROP_REVS),signoff validate $(SUPPLY_DROP_DIR)/$(SUPPLY_DROP_CONFIG_$(rev)).toml > /dev/null &&) true
	@touch $@

supply-drop-configs: $(SUPPLY_DROP_DIR)/copies.stamp

# The six, one after another, then the table
supply-drop: supply-drop-configs
	$(foreach rev,$(SUPPLY_DROP_REVS),$(call supply_drop_run,$(rev)))
	python3 flow/supply_drop.py table --prefix $(SUPPLY_DROP_OUT)

# One revision, for example make supply-drop-e0
$(addprefix supply-drop-,$(SUPPLY_DROP_REVS)): supply-drop-%: supply-drop-configs
	$(call supply_drop_run,$*)

supply-drop-table:
	python3 flow/supply_drop.py table --prefix $(SUPPLY_DROP_OUT)

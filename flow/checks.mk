# Own checks of the final design: utilisation and clock tree

FLOW_HOME ?= /opt/orfs/flow
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_LOG_DIR ?= build/checks

# Bounds
UTILISATION_LIMIT := 60
CLOCK_INSERTION_LIMIT := 300
CLOCK_SKEW_LIMIT := 47
CLOCK_PAIR_SKEW_LIMIT := 150
CLOCK_MEAN_LIMIT := 39
CLOCK_EARLY_SINKS ?=
CLOCK_EARLY_LIMIT ?=

# Checked files, the final design by default
# The routed database is the one that the views are written from, after the ECO stage where the flow has one.
FINAL_RESULTS := $(or $(ECO_RESULTS),$(ORFS_RESULTS))
FINAL_DONE := $(if $(ECO_RESULTS),$(FLOW_BUILD)/eco.done,$(FLOW_BUILD)/6_report.done)
UTILISATION_DEF ?= $(FINAL_DEF)
CLOCK_ODB ?= $(FINAL_RESULTS)/6_final.odb
CLOCK_SPEF_SLOW ?= $(VIEW_DIR)/xcor_slow.spef
CLOCK_SPEF_FAST ?= $(VIEW_DIR)/xcor_fast.spef
CLOCK_SDC ?= constraints/xcor_func.sdc
CASE_DIR ?= $(FLOW_BUILD)/tests

# Remake only the default files, and nothing with CHECK_ONLY=1
# A fault run works in a copy of the project at another path, where every stage's digest differs,
# so there the checks read the files as they stand instead of rebuilding the layout.
only_default = $(if $(CHECK_ONLY),,$(if $(filter $(1),$(2)),$(3)))
UTILISATION_NEEDS := $(call only_default,$(FINAL_DEF),$(UTILISATION_DEF),$(FINAL_DEF))
CLOCK_NEEDS := $(call only_default,$(FINAL_RESULTS)/6_final.odb,$(CLOCK_ODB),$(FINAL_DONE)) \
	$(call only_default,$(VIEW_DIR)/xcor_slow.spef,$(CLOCK_SPEF_SLOW),$(VIEW_DIR)/xcor_slow.lib) \
	$(call only_default,$(VIEW_DIR)/xcor_fast.spef,$(CLOCK_SPEF_FAST),$(VIEW_DIR)/xcor_fast.lib)

.PHONY: check-utilisation check-clocks layout-case

# Utilisation of the core
check-utilisation: $(UTILISATION_NEEDS)
	@mkdir -p $(CHECK_LOG_DIR)
	@set -o pipefail; CHECK_DEF=$(UTILISATION_DEF) UTILISATION_LIMIT=$(UTILISATION_LIMIT) PLATFORM_DIR=$(CHECK_PLATFORM) \
		$(CHECK_LAYOUT) scripts/check_utilisation.tcl 2>&1 | tee $(CHECK_LOG_DIR)/utilisation.log \
		| grep --line-buffered -E "^(utilisation:|Error|\[ERROR)"

# Insertion delay, skew and the mean arrival of both clocks, at the slow and the fast corner
# Both corners run, each in a session of its own, before the target fails.
check-clocks: $(CLOCK_NEEDS)
	@mkdir -p $(CHECK_LOG_DIR)
	@status=0; \
	for run in slow:$(CLOCK_SPEF_SLOW) fast:$(CLOCK_SPEF_FAST); do \
		corner=$${run%%:*}; \
		set -o pipefail; \
		CHECK_CORNER=$$corner CHECK_ODB=$(CLOCK_ODB) CHECK_SPEF=$${run#*:} CHECK_SDC=$(CLOCK_SDC) \
		CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
		CLOCK_PAIR_SKEW_LIMIT=$(CLOCK_PAIR_SKEW_LIMIT) CLOCK_MEAN_LIMIT=$(CLOCK_MEAN_LIMIT) PLATFORM_DIR=$(CHECK_PLATFORM) \
		CLOCK_EARLY_SINKS='$(CLOCK_EARLY_SINKS)' CLOCK_EARLY_LIMIT=$(CLOCK_EARLY_LIMIT) \
		$(LAYOUT) scripts/check_clocks.tcl 2>&1 | tee $(CHECK_LOG_DIR)/clocks_$$corner.log \
			| grep --line-buffered -E "^(clocks:|Error|\[ERROR)" || status=1; \
	done; \
	echo "clocks: logs in $(CHECK_LOG_DIR)"; \
	exit $$status

# Damaged copy of the routed database for a bad case of the clock check
# The layout tool alone reads its own database, so the case runs here rather than in the open tool.
# With CASE_REPLACE=1 the copy then takes the place of the checked database, as in a fault run.
CASE_OUT = $(CASE_DIR)/$(basename $(notdir $(CASE))).odb

layout-case:
	@test -f "$(CASE)" || { echo "layout-case: give CASE=tests/cases/NAME.tcl"; exit 1; }
	@mkdir -p $(CASE_DIR)
	@set -o pipefail; CASE_ODB=$(CLOCK_ODB) CASE_OUT=$(CASE_OUT) \
		$(LAYOUT) $(CASE) 2>&1 | grep --line-buffered -E "^(bad case:|Error|\[ERROR)"
	$(if $(CASE_REPLACE),cp $(CASE_OUT) $(CLOCK_ODB))

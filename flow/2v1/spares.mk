# Spare cell check and table of releases 2.1 and 3.0

SPARE_CHECK = python3 scripts/check_spares.py --platform $(CHECK_PLATFORM)
SPARE_CASES := unfixed moved output untied crosstied missing chain clock

# Targets PREFIX-check-spares, PREFIX-check-spares-placed, PREFIX-spare-cases and PREFIX-spare-views of one release
# $(1) is the target prefix, $(2) the build folder, $(3) the committed views and $(4) the variable that names the
# checked DEF (SPARE_DEF for release 2.1), whose default is the release's final DEF.
# The layout files are made by the release's targets, which rebuild the layout, so nothing is made with CHECK_ONLY=1.
# The stitch stage behind either DEF writes the chain report.
# The final spares must equal those of the placed design, so that no later stage has moved, resized or removed one.
# Each bad case damages a copy of the checked DEF, and the check must fail on it with the line that the case names.
define spare_targets
$(4) ?= $(2)/xcor_final.def
$(1)_SPARE_CHAINS ?= $(2)/scan_chains.txt
$(1)_SPARE_TABLE ?= $(2)/views/xcor_spares.csv
$(1)_SPARE_PLACED_TABLE := $(2)/checks/xcor_spares_placed.csv
$(1)_SPARE_CASE_DIR := $(2)/checks/spare_cases

.PHONY: $(1)-check-spares $(1)-check-spares-placed $(1)-spare-cases $(1)-spare-views

$(1)-check-spares: $$(call only_default,$(2)/xcor_final.def,$$($(4)),$(1)-final-def $(1)-check-spares-placed)
	@mkdir -p $(2)/checks
	@set -o pipefail; $$(SPARE_CHECK) --against $$($(1)_SPARE_PLACED_TABLE) $$($(4)) $$($(1)_SPARE_CHAINS) $$($(1)_SPARE_TABLE) \
		| tee $(2)/checks/spares.log

$(1)-check-spares-placed: $$(call g2_needs,$(1)-early-def)
	@mkdir -p $(2)/checks
	@set -o pipefail; $$(SPARE_CHECK) $(2)/xcor_placed.def $$($(1)_SPARE_CHAINS) $$($(1)_SPARE_PLACED_TABLE) \
		| tee $(2)/checks/spares_placed.log

$(1)-spare-cases: $$(call only_default,$(2)/xcor_final.def,$$($(4)),$(1)-final-def)
	@mkdir -p $$($(1)_SPARE_CASE_DIR)
	@status=0; \
	for mode in $$(SPARE_CASES); do \
		python3 tests/cases/bad_spares.py $$$$mode $$($(4)) --out $$($(1)_SPARE_CASE_DIR)/bad.def --chains $$($(1)_SPARE_CHAINS) \
			--chains-out $$($(1)_SPARE_CASE_DIR)/bad_chains.txt > $$($(1)_SPARE_CASE_DIR)/$$$$mode.case.log 2>&1 \
			|| { echo "spare cases: $$$$mode: the case could not be made"; tail -3 $$($(1)_SPARE_CASE_DIR)/$$$$mode.case.log; status=1; continue; }; \
		chains=$$($(1)_SPARE_CHAINS); \
		if [ $$$$mode = chain ]; then chains=$$($(1)_SPARE_CASE_DIR)/bad_chains.txt; fi; \
		says=$$$$(python3 tests/cases/bad_spares.py $$$$mode --says); \
		if $$(SPARE_CHECK) $$($(1)_SPARE_CASE_DIR)/bad.def $$$$chains $$($(1)_SPARE_CASE_DIR)/bad.csv > $$($(1)_SPARE_CASE_DIR)/$$$$mode.log 2>&1; then \
			echo "spare cases: $$$$mode: the check passed"; status=1; \
		elif grep -q "^$$$$says" $$($(1)_SPARE_CASE_DIR)/$$$$mode.log; then \
			echo "spare cases: $$$$mode: $$$$(grep -m1 "^$$$$says" $$($(1)_SPARE_CASE_DIR)/$$$$mode.log)"; \
		else \
			echo "spare cases: $$$$mode: failed without '$$$$says'"; grep "FAIL" $$($(1)_SPARE_CASE_DIR)/$$$$mode.log; status=1; \
		fi; \
	done; \
	rm -f $$($(1)_SPARE_CASE_DIR)/bad.def $$($(1)_SPARE_CASE_DIR)/bad_chains.txt; \
	exit $$$$status

$(1)-spare-views: $(1)-handoff-views $(1)-check-spares
	cp $$($(1)_SPARE_TABLE) $(3)/
endef

$(eval $(call spare_targets,r21,$(R21_BUILD),views/2.1,SPARE_DEF))
$(eval $(call spare_targets,r30,$(R30_BUILD),views/3.0,R30_SPARE_DEF))

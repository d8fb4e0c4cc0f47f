# Release 2.1: spare cell check and table

R21_CHECKS := $(R21_BUILD)/checks
R21_FINAL_DEF := $(R21_BUILD)/xcor_final.def
R21_PLACED_DEF := $(R21_BUILD)/xcor_placed.def
R21_CHAINS := $(R21_BUILD)/scan_chains.txt

SPARE_DEF ?= $(R21_FINAL_DEF)
SPARE_CHAINS ?= $(R21_CHAINS)
SPARE_TABLE ?= $(R21_BUILD)/views/xcor_spares.csv
SPARE_CHECK = python3 scripts/check_spares.py --platform $(CHECK_PLATFORM)

# The layout files are made by the release 2.1 targets, which rebuild the layout, so nothing is made with CHECK_ONLY=1.
# The stitch stage behind either DEF writes the chain report.
.PHONY: r21-check-spares r21-check-spares-placed r21-spare-cases

# The final spares must equal those of the placed design, so that no later stage has moved, resized or removed one.
SPARE_PLACED_TABLE := $(R21_CHECKS)/xcor_spares_placed.csv

r21-check-spares: $(call only_default,$(R21_FINAL_DEF),$(SPARE_DEF),r21-final-def r21-check-spares-placed)
	@mkdir -p $(R21_CHECKS)
	@set -o pipefail; $(SPARE_CHECK) --against $(SPARE_PLACED_TABLE) $(SPARE_DEF) $(SPARE_CHAINS) $(SPARE_TABLE) \
		| tee $(R21_CHECKS)/spares.log

r21-check-spares-placed: $(call g2_needs,r21-early-def)
	@mkdir -p $(R21_CHECKS)
	@set -o pipefail; $(SPARE_CHECK) $(R21_PLACED_DEF) $(R21_CHAINS) $(SPARE_PLACED_TABLE) \
		| tee $(R21_CHECKS)/spares_placed.log

# Bad cases: each damages a copy of $(SPARE_DEF), and the check must fail on it with the line that the case names
SPARE_CASES := unfixed moved output untied crosstied missing chain clock
SPARE_CASE_DIR := $(R21_CHECKS)/spare_cases

r21-spare-cases: $(call only_default,$(R21_FINAL_DEF),$(SPARE_DEF),r21-final-def)
	@mkdir -p $(SPARE_CASE_DIR)
	@status=0; \
	for mode in $(SPARE_CASES); do \
		python3 tests/cases/bad_spares.py $$mode $(SPARE_DEF) --out $(SPARE_CASE_DIR)/bad.def --chains $(SPARE_CHAINS) \
			--chains-out $(SPARE_CASE_DIR)/bad_chains.txt > $(SPARE_CASE_DIR)/$$mode.case.log 2>&1 \
			|| { echo "spare cases: $$mode: the case could not be made"; tail -3 $(SPARE_CASE_DIR)/$$mode.case.log; status=1; continue; }; \
		chains=$(SPARE_CHAINS); \
		if [ $$mode = chain ]; then chains=$(SPARE_CASE_DIR)/bad_chains.txt; fi; \
		says=$$(python3 tests/cases/bad_spares.py $$mode --says); \
		if $(SPARE_CHECK) $(SPARE_CASE_DIR)/bad.def $$chains $(SPARE_CASE_DIR)/bad.csv > $(SPARE_CASE_DIR)/$$mode.log 2>&1; then \
			echo "spare cases: $$mode: the check passed"; status=1; \
		elif grep -q "^$$says" $(SPARE_CASE_DIR)/$$mode.log; then \
			echo "spare cases: $$mode: $$(grep -m1 "^$$says" $(SPARE_CASE_DIR)/$$mode.log)"; \
		else \
			echo "spare cases: $$mode: failed without '$$says'"; grep "FAIL" $(SPARE_CASE_DIR)/$$mode.log; status=1; \
		fi; \
	done; \
	rm -f $(SPARE_CASE_DIR)/bad.def $(SPARE_CASE_DIR)/bad_chains.txt; \
	exit $$status

# Committed views of release 2.1, the spare table among them
.PHONY: r21-spare-views
r21-spare-views: r21-handoff-views r21-check-spares
	cp $(SPARE_TABLE) views/2.1/

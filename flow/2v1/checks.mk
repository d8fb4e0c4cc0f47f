# Release 2.1: the flow's own timing of the BIST status pins

# Time the pins one corner and mode a session, with each port budget counted from its reference register on the
# data path's side, as sign-off counts it, and fail on a negative slack
STATUS_RUNS ?= func:slow func:fast mbist:slow mbist:fast
R21_STATUS_DIR := $(R21_BUILD)/checks/status

# A bad case replaces every mode's constraints
STATUS_CASE_SDC ?=

.PHONY: r21-status-timing
r21-status-timing: $(call g2_needs,r21-final r21-views)
	@mkdir -p $(R21_STATUS_DIR)
	@status=0; \
	for run in $(STATUS_RUNS); do \
		mode=$${run%%:*}; corner=$${run#*:}; \
		STATUS_CORNER=$$corner STATUS_DIR=$(R21_STATUS_DIR)/$$mode STATUS_ODB=$(R21_BUILD)/orfs/results/asap7/xcor/eco/6_final.odb \
		STATUS_SPEF=$(R21_BUILD)/views/xcor_$$corner.spef STATUS_SDC=$(or $(STATUS_CASE_SDC),constraints/xcor_1g2_$$mode.sdc) \
		PLATFORM_DIR=$(CHECK_PLATFORM) $(LAYOUT) flow/2v1/final_timing.tcl > $(R21_STATUS_DIR)/$${mode}_$$corner.log 2>&1 \
			|| { echo "status: $$mode $$corner: FAIL, the timing run stopped"; tail -3 $(R21_STATUS_DIR)/$${mode}_$$corner.log; status=1; continue; }; \
		grep "data side" $(R21_STATUS_DIR)/$${mode}_$$corner.log | sed "s/^status: /status: $$mode /"; \
		if grep "data side" $(R21_STATUS_DIR)/$${mode}_$$corner.log | grep -q -E "(setup|hold) +-"; then \
			echo "status: $$mode $$corner: FAIL, negative slack"; status=1; fi; \
	done; \
	exit $$status

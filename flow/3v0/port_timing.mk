# Release 3.0: port timing as sign-off reads it

# Time each port group one corner and mode a session, first as the constraints state the budgets and then with
# every reference register on the data path's side, and fail on a negative restated slack.
# PORT_BUILD and PORT_DIR point it at another release's final design, for example PORT_BUILD=build/2v1.
PORT_RUNS ?= func:slow func:fast mbist:slow mbist:fast shift:slow shift:fast
PORT_BUILD ?= $(R30_BUILD)
PORT_ODB ?= $(PORT_BUILD)/orfs/results/asap7/xcor/eco/6_final.odb
PORT_VIEWS ?= $(PORT_BUILD)/views
PORT_DIR ?= $(PORT_BUILD)/checks/ports
PORT_NEEDS ?= r30-final r30-views

# Constraints of each mode, and a bad case that replaces every mode's
PORT_MODE_SDCS ?= func:constraints/xcor_1g2_func.sdc mbist:constraints/xcor_1g2_mbist.sdc shift:constraints/xcor_1g2_shift.sdc
PORT_CASE_SDC ?=

.PHONY: r30-port-timing
r30-port-timing: $(call g2_needs,$(PORT_NEEDS))
	@mkdir -p $(PORT_DIR)
	@status=0; \
	for run in $(PORT_RUNS); do \
		mode=$${run%%:*}; corner=$${run#*:}; log=$(PORT_DIR)/$${mode}_$$corner.log; \
		sdc=$$(for entry in $(PORT_MODE_SDCS); do [ $${entry%%:*} = $$mode ] && echo $${entry#*:}; done); \
		echo "ports: timing $$mode at $$corner"; \
		PORT_MODE=$$mode PORT_CORNER=$$corner PORT_DIR=$(PORT_DIR) PORT_ODB=$(PORT_ODB) \
		PORT_SPEF=$(PORT_VIEWS)/xcor_$$corner.spef PORT_SDC=$(or $(PORT_CASE_SDC),$$sdc) \
		PLATFORM_DIR=$(CHECK_PLATFORM) $(LAYOUT) flow/3v0/port_timing.tcl > $$log 2>&1; result=$$?; \
		grep -h -E "^ports: .*(stated|budgets from|FAIL|met)" $$log; \
		if [ $$result -ne 0 ]; then \
			echo "ports: $$mode $$corner: FAIL"; grep -h -E "^(Error|\[ERROR)" $$log | head -3; status=1; \
		fi; \
	done; \
	exit $$status

# Collar select timing at speed in every release

# The memory test's select switches at speed at the start and the end of a test. Releases 1.0 to 3.1 hold it by case
# analysis in both at-speed modes, so their sign-off never timed that switch. select-timing reads each release's
# final layout with its mbist constraints, frees the select, and reports its worst setup and hold path at each
# corner, one corner a session. It reports and does not judge.
# Each entry is release:layout database:parasitics:constraints.
SELECT_RUNS ?= \
	1.0:build/flow/orfs/results/asap7/xcor/eco/6_final.odb:build/flow/orfs/results/asap7/xcor/eco/6_final.spef:constraints/xcor_mbist.sdc \
	1.1:build/flow/orfs/results/asap7/xcor/eco1/6_final.odb:build/flow/orfs/results/asap7/xcor/eco1/6_final.spef:constraints/xcor_mbist.sdc \
	2.0:build/1g2/orfs/results/asap7/xcor/eco/6_final.odb:build/1g2/orfs/results/asap7/xcor/eco/6_final.spef:constraints/xcor_1g2_mbist.sdc \
	2.1:build/2v1/orfs/results/asap7/xcor/eco/6_final.odb:build/2v1/orfs/results/asap7/xcor/eco/6_final.spef:constraints/xcor_1g2_mbist.sdc \
	3.0:build/3v0/orfs/results/asap7/xcor/eco/6_final.odb:build/3v0/orfs/results/asap7/xcor/eco/6_final.spef:constraints/xcor_1g2_mbist.sdc \
	3.1:build/3v1/orfs/results/asap7/xcor/eco/6_final.odb:build/3v1/orfs/results/asap7/xcor/eco/6_final.spef:constraints/xcor_1g2_mbist.sdc
SELECT_DIR ?= build/select_timing

.PHONY: select-timing
select-timing:
	@mkdir -p $(SELECT_DIR)
	@status=0; \
	for run in $(SELECT_RUNS); do \
		IFS=: read release odb spef sdc <<< "$$run"; \
		for corner in slow fast; do \
			log=$(SELECT_DIR)/$${release}_$$corner.log; \
			if [ ! -f $$odb ] || [ ! -f $$spef ]; then echo "select: $$release: FAIL, $$odb or $$spef is missing"; status=1; continue; fi; \
			SELECT_FREE=1 SELECT_CORNER=$$corner SELECT_ODB=$$odb SELECT_SPEF=$$spef SELECT_SDC=$$sdc PLATFORM_DIR=$(CHECK_PLATFORM) \
				$(LAYOUT) scripts/select_timing.tcl > $$log 2>&1 || status=1; \
			grep -h "^select:" $$log | sed "s/^select:/select: $$release/" || status=1; \
		done; \
	done; \
	exit $$status

# Release 3.3 times the select in mbist: its constraints must time it as they stand, and it must meet at both corners.
# SELECT_CASE_SDC replaces the constraints for a bad case.
R33_SELECT_ODB ?= build/3v3/orfs/results/asap7/xcor/eco/6_final.odb
R33_SELECT_SPEF ?= build/3v3/orfs/results/asap7/xcor/eco/6_final.spef
SELECT_CASE_SDC ?=

.PHONY: r33-select-timing
r33-select-timing:
	@mkdir -p $(SELECT_DIR)
	@status=0; \
	for corner in slow fast; do \
		log=$(SELECT_DIR)/3.3_$$corner.log; \
		SELECT_CORNER=$$corner SELECT_ODB=$(R33_SELECT_ODB) SELECT_SPEF=$(R33_SELECT_SPEF) \
			SELECT_SDC=$(or $(SELECT_CASE_SDC),constraints/xcor_3v3_mbist.sdc) PLATFORM_DIR=$(CHECK_PLATFORM) \
			$(LAYOUT) scripts/select_timing.tcl > $$log 2>&1 || status=1; \
		grep -h "^select:" $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "select: FAIL"; exit 1; fi; \
	echo "select: PASS, the collar select is timed and met in mbist at both corners"

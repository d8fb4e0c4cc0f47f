# Piave-XCOR flow targets: synthesis to detailed placement

include tools/flow.mk

FLOW_BUILD := build/flow
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/xcor/base
RTL_SOURCES ?= $(sort $(wildcard rtl/*.v))
CONSTRAINTS := $(filter-out constraints/xcor_1g2_% constraints/xcor_3v3_%,$(sort $(wildcard constraints/*.tcl constraints/*.sdc)))
PLACED_DEF := $(FLOW_BUILD)/xcor_placed.def

# Flop and latch kinds without a scan twin stay out, as do the platform's slow and crowded cells.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFASRHQN* DFFLQ*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(ORFS_WORK)) \
	BUILD_DIR=$(abspath $(FLOW_BUILD)) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Settings that only the stages from the clock tree on read
LATE_SETTINGS := PRE_CTS_TCL CTS_ARGS CLOCK_WIRE_LAYER CLOCK_DELAY_CELL SKIP_CTS_REPAIR_TIMING POST_CTS_TCL HOLD_SLACK_MARGIN \
	PRE_GLOBAL_ROUTE_TCL M6_ROUTING_ADJUSTMENT POST_GLOBAL_ROUTE_TCL GRT_WNS_LIMIT POST_DETAIL_ROUTE_TCL DETAILED_ROUTE_END_ITERATION \
	POST_FILLCELL_TCL PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL SKIP_REPORT_METRICS GDS_ALLOW_EMPTY BALANCE_TARGET STATUS_CLOCK_EARLY STATUS_REGISTER_CELL
empty :=
space := $(empty) $(empty)
settings_pattern = ^export ($(subst $(space),|,$(strip $(1)))) 

# Write a digest of the named files and of the stage's settings, and touch it only when it changes
# Without a list of settings a stage reads every setting but the late ones.
# Arguments: digest, files, settings, settings files, flow command.
define fingerprint_of
@mkdir -p $(dir $(1))
@{ echo '$(2)'; cat $(2); echo '$(5)'; \
	$(if $(3),grep -h -E '$(call settings_pattern,$(3))' $(4),grep -h -v -E '$(call settings_pattern,$(LATE_SETTINGS))' $(4)); \
	} | md5sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

FLOW_ORFS = $(ORFS)
FLOW_SETTINGS_FILES := flow/config.mk
fingerprint = $(call fingerprint_of,$(1),$(2),$(3),$(FLOW_SETTINGS_FILES),$(ORFS))

.PHONY: synth floorplan place cts route eco final gds final-def views early-def check-floorplan FORCE
FORCE:

# Synthesis
synth: $(FLOW_BUILD)/synth/xcor.v

$(FLOW_BUILD)/synth.md5: FORCE
	$(call fingerprint,$@,$(RTL_SOURCES) tools/synth.tcl tools/flow.mk $(CONSTRAINTS))

$(FLOW_BUILD)/synth/xcor.v: $(FLOW_BUILD)/synth.md5
	@test -n "$(RTL_SOURCES)" || { echo "no RTL sources"; exit 1; }
	@mkdir -p $(@D)
	@echo "synthesis of $(words $(RTL_SOURCES)) files"
	$(SYNTHESIZE) $(abspath $(@D)) constraints/xcor_func.sdc $(RTL_SOURCES) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log
	echo "source $(abspath constraints/xcor_func.sdc)" > $(@D)/xcor.sdc

# Layout stages: flow, name, stage before, files that the stage reads, further targets, settings that it reads
# Each stage runs again when the content of its own files or settings, or of an earlier stage's, changes.
# A flow is named by the prefix of its build folder, command and settings files (FLOW_BUILD, FLOW_ORFS, FLOW_SETTINGS_FILES).
define layout_stage
$($(1)_BUILD)/$(2).md5: $($(1)_BUILD)/$(3).md5 FORCE
	$$(call fingerprint_of,$$@,$($(1)_BUILD)/$(3).md5 $(4) flow/checks.tcl,$(6),$$($(1)_SETTINGS_FILES),$$($(1)_ORFS))

$($(1)_BUILD)/$(2).done: $($(1)_BUILD)/$(2).md5 | $($(1)_BUILD)/$(3).done
	@echo "stage $(2)"
	$$($(1)_ORFS) do-$(2) $(5) > $($(1)_BUILD)/$(2).log 2>&1 || { tail -30 $($(1)_BUILD)/$(2).log; exit 1; }
	@grep -h "^xcor:" $($(1)_BUILD)/$(2).log || true
	@touch $$@
endef

stage = $(call layout_stage,FLOW,$(1),$(2),$(3),$(4),$(5))

$(FLOW_BUILD)/1_synth.md5: $(FLOW_BUILD)/synth/xcor.v FORCE
	$(call fingerprint,$@,$(FLOW_BUILD)/synth/xcor.v $(FLOW_BUILD)/synth/xcor.sdc $(CONSTRAINTS) flow/netlist.tcl flow/outline.tcl flow/checks.tcl)

$(FLOW_BUILD)/1_synth.done: $(FLOW_BUILD)/1_synth.md5 | $(FLOW_BUILD)/synth/xcor.v
	@echo "stage 1_synth"
	@mkdir -p $(ORFS_RESULTS)
	cp $(FLOW_BUILD)/synth/xcor.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_BUILD)/synth/xcor.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth > $(FLOW_BUILD)/1_synth.log 2>&1 || { tail -30 $(FLOW_BUILD)/1_synth.log; exit 1; }
	@grep -h "^xcor:" $(FLOW_BUILD)/1_synth.log || true
	@touch $@

$(eval $(call stage,2_1_floorplan,1_synth,flow/keep_registers.tcl flow/floorplan.tcl flow/scan_swap.tcl))
$(eval $(call stage,2_2_floorplan_macro,2_1_floorplan,flow/macro_place.tcl flow/macro_check.tcl))
$(eval $(call stage,2_3_floorplan_tapcell,2_2_floorplan_macro,flow/tapcell.tcl))
$(eval $(call stage,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/pdn.tcl flow/grid.tcl flow/m7_reserve.tcl,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,3_1_place_gp_skip_io,2_4_floorplan_pdn,flow/scan_stitch.tcl))
$(eval $(call stage,3_2_place_iop,3_1_place_gp_skip_io,flow/pins.tcl flow/pins_check.tcl))
$(eval $(call stage,3_3_place_gp,3_2_place_iop,flow/global_place.tcl flow/scan_enable.tcl))
$(eval $(call stage,3_4_place_resized,3_3_place_gp,flow/resize.tcl))
$(eval $(call stage,3_5_place_dp,3_4_place_resized,flow/detail_place.tcl,do-3_place do-3_place.sdc))

$(eval $(call stage,4_1_cts,3_5_place_dp,flow/clock_tree.tcl flow/post_cts.tcl $(CONSTRAINTS),do-4_cts,\
	PRE_CTS_TCL CTS_ARGS CLOCK_WIRE_LAYER CLOCK_DELAY_CELL SKIP_CTS_REPAIR_TIMING POST_CTS_TCL HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN))
$(eval $(call stage,5_1_grt,4_1_cts,flow/route_setup.tcl flow/global_route.tcl $(CONSTRAINTS),,\
	PRE_GLOBAL_ROUTE_TCL M6_ROUTING_ADJUSTMENT POST_GLOBAL_ROUTE_TCL HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN))
$(eval $(call stage,5_2_route,5_1_grt,flow/detail_route.tcl,,POST_DETAIL_ROUTE_TCL DETAILED_ROUTE_END_ITERATION))
$(eval $(call stage,5_3_fillcell,5_2_route,flow/fill.tcl,do-5_route do-5_route.sdc,POST_FILLCELL_TCL))
$(eval $(call stage,6_1_fill,5_3_fillcell,,do-6_1_fill.sdc do-6_final.sdc))
$(eval $(call stage,6_report,6_1_fill,flow/final_setup.tcl flow/final_report.tcl $(CONSTRAINTS),,PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL SKIP_REPORT_METRICS))

floorplan: $(FLOW_BUILD)/2_4_floorplan_pdn.done

place: $(FLOW_BUILD)/3_5_place_dp.done

cts: $(FLOW_BUILD)/4_1_cts.done

# Judge the global route before the detailed route starts
# Detailed routing takes most of the run, so it starts only without overflow and with setup nearly met.
$(FLOW_BUILD)/5_2_route.done: $(FLOW_BUILD)/5_1_grt.judged

$(FLOW_BUILD)/5_1_grt.judged: $(FLOW_BUILD)/5_1_grt.done
	@overflow=$$(awk '/GRT-9010/ { for (i = 1; i < NF; i++) if ($$i == "by") found = $$(i + 1) } \
		/^Total .*\// { found = $$NF } END { print found }' $(FLOW_BUILD)/5_1_grt.log); \
	wns=$$(grep -E "^xcor: global route: slow " $(FLOW_BUILD)/5_1_grt.log | sed -E 's/.*setup wns (-?[0-9.]+).*/\1/'); \
	limit=$$(sed -n -E 's/^export GRT_WNS_LIMIT = //p' flow/config.mk); \
	echo "global route: overflow $$overflow, slow corner setup wns $$wns ps (limit $$limit)"; \
	test -n "$$overflow" -a -n "$$wns" && test "$$overflow" -eq 0 && awk "BEGIN { exit !($$wns >= $$limit) }" \
		|| { echo "global route judged not ready for detailed routing"; exit 1; }
	@touch $@

route: $(FLOW_BUILD)/5_3_fillcell.done

# ECO on the routed design
# The ECO edits a copy in a flow variant of its own, whose final report, GDS and views are the hand-off.
# With nothing to mend it passes the routed design on unchanged.
ECO_RESULTS := $(ORFS_WORK)/results/asap7/xcor/eco
ECO_RUN = $(ORFS) FLOW_VARIANT=eco ECO_SOURCE_VARIANT=base

$(FLOW_BUILD)/eco.md5: $(FLOW_BUILD)/6_report.md5 FORCE
	$(call fingerprint,$@,$(FLOW_BUILD)/6_report.md5 flow/eco.tcl flow/violations.tcl flow/checks.tcl flow/final_setup.tcl flow/final_report.tcl $(CONSTRAINTS),\
		DETAILED_ROUTE_END_ITERATION PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL SKIP_REPORT_METRICS GDS_ALLOW_EMPTY)

$(FLOW_BUILD)/eco.done: $(FLOW_BUILD)/eco.md5 | $(FLOW_BUILD)/6_report.done
	@echo "stage eco"
	@mkdir -p $(ECO_RESULTS)
	$(ECO_RUN) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco run > $(FLOW_BUILD)/eco.log 2>&1 \
		|| { tail -30 $(FLOW_BUILD)/eco.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_RUN) do-6_report >> $(FLOW_BUILD)/eco.log 2>&1 || { tail -30 $(FLOW_BUILD)/eco.log; exit 1; }
	@grep -h "^xcor:" $(FLOW_BUILD)/eco.log || true
	@touch $@

eco: $(FLOW_BUILD)/eco.done

# ECO on a copy of the routed design with its worst paths slowed
# The case shows the repair rounds, placement and rerouting at work, which the clean design does not need.
ECO_CASE_RESULTS := $(ORFS_WORK)/results/asap7/xcor/eco_case_source

.PHONY: eco-case
eco-case: $(FLOW_BUILD)/eco.done
	CASE_SOURCE=$(ECO_RESULTS) CASE_OUT=$(ECO_CASE_RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(LAYOUT) tests/cases/eco_slow_paths.tcl 2>&1 | grep "^bad case:"
	$(ORFS) FLOW_VARIANT=eco_case ECO_SOURCE_VARIANT=eco_case_source RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco \
		run > $(FLOW_BUILD)/eco_case.log 2>&1 || { tail -30 $(FLOW_BUILD)/eco_case.log; exit 1; }
	@grep -h "^xcor: eco" $(FLOW_BUILD)/eco_case.log | grep -v -E "(fast|shift|mbist)"
	@grep -q "^xcor: eco: 0 setup, 0 hold and 0 limit violations left" $(FLOW_BUILD)/eco_case.log \
		|| { echo "eco-case: FAIL, violations left"; exit 1; }
	@echo "eco-case: PASS"

final: $(FLOW_BUILD)/eco.done

# Routed design and layout for sign-off and hand-off
FINAL_DEF := $(FLOW_BUILD)/xcor_final.def
FINAL_GDS := $(FLOW_BUILD)/xcor_final.gds

final-def: $(FINAL_DEF)

$(FINAL_DEF): $(FLOW_BUILD)/eco.done
	cp $(ECO_RESULTS)/6_final.def $@

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FLOW_BUILD)/eco.done scripts/gds_dates.py
	@echo "stage gds"
	$(ECO_RUN) do-gds > $(FLOW_BUILD)/6_gds.log 2>&1 || { tail -30 $(FLOW_BUILD)/6_gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@
	python3 scripts/gds_dates.py $@

# Hand-off views
# Each corner's timing model comes from a session of its own, with constraints that name no driving cell.
VIEW_DIR := build/views
VIEW_SDC_DIR := $(VIEW_DIR)/constraints
VIEW_MODES := func mbist shift
VIEW_RUN = VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(ECO_RESULTS)/6_final.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LAYOUT) flow/views.tcl

views: $(VIEW_DIR)/xcor.gds $(VIEW_DIR)/xcor_slow.lib $(VIEW_DIR)/xcor_fast.lib $(VIEW_MODES:%=$(VIEW_DIR)/xcor_%.sdc)

$(VIEW_DIR)/xcor.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_SDC_DIR)/xcor_func.sdc: $(CONSTRAINTS)
	@mkdir -p $(@D)
	cp $(CONSTRAINTS) $(@D)
	sed -i '/set_driving_cell/d' $(@D)/xcor_ports.tcl

$(VIEW_DIR)/xcor_%.lib: $(FLOW_BUILD)/eco.done $(VIEW_SDC_DIR)/xcor_func.sdc flow/views.tcl
	@echo "views: $* corner"
	VIEW_CORNER=$* VIEW_SDC=$(VIEW_SDC_DIR)/xcor_func.sdc $(VIEW_RUN) > $(VIEW_DIR)/views_$*.log 2>&1 \
		|| { tail -20 $(VIEW_DIR)/views_$*.log; exit 1; }
	@grep -h "^views:" $(VIEW_DIR)/views_$*.log

$(VIEW_DIR)/xcor.lef $(VIEW_DIR)/xcor.v: $(VIEW_DIR)/xcor_slow.lib

$(VIEW_MODES:%=$(VIEW_DIR)/xcor_%.sdc): $(VIEW_DIR)/xcor_%.sdc: $(VIEW_DIR)/xcor_slow.lib $(CONSTRAINTS) flow/views.tcl
	VIEW_CORNER=slow VIEW_MODE=$* VIEW_SDC=constraints/xcor_$*.sdc $(VIEW_RUN) > $(VIEW_DIR)/views_$*.log 2>&1 \
		|| { tail -20 $(VIEW_DIR)/views_$*.log; exit 1; }
	@grep -h "^views:" $(VIEW_DIR)/views_$*.log

# Scan chains as stitched, written by the stitch step of the first global placement
$(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/3_1_place_gp_skip_io.done
	@test -f $@ || { echo "no stitch report $@"; exit 1; }

# Placed design for the early sign-off run
early-def: $(PLACED_DEF)

$(PLACED_DEF): $(FLOW_BUILD)/3_5_place_dp.done
	cp $(ORFS_RESULTS)/3_5_place_dp.def $@

# Floorplan and scan targets on the placed design
# The check reads the settings files in order, a later one overriding an earlier one.
CHECK_DEF ?= $(PLACED_DEF)
CHECK_FLOW_CONFIG ?= flow/config.mk

check-floorplan: $(if $(filter $(PLACED_DEF),$(CHECK_DEF)),$(PLACED_DEF))
	CHECK_DEF=$(CHECK_DEF) CHECK_SPARES='$(CHECK_SPARES)' FLOW_CONFIG='$(CHECK_FLOW_CONFIG)' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(CHECK_LAYOUT) scripts/check_floorplan.tcl

# Placed netlist for the equivalence check
PLACED_NETLIST := $(FLOW_BUILD)/xcor_placed.v

.PHONY: placed-netlist
placed-netlist: $(PLACED_NETLIST)

$(PLACED_NETLIST): $(FLOW_BUILD)/3_5_place_dp.done flow/write_netlist.tcl
	PLACED_ODB=$(ORFS_RESULTS)/3_place.odb PLACED_NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl \
		> $(FLOW_BUILD)/placed_netlist.log 2>&1 || { tail -20 $(FLOW_BUILD)/placed_netlist.log; exit 1; }
	@grep -h "^xcor:" $(FLOW_BUILD)/placed_netlist.log

# Routed netlist for the scan and reset simulations
FINAL_NETLIST := $(FLOW_BUILD)/xcor_final.v

.PHONY: final-netlist
final-netlist: $(FINAL_NETLIST)

$(FINAL_NETLIST): $(FLOW_BUILD)/eco.done flow/write_final_netlist.tcl
	FINAL_ODB=$(ECO_RESULTS)/6_final.odb FINAL_NETLIST=$@ $(LAYOUT) flow/write_final_netlist.tcl \
		> $(FLOW_BUILD)/final_netlist.log 2>&1 || { tail -20 $(FLOW_BUILD)/final_netlist.log; exit 1; }
	@grep -h "^xcor:" $(FLOW_BUILD)/final_netlist.log

include tools/sim.mk

# Setup slack by path class on the final design, at the slow corner
REPORT_DIR := build/report
PATH_MODES := func mbist
PATH_SPEF ?= $(VIEW_DIR)/xcor_slow.spef

.PHONY: path-classes
path-classes: $(PATH_MODES:%=$(REPORT_DIR)/paths_%.txt)

$(REPORT_DIR)/paths_%.txt: $(VIEW_DIR)/xcor_slow.lib scripts/path_classes.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	PATH_MODE=$* PATH_ODB=$(ECO_RESULTS)/6_final.odb PATH_SPEF=$(PATH_SPEF) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LAYOUT) scripts/path_classes.tcl > $@.log 2>&1 \
		|| { grep "^paths:" $@.log; tail -5 $@.log; exit 1; }
	mv $@.log $@
	@grep "^paths:" $@

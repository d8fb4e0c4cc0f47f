# 1.2 GHz grade: synthesis and layout of the release 1.1 RTL at 833 ps
# The grade has a build folder, flow settings and constraints of its own, so the release 1.0 and 1.1 builds stay as they are.

G2_BUILD := build/1g2
G2_ORFS_WORK := $(G2_BUILD)/orfs
G2_RESULTS := $(G2_ORFS_WORK)/results/asap7/xcor/base
G2_CONSTRAINTS := $(sort $(wildcard constraints/xcor_1g2_*))
G2_SDC := constraints/xcor_1g2_func.sdc
G2_SETTINGS_FILES := flow/config.mk flow/1g2/config.mk
G2_CONFIG := flow/1g2/config.mk
G2_DONT_USE := $(FLOW_DONT_USE)

# Release 2.1 runs these targets with its own build folder, settings and stitch stage (flow/2v1/flow.mk), and
# release 3.0 with its own pins too (flow/3v0/flow.mk).
G2_STITCH_FILES :=
G2_PIN_FILES := flow/1g2/pins.tcl flow/pins_check.tcl views/1.1/xcor.lef
G2_CTS_FILES := flow/clock_tree.tcl flow/post_cts.tcl flow/1g2/post_cts.tcl
G2_REPORT_FILES := flow/final_setup.tcl flow/final_report.tcl
G2_ECO_SCRIPT := flow/eco.tcl
G2_ECO_FILES := $(G2_ECO_SCRIPT) flow/violations.tcl

G2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(G2_CONFIG)) \
	WORK_HOME=$(abspath $(G2_ORFS_WORK)) \
	BUILD_DIR=$(abspath $(G2_BUILD)) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(G2_DONT_USE)'

.PHONY: g2-synth g2-floorplan g2-place g2-cts g2-grt g2-route

# Synthesis of the release 1.1 RTL at 833 ps
g2-synth: $(G2_BUILD)/synth/xcor.v

$(G2_BUILD)/synth.md5: $(ECO1_BUILD)/rtl.md5 FORCE
	$(call fingerprint_of,$@,$(ECO1_RTL_SOURCES) tools/synth.tcl tools/flow.mk $(CONSTRAINTS) $(G2_CONSTRAINTS),,$(G2_SETTINGS_FILES),$(G2_ORFS))

$(G2_BUILD)/synth/xcor.v: $(G2_BUILD)/synth.md5
	@mkdir -p $(@D)
	@echo "grade: synthesis of the release 1.1 RTL at 833 ps"
	$(SYNTHESIZE) $(abspath $(@D)) $(G2_SDC) $(ECO1_RTL_SOURCES) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log
	echo "source $(abspath $(G2_SDC))" > $(@D)/xcor.sdc

# Netlist into the flow
$(G2_BUILD)/1_synth.md5: $(G2_BUILD)/synth/xcor.v FORCE
	$(call fingerprint_of,$@,$(G2_BUILD)/synth/xcor.v $(G2_BUILD)/synth/xcor.sdc $(CONSTRAINTS) $(G2_CONSTRAINTS) \
		flow/1g2/netlist.tcl flow/checks.tcl,,$(G2_SETTINGS_FILES),$(G2_ORFS))

$(G2_BUILD)/1_synth.done: $(G2_BUILD)/1_synth.md5 | $(G2_BUILD)/synth/xcor.v
	@echo "grade: stage 1_synth"
	@mkdir -p $(G2_RESULTS)
	cp $(G2_BUILD)/synth/xcor.v $(G2_RESULTS)/1_2_yosys.v
	cp $(G2_BUILD)/synth/xcor.sdc $(G2_RESULTS)/1_2_yosys.sdc
	$(G2_ORFS) do-1_synth > $(G2_BUILD)/1_synth.log 2>&1 || { tail -30 $(G2_BUILD)/1_synth.log; exit 1; }
	@grep -h "^xcor:" $(G2_BUILD)/1_synth.log || true
	@touch $@

# Layout stages
G2_TIMING_FILES := $(CONSTRAINTS) $(G2_CONSTRAINTS)

$(eval $(call layout_stage,G2,2_1_floorplan,1_synth,flow/1g2/floorplan_setup.tcl flow/keep_registers.tcl flow/floorplan.tcl flow/scan_swap.tcl))
$(eval $(call layout_stage,G2,2_2_floorplan_macro,2_1_floorplan,flow/macro_place.tcl flow/macro_check.tcl))
$(eval $(call layout_stage,G2,2_3_floorplan_tapcell,2_2_floorplan_macro,flow/tapcell.tcl))
$(eval $(call layout_stage,G2,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/pdn.tcl flow/grid.tcl flow/m7_reserve.tcl,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call layout_stage,G2,3_1_place_gp_skip_io,2_4_floorplan_pdn,$(strip flow/scan_stitch.tcl $(G2_STITCH_FILES))))
$(eval $(call layout_stage,G2,3_2_place_iop,3_1_place_gp_skip_io,$(G2_PIN_FILES)))
$(eval $(call layout_stage,G2,3_3_place_gp,3_2_place_iop,flow/global_place.tcl flow/scan_enable.tcl))
$(eval $(call layout_stage,G2,3_4_place_resized,3_3_place_gp,flow/resize.tcl))
$(eval $(call layout_stage,G2,3_5_place_dp,3_4_place_resized,flow/detail_place.tcl,do-3_place do-3_place.sdc))

$(eval $(call layout_stage,G2,4_1_cts,3_5_place_dp,$(G2_CTS_FILES) $(G2_TIMING_FILES),do-4_cts,\
	PRE_CTS_TCL CTS_ARGS CLOCK_WIRE_LAYER CLOCK_DELAY_CELL SKIP_CTS_REPAIR_TIMING POST_CTS_TCL HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
	STATUS_CLOCK_EARLY STATUS_REGISTER_CELL))
$(eval $(call layout_stage,G2,5_1_grt,4_1_cts,flow/route_setup.tcl flow/1g2/global_route.tcl flow/global_route.tcl $(G2_TIMING_FILES),,\
	PRE_GLOBAL_ROUTE_TCL M6_ROUTING_ADJUSTMENT POST_GLOBAL_ROUTE_TCL HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN))
$(eval $(call layout_stage,G2,5_2_route,5_1_grt,flow/detail_route.tcl,,POST_DETAIL_ROUTE_TCL DETAILED_ROUTE_END_ITERATION))
$(eval $(call layout_stage,G2,5_3_fillcell,5_2_route,flow/fill.tcl,do-5_route do-5_route.sdc,POST_FILLCELL_TCL))
$(eval $(call layout_stage,G2,6_1_fill,5_3_fillcell,,do-6_1_fill.sdc do-6_final.sdc))
$(eval $(call layout_stage,G2,6_report,6_1_fill,$(G2_REPORT_FILES) $(G2_TIMING_FILES),,\
	PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL SKIP_REPORT_METRICS))

g2-floorplan: $(G2_BUILD)/2_4_floorplan_pdn.done

g2-place: $(G2_BUILD)/3_5_place_dp.done

g2-cts: $(G2_BUILD)/4_1_cts.done

g2-grt: $(G2_BUILD)/5_1_grt.judged

g2-route: $(G2_BUILD)/5_3_fillcell.done

# Global route judged before the detailed route starts, as in the release flow
$(G2_BUILD)/5_2_route.done: $(G2_BUILD)/5_1_grt.judged

$(G2_BUILD)/5_1_grt.judged: $(G2_BUILD)/5_1_grt.done
	@overflow=$$(awk '/GRT-9010/ { for (i = 1; i < NF; i++) if ($$i == "by") found = $$(i + 1) } \
		/^Total .*\// { found = $$NF } END { print found }' $(G2_BUILD)/5_1_grt.log); \
	wns=$$(grep -E "^xcor: global route: slow " $(G2_BUILD)/5_1_grt.log | sed -E 's/.*setup wns (-?[0-9.]+).*/\1/'); \
	limit=$$(grep -h -E '^export GRT_WNS_LIMIT = ' $(G2_SETTINGS_FILES) | tail -1 | sed -E 's/.*= //'); \
	echo "grade: global route: overflow $$overflow, slow corner setup wns $$wns ps (limit $$limit)"; \
	test -n "$$overflow" -a -n "$$wns" && test "$$overflow" -eq 0 && awk "BEGIN { exit !($$wns >= $$limit) }" \
		|| { echo "grade: global route judged not ready for detailed routing"; exit 1; }
	@touch $@

# Register clock balance on the routed design, in a flow variant of its own
# The tree stage balances reg_clk against clk on placement parasitics, which routing moves by some 10 to 20 ps.
G2_BALANCE_RESULTS := $(G2_ORFS_WORK)/results/asap7/xcor/balance
G2_BALANCE_RUN = $(G2_ORFS) FLOW_VARIANT=balance BALANCE_SOURCE_VARIANT=base

$(G2_BUILD)/balance.md5: $(G2_BUILD)/6_report.md5 FORCE
	$(call fingerprint_of,$@,$(G2_BUILD)/6_report.md5 flow/1g2/clock_balance.tcl flow/checks.tcl $(G2_REPORT_FILES) \
		$(G2_TIMING_FILES),BALANCE_TARGET PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL SKIP_REPORT_METRICS,\
		$(G2_SETTINGS_FILES),$(G2_ORFS))

$(G2_BUILD)/balance.done: $(G2_BUILD)/balance.md5 | $(G2_BUILD)/6_report.done
	@echo "grade: stage balance"
	@mkdir -p $(G2_BALANCE_RESULTS)
	$(G2_BALANCE_RUN) RUN_SCRIPT=$(abspath flow/1g2/clock_balance.tcl) RUN_LOG_NAME_STEM=balance run > $(G2_BUILD)/balance.log 2>&1 \
		|| { tail -30 $(G2_BUILD)/balance.log; exit 1; }
	cp $(G2_RESULTS)/6_final.sdc $(G2_BALANCE_RESULTS)/6_final.sdc
	$(G2_BALANCE_RUN) do-6_report >> $(G2_BUILD)/balance.log 2>&1 || { tail -30 $(G2_BUILD)/balance.log; exit 1; }
	@grep -h "^xcor:" $(G2_BUILD)/balance.log || true
	@touch $@

# ECO on the balanced design, in a flow variant of its own
G2_ECO_RESULTS := $(G2_ORFS_WORK)/results/asap7/xcor/eco
G2_ECO_RUN = $(G2_ORFS) FLOW_VARIANT=eco ECO_SOURCE_VARIANT=balance

$(G2_BUILD)/eco.md5: $(G2_BUILD)/balance.md5 FORCE
	$(call fingerprint_of,$@,$(G2_BUILD)/balance.md5 $(G2_ECO_FILES) flow/checks.tcl $(G2_REPORT_FILES) \
		$(G2_TIMING_FILES),DETAILED_ROUTE_END_ITERATION PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL \
		SKIP_REPORT_METRICS GDS_ALLOW_EMPTY,$(G2_SETTINGS_FILES),$(G2_ORFS))

$(G2_BUILD)/eco.done: $(G2_BUILD)/eco.md5 | $(G2_BUILD)/balance.done
	@echo "grade: stage eco"
	@mkdir -p $(G2_ECO_RESULTS)
	$(G2_ECO_RUN) RUN_SCRIPT=$(abspath $(G2_ECO_SCRIPT)) RUN_LOG_NAME_STEM=eco run > $(G2_BUILD)/eco.log 2>&1 \
		|| { tail -30 $(G2_BUILD)/eco.log; exit 1; }
	cp $(G2_BALANCE_RESULTS)/6_final.sdc $(G2_ECO_RESULTS)/6_final.sdc
	$(G2_ECO_RUN) do-6_report >> $(G2_BUILD)/eco.log 2>&1 || { tail -30 $(G2_BUILD)/eco.log; exit 1; }
	@grep -h "^xcor:" $(G2_BUILD)/eco.log || true
	@touch $@

# Routed design, layout and netlist for sign-off and hand-off
G2_DEF := $(G2_BUILD)/xcor_final.def
G2_GDS := $(G2_BUILD)/xcor_final.gds
G2_NETLIST := $(G2_BUILD)/xcor_final.v
G2_PLACED_DEF := $(G2_BUILD)/xcor_placed.def

.PHONY: g2-final g2-final-def g2-gds g2-final-netlist g2-early-def

g2-final: $(G2_BUILD)/eco.done

g2-final-def: $(G2_DEF)

$(G2_DEF): $(G2_BUILD)/eco.done
	cp $(G2_ECO_RESULTS)/6_final.def $@

g2-gds: $(G2_GDS)

$(G2_GDS): $(G2_BUILD)/eco.done scripts/gds_dates.py
	@echo "grade: gds"
	$(G2_ECO_RUN) do-gds > $(G2_BUILD)/6_gds.log 2>&1 || { tail -30 $(G2_BUILD)/6_gds.log; exit 1; }
	cp $(G2_ECO_RESULTS)/6_final.gds $@
	python3 scripts/gds_dates.py $@

g2-final-netlist: $(G2_NETLIST)

$(G2_NETLIST): $(G2_BUILD)/eco.done flow/write_final_netlist.tcl
	FINAL_ODB=$(G2_ECO_RESULTS)/6_final.odb FINAL_NETLIST=$@ $(LAYOUT) flow/write_final_netlist.tcl \
		> $(G2_BUILD)/final_netlist.log 2>&1 || { tail -20 $(G2_BUILD)/final_netlist.log; exit 1; }
	@grep -h "^xcor:" $(G2_BUILD)/final_netlist.log

# Placed design for the early sign-off run and the floorplan check
g2-early-def: $(G2_PLACED_DEF)

$(G2_PLACED_DEF): $(G2_BUILD)/3_5_place_dp.done
	cp $(G2_RESULTS)/3_5_place_dp.def $@

$(G2_BUILD)/scan_chains.txt: $(G2_BUILD)/3_1_place_gp_skip_io.done
	@test -f $@ || { echo "no stitch report $@"; exit 1; }

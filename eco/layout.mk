# Release 1.1 layout ECO

# The new cones of the changed endpoints go into a copy of the routed design of release 1.0, in the flow
# variant eco1, whose final report, GDS and views are the hand-off of release 1.1.
ECO1_CONES := $(ECO1_BUILD)/cones
ECO1_RESULTS := $(ORFS_WORK)/results/asap7/xcor/eco1
ECO1_RUN = $(ORFS) FLOW_VARIANT=eco1 ECO_SOURCE_VARIANT=eco
ECO1_SETTINGS := DETAILED_ROUTE_END_ITERATION PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL SKIP_REPORT_METRICS GDS_ALLOW_EMPTY

.PHONY: eco1-cones eco1-layout eco1-final-def eco1-gds eco1-final-netlist eco1-views

# Changed endpoints and their new cones, from the two synthesized netlists
eco1-cones: $(ECO1_CONES)/cones.tcl

$(ECO1_BUILD)/cones.md5: $(FLOW_BUILD)/synth/xcor.v $(ECO1_BUILD)/synth/xcor.v FORCE
	$(call fingerprint,$@,$(FLOW_BUILD)/synth/xcor.v $(ECO1_BUILD)/synth/xcor.v eco/cones.py,DESIGN_NAME)

$(ECO1_CONES)/cones.tcl: $(ECO1_BUILD)/cones.md5
	@mkdir -p $(@D)
	@echo "eco1: comparing the netlists of release 1.0 and 1.1"
	python3 eco/cones.py --old $(FLOW_BUILD)/synth/xcor.v --new $(ECO1_BUILD)/synth/xcor.v \
		--platform $(FLOW_HOME)/platforms/asap7 --tcl $@.new --report $(@D)/endpoints.txt > $(@D)/cones.log 2>&1 \
		|| { tail -20 $(@D)/cones.log; exit 1; }
	@grep -v "changed endpoint" $(@D)/cones.log
	mv $@.new $@

# ECO database
eco1-layout: $(ECO1_BUILD)/layout.done

$(ECO1_BUILD)/layout.md5: $(FLOW_BUILD)/eco.md5 $(ECO1_CONES)/cones.tcl FORCE
	$(call fingerprint,$@,$(FLOW_BUILD)/eco.md5 $(ECO1_CONES)/cones.tcl eco/layout.tcl flow/violations.tcl flow/checks.tcl \
		flow/final_setup.tcl flow/final_report.tcl $(CONSTRAINTS),$(ECO1_SETTINGS))

$(ECO1_BUILD)/layout.done: $(ECO1_BUILD)/layout.md5 | $(FLOW_BUILD)/eco.done
	@echo "stage eco1"
	@mkdir -p $(ECO1_RESULTS)
	$(ECO1_RUN) RUN_SCRIPT=$(abspath eco/layout.tcl) RUN_LOG_NAME_STEM=eco1 ECO1_CONES=$(abspath $(ECO1_CONES)/cones.tcl) \
		run > $(ECO1_BUILD)/layout.log 2>&1 || { tail -30 $(ECO1_BUILD)/layout.log; exit 1; }
	cp $(ECO1_RESULTS)/eco1_removed.txt $(ECO1_BUILD)/removed_cells.txt
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_RUN) do-6_report >> $(ECO1_BUILD)/layout.log 2>&1 || { tail -30 $(ECO1_BUILD)/layout.log; exit 1; }
	@grep -h "^xcor:" $(ECO1_BUILD)/layout.log || true
	@touch $@

# Routed design and layout for sign-off and hand-off
ECO1_DEF := $(ECO1_BUILD)/xcor_final.def
ECO1_GDS := $(ECO1_BUILD)/xcor_final.gds
ECO1_NETLIST := $(ECO1_BUILD)/xcor_final.v

eco1-final-def: $(ECO1_DEF)

$(ECO1_DEF): $(ECO1_BUILD)/layout.md5 | $(ECO1_BUILD)/layout.done
	cp $(ECO1_RESULTS)/6_final.def $@

eco1-gds: $(ECO1_GDS)

$(ECO1_BUILD)/gds.md5: $(ECO1_BUILD)/layout.md5 FORCE
	$(call fingerprint,$@,$(ECO1_BUILD)/layout.md5 scripts/gds_dates.py,GDS_ALLOW_EMPTY)

$(ECO1_GDS): $(ECO1_BUILD)/gds.md5 | $(ECO1_BUILD)/layout.done
	@echo "eco1: gds"
	$(ECO1_RUN) do-gds > $(ECO1_BUILD)/gds.log 2>&1 || { tail -30 $(ECO1_BUILD)/gds.log; exit 1; }
	cp $(ECO1_RESULTS)/6_final.gds $@
	python3 scripts/gds_dates.py $@

eco1-final-netlist: $(ECO1_NETLIST)

$(ECO1_BUILD)/netlist.md5: $(ECO1_BUILD)/layout.md5 FORCE
	$(call fingerprint,$@,$(ECO1_BUILD)/layout.md5 flow/write_final_netlist.tcl,DESIGN_NAME)

$(ECO1_NETLIST): $(ECO1_BUILD)/netlist.md5 | $(ECO1_BUILD)/layout.done
	FINAL_ODB=$(ECO1_RESULTS)/6_final.odb FINAL_NETLIST=$@ $(LAYOUT) flow/write_final_netlist.tcl \
		> $(ECO1_BUILD)/final_netlist.log 2>&1 || { tail -20 $(ECO1_BUILD)/final_netlist.log; exit 1; }
	@grep -h "^xcor:" $(ECO1_BUILD)/final_netlist.log

# Hand-off views, each corner in a session of its own, from constraints that name no driving cell
ECO1_VIEWS := $(ECO1_BUILD)/views
ECO1_VIEW_SDC_DIR := $(ECO1_VIEWS)/constraints
ECO1_VIEW_RUN = VIEW_DIR=$(ECO1_VIEWS) VIEW_ODB=$(ECO1_RESULTS)/6_final.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(LAYOUT) flow/views.tcl

eco1-views: $(ECO1_VIEWS)/xcor.gds $(ECO1_VIEWS)/xcor_slow.lib $(ECO1_VIEWS)/xcor_fast.lib $(VIEW_MODES:%=$(ECO1_VIEWS)/xcor_%.sdc)

$(ECO1_BUILD)/views.md5: $(ECO1_BUILD)/layout.md5 FORCE
	$(call fingerprint,$@,$(ECO1_BUILD)/layout.md5 flow/views.tcl $(CONSTRAINTS),SLOW_LIB_FILES FAST_LIB_FILES)

$(ECO1_VIEWS)/xcor.gds: $(ECO1_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_VIEW_SDC_DIR)/xcor_func.sdc: $(ECO1_BUILD)/views.md5
	@mkdir -p $(@D)
	cp $(CONSTRAINTS) $(@D)
	sed -i '/set_driving_cell/d' $(@D)/xcor_ports.tcl

$(ECO1_VIEWS)/xcor_%.lib: $(ECO1_BUILD)/views.md5 $(ECO1_VIEW_SDC_DIR)/xcor_func.sdc | $(ECO1_BUILD)/layout.done
	@echo "eco1: views, $* corner"
	VIEW_CORNER=$* VIEW_SDC=$(ECO1_VIEW_SDC_DIR)/xcor_func.sdc $(ECO1_VIEW_RUN) > $(ECO1_VIEWS)/views_$*.log 2>&1 \
		|| { tail -20 $(ECO1_VIEWS)/views_$*.log; exit 1; }
	@grep -h "^views:" $(ECO1_VIEWS)/views_$*.log

$(ECO1_VIEWS)/xcor.lef $(ECO1_VIEWS)/xcor.v $(ECO1_VIEWS)/xcor_slow.spef: $(ECO1_VIEWS)/xcor_slow.lib

$(ECO1_VIEWS)/xcor_fast.spef: $(ECO1_VIEWS)/xcor_fast.lib

$(VIEW_MODES:%=$(ECO1_VIEWS)/xcor_%.sdc): $(ECO1_VIEWS)/xcor_%.sdc: $(ECO1_VIEWS)/xcor_slow.lib
	VIEW_CORNER=slow VIEW_MODE=$* VIEW_SDC=constraints/xcor_$*.sdc $(ECO1_VIEW_RUN) > $(ECO1_VIEWS)/views_$*.log 2>&1 \
		|| { tail -20 $(ECO1_VIEWS)/views_$*.log; exit 1; }
	@grep -h "^views:" $(ECO1_VIEWS)/views_$*.log

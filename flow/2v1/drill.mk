# Release 2.1: metal-only ECO drill on the routed design
# The drill is not part of make signoff, and it writes only into its own build folder.

DRILL_BUILD ?= build/drill
DRILL_PATCH ?= tests/cases/drill_record_queued.patch
DRILL_REACH ?= 30
DRILL_RTL := $(DRILL_BUILD)/rtl
DRILL_RTL_SOURCES = $(patsubst rtl/%,$(DRILL_RTL)/%,$(RTL_SOURCES))
DRILL_START := $(R21_BUILD)/orfs/results/asap7/xcor/eco
DRILL_RESULTS = $(DRILL_BUILD)/orfs/results/asap7/xcor/drill

.PHONY: drill drill-rtl drill-synth drill-patch drill-layout

drill: $(DRILL_BUILD)/xcor_final.def $(DRILL_BUILD)/xcor_final.gds $(DRILL_BUILD)/xcor_final.v $(DRILL_BUILD)/xcor_final.spef
	@grep -h "^xcor: drill: \(endpoints\|spares used\|nets rerouted\|router\|cells\)" $(DRILL_BUILD)/patch.log \
		$(DRILL_BUILD)/layout.log || true

# Patched RTL of release 1.1 with the drill's patch, each file rewritten only when its content changes
drill-rtl: $(DRILL_BUILD)/rtl.md5

$(DRILL_BUILD)/rtl.md5: $(RTL_SOURCES) $(ECO1_PATCHES) $(DRILL_PATCH) FORCE
	@rm -rf $(DRILL_BUILD)/rtl.new && mkdir -p $(DRILL_BUILD)/rtl.new
	@cp -r rtl $(DRILL_BUILD)/rtl.new/
	@for p in $(ECO1_PATCHES) $(DRILL_PATCH); do patch -s -d $(DRILL_BUILD)/rtl.new -p1 --no-backup-if-mismatch < $$p || exit 1; done
	@mkdir -p $(DRILL_RTL)
	@rsync -rc --delete $(DRILL_BUILD)/rtl.new/rtl/ $(DRILL_RTL)/
	@rm -rf $(DRILL_BUILD)/rtl.new
	@cat $(DRILL_RTL_SOURCES) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi

# Resynthesis of the patched RTL with the grade's script and constraints
drill-synth: $(DRILL_BUILD)/synth/xcor.v

$(DRILL_BUILD)/synth.md5: $(DRILL_BUILD)/rtl.md5 FORCE
	$(call fingerprint,$@,$(DRILL_RTL_SOURCES) tools/synth.tcl tools/flow.mk $(G2_SDC) $(G2_CONSTRAINTS))

$(DRILL_BUILD)/synth/xcor.v: $(DRILL_BUILD)/synth.md5
	@mkdir -p $(@D)
	@echo "drill: synthesis of the patched RTL"
	$(SYNTHESIZE) $(abspath $(@D)) $(G2_SDC) $(DRILL_RTL_SOURCES) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log
	echo "source $(abspath $(G2_SDC))" > $(@D)/xcor.sdc

# Changed endpoints, their new cones on spare kinds, and the spares that take them
# The stage needs the routed design of release 2.1, which its own flow builds first.
drill-patch: $(DRILL_BUILD)/patch.tcl

$(DRILL_BUILD)/patch.md5: $(DRILL_BUILD)/synth/xcor.v r21-final-def FORCE
	@test -f $(R21_BUILD)/eco.done || { echo "drill: no routed design of release 2.1 in $(DRILL_START)"; exit 1; }
	$(call fingerprint,$@,$(R21_BUILD)/synth/xcor.v $(DRILL_BUILD)/synth/xcor.v $(DRILL_START)/6_final.v \
		$(R21_BUILD)/eco.md5 eco/cones.py eco/drill/patch.py,DESIGN_NAME)

$(DRILL_BUILD)/patch.tcl: $(DRILL_BUILD)/patch.md5
	@echo "drill: patch of $(DRILL_PATCH) on the routed design of release 2.1"
	python3 eco/drill/patch.py --old $(R21_BUILD)/synth/xcor.v --new $(DRILL_BUILD)/synth/xcor.v \
		--routed $(DRILL_START)/6_final.v --def $(DRILL_START)/6_final.def --platform $(FLOW_HOME)/platforms/asap7 \
		--reach $(DRILL_REACH) --inserted 'scan_out*' --tcl $@.new --report $(DRILL_BUILD)/patch.txt \
		> $(DRILL_BUILD)/patch.log 2>&1 || { grep -v "changed endpoint\|spare spare" $(DRILL_BUILD)/patch.log | tail -5; exit 1; }
	@grep -v "changed endpoint" $(DRILL_BUILD)/patch.log
	mv $@.new $@

# Routed database of the drill, in a flow variant of its own under the drill's build folder
# The layout stage reads the routed design of release 2.1 in place, named relative to its own results folder.
DRILL_RUN = $(G2_ORFS) FLOW_VARIANT=drill
DRILL_SOURCE = $(shell realpath -m --relative-to=$(abspath $(DRILL_RESULTS)) $(abspath $(DRILL_START)))
DRILL_SETTINGS := DETAILED_ROUTE_END_ITERATION PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL SKIP_REPORT_METRICS GDS_ALLOW_EMPTY

$(DRILL_BUILD)/layout.done $(DRILL_BUILD)/gds.done: G2_CONFIG := flow/2v1/config.mk
$(DRILL_BUILD)/layout.done $(DRILL_BUILD)/gds.done: G2_BUILD := $(DRILL_BUILD)
$(DRILL_BUILD)/layout.done $(DRILL_BUILD)/gds.done: G2_ORFS_WORK := $(DRILL_BUILD)/orfs

drill-layout: $(DRILL_BUILD)/layout.done

$(DRILL_BUILD)/layout.md5: $(DRILL_BUILD)/patch.tcl FORCE
	$(call fingerprint_of,$@,$(DRILL_BUILD)/patch.tcl eco/drill/layout.tcl flow/checks.tcl flow/final_setup.tcl \
		flow/final_report.tcl $(G2_TIMING_FILES),$(DRILL_SETTINGS),flow/config.mk flow/1g2/config.mk flow/2v1/config.mk)

$(DRILL_BUILD)/layout.done: $(DRILL_BUILD)/layout.md5
	@echo "drill: layout"
	@mkdir -p $(DRILL_RESULTS)
	$(DRILL_RUN) RUN_SCRIPT=$(abspath eco/drill/layout.tcl) RUN_LOG_NAME_STEM=drill DRILL_SOURCE=$(DRILL_SOURCE) \
		DRILL_PATCH_TCL=$(abspath $(DRILL_BUILD)/patch.tcl) run > $(DRILL_BUILD)/layout.log 2>&1 \
		|| { tail -30 $(DRILL_BUILD)/layout.log; exit 1; }
	cp $(DRILL_START)/6_final.sdc $(DRILL_RESULTS)/6_final.sdc
	$(DRILL_RUN) do-6_report >> $(DRILL_BUILD)/layout.log 2>&1 || { tail -30 $(DRILL_BUILD)/layout.log; exit 1; }
	@grep -h "^xcor:" $(DRILL_BUILD)/layout.log || true
	@touch $@

# DEF, GDS, netlist and SPEF of the drill
$(DRILL_BUILD)/xcor_final.def: $(DRILL_BUILD)/layout.done
	cp $(DRILL_RESULTS)/6_final.def $@

$(DRILL_BUILD)/xcor_final.spef: $(DRILL_BUILD)/layout.done
	cp $(DRILL_RESULTS)/6_final.spef $@

$(DRILL_BUILD)/gds.done: $(DRILL_BUILD)/layout.done scripts/gds_dates.py
	@echo "drill: gds"
	$(DRILL_RUN) do-gds > $(DRILL_BUILD)/gds.log 2>&1 || { tail -30 $(DRILL_BUILD)/gds.log; exit 1; }
	@touch $@

$(DRILL_BUILD)/xcor_final.gds: $(DRILL_BUILD)/gds.done
	cp $(DRILL_RESULTS)/6_final.gds $@
	python3 scripts/gds_dates.py $@

$(DRILL_BUILD)/xcor_final.v: $(DRILL_BUILD)/layout.done flow/write_final_netlist.tcl
	FINAL_ODB=$(DRILL_RESULTS)/6_final.odb FINAL_NETLIST=$@ $(LAYOUT) flow/write_final_netlist.tcl \
		> $(DRILL_BUILD)/final_netlist.log 2>&1 || { tail -20 $(DRILL_BUILD)/final_netlist.log; exit 1; }
	@grep -h "^xcor:" $(DRILL_BUILD)/final_netlist.log

# Sign-off of the drill, apart from make signoff
.PHONY: drill-signoff
drill-signoff: drill r21-final-def
	signoff run signoff/xcor_2v1_drill.toml --only logic,layout,timing,decks --out build/signoff/drill

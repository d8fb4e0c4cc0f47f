# Release 3.1: metal-only ECO on the routed design of release 3.0
# The RTL and testbench patches apply to copies under build/3v1, and rtl/ and tb/ stay as released.

R31_BUILD := build/3v1
R31_RTL_PATCHES := $(ECO1_PATCHES) eco/release_pause_three.patch
R31_TB_PATCHES := eco/release_pause_three_tests.patch
R31_RTL := $(R31_BUILD)/rtl
R31_TB := $(R31_BUILD)/tb
R31_RTL_SOURCES = $(patsubst rtl/%,$(R31_RTL)/%,$(RTL_SOURCES))
R31_TB_SOURCES := $(addprefix $(R31_TB)/,xcor_model.sv xcor_bench.sv xcor_tests.sv xcor_tb.sv)

.PHONY: r31-rtl r31-tb

# The grade's own targets run on build/3v1 as sub-makes with CHECK_ONLY=1, and there these rules would clash with
# theirs for the same files, so they are left out.
ifneq ($(G2_BUILD),$(R31_BUILD))

# Patch a copy of a source folder: folder, patches, digest
# A file is rewritten only when its content changes, so later stages see no new date.
define patched_copy
	@rm -rf $(R31_BUILD)/$(1).new && mkdir -p $(R31_BUILD)/$(1).new
	@cp -r $(1) $(R31_BUILD)/$(1).new/
	@for p in $(2); do patch -s -d $(R31_BUILD)/$(1).new -p1 --no-backup-if-mismatch < $$p || exit 1; done
	@mkdir -p $(R31_BUILD)/$(1)
	@rsync -rc --delete $(R31_BUILD)/$(1).new/$(1)/ $(R31_BUILD)/$(1)/
	@rm -rf $(R31_BUILD)/$(1).new
	@cat $$(find $(R31_BUILD)/$(1) -type f | sort) | md5sum > $(3).new
	@if cmp -s $(3).new $(3); then rm $(3).new; else mv $(3).new $(3); echo "changed: $(3)"; fi
endef

r31-rtl: $(R31_BUILD)/rtl.md5

$(R31_BUILD)/rtl.md5: $(RTL_SOURCES) $(R31_RTL_PATCHES) FORCE
	$(call patched_copy,rtl,$(R31_RTL_PATCHES),$@)

r31-tb: $(R31_BUILD)/tb.md5

$(R31_BUILD)/tb.md5: $(wildcard tb/*.sv tb/models/*.v) $(R31_TB_PATCHES) FORCE
	$(call patched_copy,tb,$(R31_TB_PATCHES),$@)

# Resynthesis of the patched RTL with the grade's script and constraints
.PHONY: r31-synth r31-patch r31-layout r31-final r31-final-def r31-gds r31-final-netlist r31-views

r31-synth: $(R31_BUILD)/eco_synth/xcor.v

$(R31_BUILD)/eco_synth.md5: $(R31_BUILD)/rtl.md5 FORCE
	$(call fingerprint,$@,$(R31_RTL_SOURCES) tools/synth.tcl tools/flow.mk $(G2_SDC) $(G2_CONSTRAINTS))

$(R31_BUILD)/eco_synth/xcor.v: $(R31_BUILD)/eco_synth.md5
	@mkdir -p $(@D)
	@echo "release 3.1: synthesis of the patched RTL"
	$(SYNTHESIZE) $(abspath $(@D)) $(G2_SDC) $(R31_RTL_SOURCES) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log
	echo "source $(abspath $(G2_SDC))" > $(@D)/xcor.sdc

# Changed endpoints and the pin moves or spares that give them, on the routed design of release 3.0
# The stage needs the routed design of release 3.0, which its own flow builds first.
R31_START := $(R30_BUILD)/orfs/results/asap7/xcor/eco
R31_RESULTS := $(R31_BUILD)/orfs/results/asap7/xcor/eco
R31_REACH ?= 30

r31-patch: $(R31_BUILD)/patch.tcl

$(R31_BUILD)/patch.md5: $(R31_BUILD)/eco_synth/xcor.v r30-final-def FORCE
	@test -f $(R30_BUILD)/eco.done || { echo "release 3.1: no routed design of release 3.0 in $(R31_START)"; exit 1; }
	$(call fingerprint,$@,$(R30_BUILD)/synth/xcor.v $(R31_BUILD)/eco_synth/xcor.v $(R31_START)/6_final.v \
		$(R30_BUILD)/eco.md5 eco/cones.py eco/drill/patch.py,DESIGN_NAME)

$(R31_BUILD)/patch.tcl: $(R31_BUILD)/patch.md5
	@echo "release 3.1: patch on the routed design of release 3.0"
	python3 eco/drill/patch.py --old $(R30_BUILD)/synth/xcor.v --new $(R31_BUILD)/eco_synth/xcor.v \
		--routed $(R31_START)/6_final.v --def $(R31_START)/6_final.def --platform $(FLOW_HOME)/platforms/asap7 \
		--reach $(R31_REACH) --inserted 'scan_out*' --rewire --label eco --tcl $@.new --report $(R31_BUILD)/patch.txt \
		> $(R31_BUILD)/patch.log 2>&1 || { grep -v "changed endpoint\|spare spare" $(R31_BUILD)/patch.log | tail -5; exit 1; }
	@grep -v "changed endpoint" $(R31_BUILD)/patch.log
	mv $@.new $@

# Routed database of release 3.1, in the flow variant eco of its own build folder
# The layout stage reads the routed design of release 3.0 in place, named relative to its own results folder. A new
# layout removes the views, which the grade's rules then write again.
R31_RUN = $(G2_ORFS) FLOW_VARIANT=eco
R31_SOURCE = $(shell realpath -m --relative-to=$(abspath $(R31_RESULTS)) $(abspath $(R31_START)))
R31_SETTINGS := DETAILED_ROUTE_END_ITERATION PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL SKIP_REPORT_METRICS GDS_ALLOW_EMPTY
R31_SETTINGS_FILES := flow/config.mk flow/1g2/config.mk flow/2v1/config.mk flow/3v0/config.mk

$(R31_BUILD)/layout.done $(R31_BUILD)/gds.done: G2_CONFIG := flow/3v0/config.mk
$(R31_BUILD)/layout.done $(R31_BUILD)/gds.done: G2_BUILD := $(R31_BUILD)
$(R31_BUILD)/layout.done $(R31_BUILD)/gds.done: G2_ORFS_WORK := $(R31_BUILD)/orfs

r31-layout r31-final: $(R31_BUILD)/layout.done

$(R31_BUILD)/layout.md5: $(R31_BUILD)/patch.tcl FORCE
	$(call fingerprint_of,$@,$(R31_BUILD)/patch.tcl eco/drill/layout.tcl flow/checks.tcl flow/final_setup.tcl \
		flow/3v0/final_report.tcl flow/3v0/port_budgets.tcl $(G2_TIMING_FILES),$(R31_SETTINGS),$(R31_SETTINGS_FILES))

$(R31_BUILD)/layout.done: $(R31_BUILD)/layout.md5
	@echo "release 3.1: layout"
	@mkdir -p $(R31_RESULTS)
	$(R31_RUN) RUN_SCRIPT=$(abspath eco/drill/layout.tcl) RUN_LOG_NAME_STEM=eco DRILL_SOURCE=$(R31_SOURCE) \
		DRILL_PATCH_TCL=$(abspath $(R31_BUILD)/patch.tcl) ECO_LABEL=eco run > $(R31_BUILD)/eco.log 2>&1 \
		|| { tail -30 $(R31_BUILD)/eco.log; exit 1; }
	cp $(R31_START)/6_final.sdc $(R31_RESULTS)/6_final.sdc
	$(R31_RUN) do-6_report >> $(R31_BUILD)/eco.log 2>&1 || { tail -30 $(R31_BUILD)/eco.log; exit 1; }
	@grep -h "^xcor:" $(R31_BUILD)/eco.log || true
	rm -rf $(R31_BUILD)/views
	@touch $@

# DEF, GDS, netlist and SPEF of release 3.1
# The placed design and the stitch report are those of release 3.0, since the ECO moves no cell and no chain.
R31_DEF := $(R31_BUILD)/xcor_final.def
R31_GDS := $(R31_BUILD)/xcor_final.gds
R31_NETLIST := $(R31_BUILD)/xcor_final.v

r31-final-def: $(R31_DEF)

$(R31_DEF): $(R31_BUILD)/layout.done
	cp $(R31_RESULTS)/6_final.def $@

$(R31_BUILD)/gds.done: $(R31_BUILD)/layout.done scripts/gds_dates.py
	@echo "release 3.1: gds"
	$(R31_RUN) do-gds > $(R31_BUILD)/6_gds.log 2>&1 || { tail -30 $(R31_BUILD)/6_gds.log; exit 1; }
	@touch $@

r31-gds: $(R31_GDS)

$(R31_GDS): $(R31_BUILD)/gds.done
	cp $(R31_RESULTS)/6_final.gds $@
	python3 scripts/gds_dates.py $@

r31-final-netlist: $(R31_NETLIST)

$(R31_NETLIST): $(R31_BUILD)/layout.done flow/write_final_netlist.tcl
	FINAL_ODB=$(R31_RESULTS)/6_final.odb FINAL_NETLIST=$@ $(LAYOUT) flow/write_final_netlist.tcl \
		> $(R31_BUILD)/final_netlist.log 2>&1 || { tail -20 $(R31_BUILD)/final_netlist.log; exit 1; }
	@grep -h "^xcor:" $(R31_BUILD)/final_netlist.log

$(R31_BUILD)/xcor_placed.def: r30-early-def
	cp -p $(R30_BUILD)/xcor_placed.def $@

$(R31_BUILD)/scan_chains.txt: r30-scan-chains
	cp -p $(R30_BUILD)/scan_chains.txt $@

# Hand-off views, each corner in a session of its own, from constraints that name no driving cell
R31_VIEWS := $(R31_BUILD)/views
R31_VIEW_SDC_DIR := $(R31_VIEWS)/constraints
R31_VIEW_RUN = VIEW_DIR=$(R31_VIEWS) VIEW_ODB=$(R31_RESULTS)/6_final.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(LAYOUT) flow/views.tcl

r31-views: $(R31_VIEWS)/xcor.gds $(R31_VIEWS)/xcor_slow.lib $(R31_VIEWS)/xcor_fast.lib $(VIEW_MODES:%=$(R31_VIEWS)/xcor_%.sdc)

$(R31_VIEWS)/xcor.gds: $(R31_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(R31_VIEW_SDC_DIR)/xcor_1g2_func.sdc: $(CONSTRAINTS) $(G2_CONSTRAINTS) $(R31_BUILD)/layout.done
	@mkdir -p $(@D)
	cp $(CONSTRAINTS) $(G2_CONSTRAINTS) $(@D)
	sed -i '/set_driving_cell/d' $(@D)/xcor_ports.tcl

$(R31_VIEWS)/xcor_%.lib: $(R31_BUILD)/layout.done $(R31_VIEW_SDC_DIR)/xcor_1g2_func.sdc flow/views.tcl
	@echo "release 3.1: views, $* corner"
	VIEW_CORNER=$* VIEW_SDC=$(R31_VIEW_SDC_DIR)/xcor_1g2_func.sdc $(R31_VIEW_RUN) > $(R31_VIEWS)/views_$*.log 2>&1 \
		|| { tail -20 $(R31_VIEWS)/views_$*.log; exit 1; }
	@grep -h "^views:" $(R31_VIEWS)/views_$*.log

$(R31_VIEWS)/xcor.lef $(R31_VIEWS)/xcor.v $(R31_VIEWS)/xcor_slow.spef: $(R31_VIEWS)/xcor_slow.lib

$(R31_VIEWS)/xcor_fast.spef: $(R31_VIEWS)/xcor_fast.lib

$(VIEW_MODES:%=$(R31_VIEWS)/xcor_%.sdc): $(R31_VIEWS)/xcor_%.sdc: $(R31_VIEWS)/xcor_slow.lib $(G2_CONSTRAINTS) flow/views.tcl
	VIEW_CORNER=slow VIEW_MODE=$* VIEW_SDC=constraints/xcor_1g2_$*.sdc $(R31_VIEW_RUN) > $(R31_VIEWS)/views_$*.log 2>&1 \
		|| { tail -20 $(R31_VIEWS)/views_$*.log; exit 1; }
	@grep -h "^views:" $(R31_VIEWS)/views_$*.log

# Pin order table, scan chain file and spare table
# The spare table lists every spare, and the ones that the ECO uses with the net that each drives.
.PHONY: r31-handoff r31-handoff-views r31-early-def r31-scan-chains

r31-early-def: $(R31_BUILD)/xcor_placed.def

r31-scan-chains: $(R31_BUILD)/scan_chains.txt

r31-handoff: $(R31_DEF) $(R31_NETLIST) r31-views $(R31_BUILD)/scan_chains.txt
	$(MAKE) pin-order PINS_DEF=$(R31_DEF) PINS_CSV=$(R31_VIEWS)/xcor_pins.csv
	$(MAKE) scan-chain-file CHAIN_NETLIST=$(R31_NETLIST) CHAIN_REPORT=$(R31_BUILD)/scan_chains.txt \
		CHAIN_FILE=$(R31_VIEWS)/xcor_scan_chains.txt CHAIN_SPARES='spare_*'

r31-handoff-views: r31-handoff r31-gds r31-check-spares
	@mkdir -p views/3.1
	cp $(HANDOFF_VIEWS:%=$(R31_VIEWS)/%) $(R31_VIEWS)/xcor_spares.csv views/3.1/
	@cd $(R31_VIEWS) && sha256sum xcor.gds xcor.v xcor_slow.spef xcor_fast.spef $(HANDOFF_VIEWS) xcor_spares.csv

# Own checks of release 3.0 on the layout of release 3.1
# The grade's targets read the files of build/3v1 as they stand, so they never reach back into a flow there.
R31_VARS := $(subst G2_BUILD=$(R30_BUILD),G2_BUILD=$(R31_BUILD),$(subst views/3.0,views/3.1,$(subst flow/3v0/design.json,flow/3v1/design.json,\
	$(R30_VARS)))) CHECK_ONLY=1

.PHONY: r31-checks r31-sims r31-equiv r31-port-timing

r31-%:
	$(MAKE) --no-print-directory g2-$* $(R31_VARS)

r31-checks: $(R31_BUILD)/xcor_placed.def $(R31_DEF) r31-views
	$(MAKE) --no-print-directory g2-checks $(R31_VARS)

r31-sims: $(R31_NETLIST) $(R31_BUILD)/scan_chains.txt
	$(MAKE) --no-print-directory g2-sims $(R31_VARS)

# Equivalence of the final netlist with the patched RTL, the scan chains held in capture
r31-equiv: $(R31_NETLIST) r31-synth r31-rtl
	$(MAKE) -o $(R31_NETLIST) -o $(R31_BUILD)/eco_synth/xcor.v equiv EQUIV_NETLIST=$(R31_NETLIST) \
		EQUIV_DESIGN=flow/3v1/design.json EQUIV_SYNTH=$(R31_BUILD)/eco_synth EQUIV_WORK=$(R31_BUILD)/equiv/final

r31-port-timing: $(call g2_needs,r31-final r31-views)
	$(MAKE) --no-print-directory r30-port-timing CHECK_ONLY=1 PORT_BUILD=$(R31_BUILD)
# Layout picture of release 3.1, with the buffer that the ECO took over and its far loads marked
# The patch report lists the rewired pins, the taken-over buffer first.
R31_MARK_CELLS = $(shell awk '$$1 == "pin" { split($$2, name, "/"); print name[1]; exit }' $(R31_BUILD)/patch.txt)

.PHONY: r31-pictures
r31-pictures: $(R31_DEF)
	$(MAKE) pictures PICTURE_DEF=$(R31_DEF) PICTURE_PNG=doc/images/layout_3_1.png DENSITY_PNG=$(R31_BUILD)/density.png \
		PICTURE_MARK_CELLS='$(R31_MARK_CELLS)'

# Layers of the GDS that the ECO changed against release 3.0
.PHONY: r31-masks
r31-masks: $(R31_GDS) r30-gds
	@mkdir -p $(R31_BUILD)/checks
	set -o pipefail; python3 scripts/mask_diff.py $(R30_BUILD)/xcor_final.gds $(R31_GDS) | tee $(R31_BUILD)/checks/masks.txt
endif

# Spare check and table
$(eval $(call spare_targets,r31,$(R31_BUILD),views/3.1,R31_SPARE_DEF))

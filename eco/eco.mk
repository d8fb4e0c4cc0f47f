# Release 1.1: functional ECO on the routed design of release 1.0
# The patch applies to a copy of rtl/ under build/eco1/rtl, and rtl/ stays as released.

ECO1_BUILD := build/eco1
ECO1_RTL := $(ECO1_BUILD)/rtl
ECO1_PATCHES := eco/ager_quiet.patch
ECO1_RTL_SOURCES = $(patsubst rtl/%,$(ECO1_RTL)/%,$(RTL_SOURCES))

.PHONY: eco1-rtl eco1-synth

# Patched RTL; a file is rewritten only when its content changes
eco1-rtl: $(ECO1_BUILD)/rtl.md5

$(ECO1_BUILD)/rtl.md5: $(RTL_SOURCES) $(ECO1_PATCHES) FORCE
	@rm -rf $(ECO1_BUILD)/rtl.new && mkdir -p $(ECO1_BUILD)/rtl.new
	@cp -r rtl $(ECO1_BUILD)/rtl.new/
	@for p in $(ECO1_PATCHES); do patch -s -d $(ECO1_BUILD)/rtl.new -p1 --no-backup-if-mismatch < $$p || exit 1; done
	@mkdir -p $(ECO1_RTL)
	@rsync -rc --delete $(ECO1_BUILD)/rtl.new/rtl/ $(ECO1_RTL)/
	@rm -rf $(ECO1_BUILD)/rtl.new
	@cat $(ECO1_RTL_SOURCES) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi

# Resynthesis of the patched RTL with the release's script and constraints
eco1-synth: $(ECO1_BUILD)/synth/xcor.v

$(ECO1_BUILD)/synth.md5: $(ECO1_BUILD)/rtl.md5 FORCE
	$(call fingerprint,$@,$(ECO1_RTL_SOURCES) tools/synth.tcl tools/flow.mk $(CONSTRAINTS))

$(ECO1_BUILD)/synth/xcor.v: $(ECO1_BUILD)/synth.md5
	@mkdir -p $(@D)
	@echo "synthesis of the patched RTL"
	$(SYNTHESIZE) $(abspath $(@D)) constraints/xcor_func.sdc $(ECO1_RTL_SOURCES) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log
	echo "source $(abspath constraints/xcor_func.sdc)" > $(@D)/xcor.sdc

# Hand-off tables of release 1.1
.PHONY: eco1-handoff eco1-checks eco1-sims

eco1-handoff: eco1-final-def eco1-final-netlist eco1-views
	$(MAKE) pin-order PINS_DEF=$(ECO1_BUILD)/xcor_final.def PINS_CSV=$(ECO1_VIEWS)/xcor_pins.csv
	$(MAKE) scan-chain-file CHAIN_NETLIST=$(ECO1_BUILD)/xcor_final.v CHAIN_REPORT=$(FLOW_BUILD)/scan_chains.txt \
		CHAIN_FILE=$(ECO1_VIEWS)/xcor_scan_chains.txt

# Own checks of the final design, on the ECO layout
# The chains are those of release 1.0, since the ECO adds no flop. The routed layout holds no M7 blockages, so the
# routing report measures the reservation there.
ECO1_CHECK_VARS := CHECK_ONLY=1 CHECK_LOG_DIR=$(ECO1_BUILD)/checks

eco1-checks: eco1-final-def eco1-views
	$(MAKE) check-floorplan CHECK_DEF=$(ECO1_BUILD)/xcor_final.def
	$(MAKE) route-usage ROUTE_DEF=$(ECO1_BUILD)/xcor_final.def ROUTE_REPORT=$(ECO1_BUILD)/route_usage.txt
	$(MAKE) check-utilisation $(ECO1_CHECK_VARS) UTILISATION_DEF=$(ECO1_BUILD)/xcor_final.def
	$(MAKE) check-clocks $(ECO1_CHECK_VARS) CLOCK_ODB=$(ECO1_RESULTS)/6_final.odb \
		CLOCK_SPEF_SLOW=$(ECO1_VIEWS)/xcor_slow.spef CLOCK_SPEF_FAST=$(ECO1_VIEWS)/xcor_fast.spef

ECO1_SIM_VARS := SIM_BUILD=$(ECO1_BUILD)/sim SCAN_NETLIST=$(ECO1_BUILD)/xcor_final.v \
	RESET_NETLIST=$(ECO1_BUILD)/xcor_final.v MBIST_NETLIST=$(ECO1_BUILD)/xcor_final.v

eco1-sims: eco1-final-netlist $(FLOW_BUILD)/scan_chains.txt
	$(MAKE) scan-sim reset-sim mbist-sim mbist-sim-faults $(ECO1_SIM_VARS)

# Equivalence of the ECO netlist with the patched RTL, the scan chains held in capture
.PHONY: eco1-equiv
eco1-equiv: eco1-final-netlist eco1-synth
	$(MAKE) equiv EQUIV_NETLIST=$(ECO1_BUILD)/xcor_final.v EQUIV_DESIGN=eco/design.json \
		EQUIV_SYNTH=$(ECO1_BUILD)/synth EQUIV_WORK=$(ECO1_BUILD)/equiv

# Committed hand-off views of release 1.1, beside those of release 1.0
.PHONY: eco1-handoff-views
eco1-handoff-views: eco1-handoff eco1-gds
	@mkdir -p views/1.1
	cp $(HANDOFF_VIEWS:%=$(ECO1_VIEWS)/%) views/1.1/
	@cd $(ECO1_VIEWS) && sha256sum xcor.gds xcor.v xcor_slow.spef xcor_fast.spef $(HANDOFF_VIEWS)

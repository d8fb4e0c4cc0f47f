# 1.2 GHz grade: hand-off views, own checks, simulations and equivalence

G2_FINAL_ODB := $(G2_ECO_RESULTS)/6_final.odb
G2_CHECKS := $(G2_BUILD)/checks

# Prerequisites of a grade target, none with CHECK_ONLY=1
# A fault run works in a copy of the project at another path, where every stage's digest differs,
# so there the targets read the files as they stand instead of rebuilding the layout.
g2_needs = $(if $(CHECK_ONLY),,$(1))

# Settings files that the floorplan check reads, in order
G2_CHECK_CONFIG := flow/config.mk

# Constraints of each mode
# A release with constraints of its own passes them on the sub-make's command line.
G2_MODE_SDC_func ?= constraints/xcor_1g2_func.sdc
G2_MODE_SDC_mbist ?= constraints/xcor_1g2_mbist.sdc
G2_MODE_SDC_shift ?= constraints/xcor_1g2_shift.sdc

# Hand-off views, each corner in a session of its own, from constraints that name no driving cell
G2_VIEWS := $(G2_BUILD)/views
G2_VIEW_SDC_DIR := $(G2_VIEWS)/constraints
G2_VIEW_RUN = VIEW_DIR=$(G2_VIEWS) VIEW_ODB=$(G2_FINAL_ODB) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LAYOUT) flow/views.tcl

.PHONY: g2-views g2-handoff g2-handoff-views

g2-views: $(G2_VIEWS)/xcor.gds $(G2_VIEWS)/xcor_slow.lib $(G2_VIEWS)/xcor_fast.lib $(VIEW_MODES:%=$(G2_VIEWS)/xcor_%.sdc)

$(G2_VIEWS)/xcor.gds: $(G2_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(G2_VIEW_SDC_DIR)/$(notdir $(G2_MODE_SDC_func)): $(CONSTRAINTS) $(G2_CONSTRAINTS)
	@mkdir -p $(@D)
	cp $(CONSTRAINTS) $(G2_CONSTRAINTS) $(@D)
	sed -i '/set_driving_cell/d' $(@D)/xcor_ports.tcl

$(G2_VIEWS)/xcor_%.lib: $(G2_BUILD)/eco.done $(G2_VIEW_SDC_DIR)/$(notdir $(G2_MODE_SDC_func)) flow/views.tcl
	@echo "grade: views, $* corner"
	VIEW_CORNER=$* VIEW_SDC=$(G2_VIEW_SDC_DIR)/$(notdir $(G2_MODE_SDC_func)) $(G2_VIEW_RUN) > $(G2_VIEWS)/views_$*.log 2>&1 \
		|| { tail -20 $(G2_VIEWS)/views_$*.log; exit 1; }
	@grep -h "^views:" $(G2_VIEWS)/views_$*.log

$(G2_VIEWS)/xcor.lef $(G2_VIEWS)/xcor.v $(G2_VIEWS)/xcor_slow.spef: $(G2_VIEWS)/xcor_slow.lib

$(G2_VIEWS)/xcor_fast.spef: $(G2_VIEWS)/xcor_fast.lib

$(VIEW_MODES:%=$(G2_VIEWS)/xcor_%.sdc): $(G2_VIEWS)/xcor_%.sdc: $(G2_VIEWS)/xcor_slow.lib $(G2_CONSTRAINTS) flow/views.tcl
	VIEW_CORNER=slow VIEW_MODE=$* VIEW_SDC=$(G2_MODE_SDC_$*) $(G2_VIEW_RUN) > $(G2_VIEWS)/views_$*.log 2>&1 \
		|| { tail -20 $(G2_VIEWS)/views_$*.log; exit 1; }
	@grep -h "^views:" $(G2_VIEWS)/views_$*.log

# Pin order table and scan chain file
# Release 2.1 names its spare flops here, which stay off the chains.
G2_CHAIN_SPARES :=

g2-handoff: g2-final-def g2-final-netlist g2-views $(G2_BUILD)/scan_chains.txt
	$(MAKE) pin-order PINS_DEF=$(G2_DEF) PINS_CSV=$(G2_VIEWS)/xcor_pins.csv
	$(MAKE) scan-chain-file CHAIN_NETLIST=$(G2_NETLIST) CHAIN_REPORT=$(G2_BUILD)/scan_chains.txt \
		CHAIN_FILE=$(G2_VIEWS)/xcor_scan_chains.txt CHAIN_SPARES='$(G2_CHAIN_SPARES)'

# Committed hand-off views of the grade, beside those of releases 1.0 and 1.1
G2_COMMITTED_VIEWS := views/2.0

g2-handoff-views: g2-handoff g2-gds
	@mkdir -p $(G2_COMMITTED_VIEWS)
	cp $(HANDOFF_VIEWS:%=$(G2_VIEWS)/%) $(G2_COMMITTED_VIEWS)/
	@cd $(G2_VIEWS) && sha256sum xcor.gds xcor.v xcor_slow.spef xcor_fast.spef $(HANDOFF_VIEWS)

# Own checks of the final design
.PHONY: g2-checks g2-check-floorplan g2-route-usage g2-check-utilisation g2-check-clocks g2-path-classes g2-check-cells
G2_CHECK_VARS := CHECK_ONLY=1 CHECK_LOG_DIR=$(G2_CHECKS)

g2-checks: $(call g2_needs,g2-early-def g2-final-def g2-views)
	$(MAKE) g2-check-floorplan CHECK_ONLY=1
	$(MAKE) g2-route-usage CHECK_ONLY=1
	$(MAKE) g2-check-utilisation CHECK_ONLY=1
	$(MAKE) g2-check-clocks CHECK_ONLY=1
	$(MAKE) g2-path-classes CHECK_ONLY=1
	$(MAKE) g2-check-cells CHECK_ONLY=1

# Floorplan and scan targets, on the placed and on the final design
g2-check-floorplan: $(call g2_needs,$(G2_PLACED_DEF) $(G2_DEF))
	$(MAKE) check-floorplan CHECK_DEF=$(G2_PLACED_DEF) CHECK_SPARES='$(G2_CHAIN_SPARES)' CHECK_FLOW_CONFIG='$(G2_CHECK_CONFIG)'
	$(MAKE) check-floorplan CHECK_DEF=$(G2_DEF) CHECK_SPARES='$(G2_CHAIN_SPARES)' CHECK_FLOW_CONFIG='$(G2_CHECK_CONFIG)'

# Floorplan and scan targets of the placed design alone, for CI
.PHONY: g2-check-placed
g2-check-placed: $(call g2_needs,$(G2_PLACED_DEF))
	$(MAKE) check-floorplan CHECK_DEF=$(G2_PLACED_DEF) CHECK_SPARES='$(G2_CHAIN_SPARES)' CHECK_FLOW_CONFIG='$(G2_CHECK_CONFIG)'

# Upper layers and the M7 reservation of the routed design
g2-route-usage: $(call g2_needs,$(G2_DEF))
	$(MAKE) route-usage ROUTE_DEF=$(G2_DEF) ROUTE_REPORT=$(G2_CHECKS)/route_usage.txt

g2-check-utilisation: $(call g2_needs,$(G2_DEF))
	$(MAKE) check-utilisation $(G2_CHECK_VARS) UTILISATION_DEF=$(G2_DEF)

# Clock trees with the grade's constraints
# The grade holds the mean register arrivals of the two clocks within 10 ps of each other. The sign-off command
# accepts a port register within 5% of its clock's period of that clock's mean, 41.7 ps for clk, and the skew over
# all sinks of either clock is held to that. The BIST status registers are clocked early on purpose and are held to
# the 83.3 ps of reg_clk instead. The insertion delay and pair skew keep the bounds of release 1.0.
G2_CLOCK_VARS := CLOCK_ODB=$(G2_FINAL_ODB) CLOCK_SPEF_SLOW=$(G2_VIEWS)/xcor_slow.spef \
	CLOCK_SPEF_FAST=$(G2_VIEWS)/xcor_fast.spef CLOCK_SDC=$(G2_SDC) CLOCK_MEAN_LIMIT=10 CLOCK_SKEW_LIMIT=41.7 \
	CLOCK_EARLY_SINKS='u_regs.mbist_done* u_regs.mbist_fail*' CLOCK_EARLY_LIMIT=83.3

g2-check-clocks: $(call g2_needs,$(G2_BUILD)/eco.done $(G2_VIEWS)/xcor_slow.lib $(G2_VIEWS)/xcor_fast.lib)
	$(MAKE) check-clocks $(G2_CHECK_VARS) $(G2_CLOCK_VARS)

# Setup slack by path class at 833 ps, at the slow corner
# The reports are written afresh on every call, since with CHECK_ONLY=1 nothing tells them from those of an older layout.
g2-path-classes: $(PATH_MODES:%=$(G2_CHECKS)/paths_%.txt)

$(G2_CHECKS)/paths_%.txt: $(call g2_needs,$(G2_BUILD)/eco.done $(G2_VIEWS)/xcor_slow.lib) FORCE
	@mkdir -p $(@D)
	PATH_MODE=$* PATH_SDC=$(G2_MODE_SDC_$*) PATH_ODB=$(G2_FINAL_ODB) PATH_SPEF=$(G2_VIEWS)/xcor_slow.spef \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LAYOUT) scripts/path_classes.tcl > $@.log 2>&1 \
		|| { grep "^paths:" $@.log; tail -5 $@.log; exit 1; }
	mv $@.log $@
	@grep "^paths:" $@

# Cell kinds and drive margins
# The grade bars the flow's low-drive cells from the first repair of the floorplan on, keeps the specification's
# SLVT share, and holds every slew and load at the slow corner 5% inside its limit.
G2_BARRED_CELLS := *xp* *x1p*
G2_CELL_SPEF ?= $(G2_VIEWS)/xcor_slow.spef

g2-check-cells: $(call g2_needs,$(G2_BUILD)/eco.done $(G2_VIEWS)/xcor_slow.lib)
	@mkdir -p $(G2_CHECKS)
	@set -o pipefail; CHECK_ODB=$(G2_FINAL_ODB) CHECK_SPEF=$(G2_CELL_SPEF) CHECK_SDC=$(G2_SDC) \
		CELL_BARRED='$(G2_BARRED_CELLS)' CELL_SLVT_LIMIT=35 CELL_MARGIN_LIMIT=5 PLATFORM_DIR=$(CHECK_PLATFORM) \
		$(LAYOUT) scripts/check_cells.tcl 2>&1 | tee $(G2_CHECKS)/cells.log | grep --line-buffered -E "^(cells:|Error|\[ERROR)"

# Damaged copy of the final database for a bad case of the clock and cell checks
# With CASE_REPLACE=1 the copy then takes the place of the checked database, as in a fault run.
.PHONY: g2-layout-case
g2-layout-case:
	$(MAKE) layout-case CLOCK_ODB=$(G2_FINAL_ODB) CASE_DIR=$(G2_CHECKS)/cases

# Gate-level simulations of the final netlist
# The sub-make takes the stitch report as made, so it never looks behind it into the layout stages.
.PHONY: g2-sims
G2_SIMS ?= scan-sim reset-sim mbist-sim mbist-sim-faults
G2_SIM_VARS := SIM_BUILD=$(G2_BUILD)/sim SCAN_NETLIST=$(G2_NETLIST) RESET_NETLIST=$(G2_NETLIST) \
	MBIST_NETLIST=$(G2_NETLIST) SCAN_CHAIN_REPORT=$(G2_BUILD)/scan_chains.txt

g2-sims: $(call g2_needs,g2-final-netlist $(G2_BUILD)/scan_chains.txt)
	$(MAKE) -o $(G2_BUILD)/scan_chains.txt $(G2_SIMS) $(G2_SIM_VARS)

# Equivalence of the final and the placed netlist with the patched RTL, the scan chains held in capture
# The sub-makes take the netlist and the synthesis as made, so they never look behind them into the layout stages.
.PHONY: g2-equiv g2-equiv-placed g2-placed-netlist
G2_PLACED_NETLIST := $(G2_BUILD)/equiv/xcor_placed.v
G2_DESIGN := flow/1g2/design.json
G2_EQUIV_VARS := EQUIV_DESIGN=$(G2_DESIGN) EQUIV_SYNTH=$(G2_BUILD)/synth

g2-equiv: g2-final-netlist g2-synth eco1-rtl
	$(MAKE) -o $(G2_NETLIST) -o $(G2_BUILD)/synth/xcor.v equiv EQUIV_NETLIST=$(G2_NETLIST) $(G2_EQUIV_VARS) \
		EQUIV_WORK=$(G2_BUILD)/equiv/final

g2-placed-netlist: $(G2_PLACED_NETLIST)

$(G2_PLACED_NETLIST): $(G2_BUILD)/3_5_place_dp.done flow/write_netlist.tcl
	@mkdir -p $(@D)
	PLACED_ODB=$(G2_RESULTS)/3_place.odb PLACED_NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl \
		> $(@D)/placed_netlist.log 2>&1 || { tail -20 $(@D)/placed_netlist.log; exit 1; }
	@grep -h "^xcor:" $(@D)/placed_netlist.log

g2-equiv-placed: g2-placed-netlist g2-synth eco1-rtl
	$(MAKE) -o $(G2_PLACED_NETLIST) -o $(G2_BUILD)/synth/xcor.v equiv EQUIV_NETLIST=$(G2_PLACED_NETLIST) \
		$(G2_EQUIV_VARS) EQUIV_WORK=$(G2_BUILD)/equiv/placed

# Piave-XCOR build

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk
include eco/eco.mk
include eco/layout.mk
include flow/1g2/flow.mk
include flow/1g2/handoff.mk
include flow/2v1/flow.mk
include flow/3v0/flow.mk
-include tools/equiv.mk
-include model/model.mk
include flow/2v1/spares.mk
include flow/2v1/checks.mk
include flow/3v0/port_timing.mk
include flow/2v1/drill.mk
include flow/3v1/eco.mk
include flow/3v3/flow.mk
include flow/3v3/checks.mk
include flow/select_timing.mk
include atpg/atpg.mk
-include tools/atpg_sim.mk

CONFIG := signoff/xcor.toml
SIGNOFF := signoff run $(CONFIG)
ECO1_SIGNOFF := signoff run signoff/xcor_eco1.toml
G2_SIGNOFF := signoff run signoff/xcor_1g2.toml
R21_SIGNOFF := signoff run signoff/xcor_2v1.toml
R30_SIGNOFF := signoff run signoff/xcor_3v0.toml
R31_SIGNOFF := signoff run signoff/xcor_3v1.toml

.PHONY: ci bench early signoff

# Testbench, mutants and the lock, from the sources alone, for the RTL of each release
# The 1.2 GHz grade implements the RTL of release 1.1, so its own configuration needs the bench checks alone.
.PHONY: bench-1.1 bench-2.0 bench-3.1
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

bench-1.1: eco1-rtl
	$(ECO1_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench_1.1

bench-2.0: eco1-rtl
	$(G2_SIGNOFF) --only lock,design,bench --out build/signoff/bench_1g2

# Release 3.1 changes the RTL and the bench by patches, so its bench, coverage and mutants run on the patched copies.
bench-3.1: r31-rtl r31-tb
	$(R31_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench_3v1

# Release 2.1 implements the same RTL as release 2.0, whose bench run covers it, so its own configuration needs the
# lock and its design file alone.
.PHONY: design-2.1 design-3.0
design-2.1: eco1-rtl
	$(R21_SIGNOFF) --only lock,design --out build/signoff/design_2v1

design-3.0: eco1-rtl
	$(R30_SIGNOFF) --only lock,design --out build/signoff/design_3v0

# Constraints and taps on the placed design
.PHONY: early-2.0 early-2.1 early-3.0
early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff/early

early-2.0: $(G2_PLACED_DEF)
	$(G2_SIGNOFF) --early $(G2_PLACED_DEF) --out build/signoff/early_1g2

early-2.1: r21-early-def
	$(R21_SIGNOFF) --early $(R21_BUILD)/xcor_placed.def --out build/signoff/early_2v1

early-3.0: r30-early-def
	$(R30_SIGNOFF) --early $(R30_BUILD)/xcor_placed.def --out build/signoff/early_3v0

# Checks of every landing
ci: bench bench-1.1 bench-2.0 design-2.1 place check-floorplan early equiv g2-place g2-check-placed early-2.0 g2-equiv-placed \
	r21-place r21-check-placed r21-check-spares-placed early-2.1 design-3.0 r30-place r30-check-placed r30-check-spares-placed early-3.0 \
	bench-3.1 atpg-unit bench-3.3 r33-place r33-check-placed r33-check-spares-placed early-3.3 r33-equiv-placed
	@echo "ci: all checks passed"

# Full sign-off from a clean checkout: release 1.0, then the ECO of release 1.1 on its layout, then the 1.2 GHz grade
# and its releases 2.1 with spare cells, 3.0 in a smaller die and 3.3, a new layout of the repaired RTL in that die
# Each run is followed by the own checks of its final design. SIGNOFF_FLAGS=--release holds the release bars on
# release 1.0 too, and releases 1.1 to 3.3 always run with them.
# The faults of the sign-off run plant their bad cases in the placed and final layouts, the final netlist, the stitch
# report and the views, so every one of these is built first, also from an empty build folder.
# The metal-only ECO of release 3.1 and the stuck-at patterns of release 3.2 on its netlist are not needed by the
# layout of release 3.3, which starts from synthesis. They stay as the target signoff-3.1, outside make signoff.
.PHONY: signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 signoff-3.0 signoff-3.1
signoff: signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 signoff-3.0 signoff-3.3

signoff-1.0: early-def final-def gds views final-netlist pin-order scan-chain-file $(FLOW_BUILD)/scan_chains.txt
	$(SIGNOFF) $(SIGNOFF_FLAGS)
	$(MAKE) check-floorplan check-utilisation check-clocks
	$(MAKE) scan-sim reset-sim mbist-sim mbist-sim-faults
	$(MAKE) route-usage path-classes PATH_SPEF=build/signoff/xcor/parasitics/SS.spef

ECO1_SIGNOFF_FLAGS ?= --release

signoff-1.1: final-def eco1-final-def eco1-gds eco1-handoff
	$(ECO1_SIGNOFF) $(ECO1_SIGNOFF_FLAGS)
	$(MAKE) eco1-checks eco1-sims eco1-equiv

G2_SIGNOFF_FLAGS ?= --release

# The frozen start of the grade is the final layout of release 1.1.
signoff-2.0: eco1-final-def g2-early-def g2-final-def g2-gds g2-handoff g2-final-netlist $(G2_BUILD)/scan_chains.txt
	$(G2_SIGNOFF) $(G2_SIGNOFF_FLAGS)
	$(MAKE) g2-checks g2-sims g2-equiv

R21_SIGNOFF_FLAGS ?= --release

# The frozen start of release 2.1 is the final layout of release 2.0.
signoff-2.1: g2-final-def r21-early-def r21-final-def r21-gds r21-handoff r21-final-netlist r21-scan-chains r21-check-spares
	$(R21_SIGNOFF) $(R21_SIGNOFF_FLAGS)
	$(MAKE) r21-checks r21-sims r21-equiv r21-check-spares r21-status-timing

R30_SIGNOFF_FLAGS ?= --release

# The pin order of release 3.0 is held against the final layout of release 2.1.
signoff-3.0: r21-final-def r30-early-def r30-final-def r30-gds r30-handoff r30-final-netlist r30-scan-chains r30-check-spares
	$(R30_SIGNOFF) $(R30_SIGNOFF_FLAGS)
	$(MAKE) r30-checks r30-sims r30-equiv r30-check-spares r30-port-timing

R31_SIGNOFF_FLAGS ?= --release

# The frozen start of release 3.1 is the final layout of release 3.0, and the storm runs over seeds 1 to 20.
signoff-3.1: r30-final-def r31-rtl r31-tb r31-final-def r31-gds r31-handoff r31-final-netlist r31-scan-chains r31-check-spares \
	atpg-views atpg-stil
	$(R31_SIGNOFF) $(R31_SIGNOFF_FLAGS)
	$(MAKE) r31-checks r31-sims r31-equiv r31-check-spares r31-port-timing
	$(MAKE) storm-sweep STORM_RELEASE=3.1
	$(MAKE) signoff-3.2

# Release 3.2 adds the stuck-at patterns of the release 3.1 netlist, which the release 3.1 sign-off holds with its
# coverage view and planted faults. Their gate-level checks and the engine's unit tests follow it.
.PHONY: signoff-3.2
signoff-3.2: atpg-views atpg-stil
	$(MAKE) atpg-sim atpg-faults atpg-unit

# Piave-XCOR build

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk
include eco/eco.mk
include eco/layout.mk
-include tools/equiv.mk
-include model/model.mk

CONFIG := signoff/xcor.toml
SIGNOFF := signoff run $(CONFIG)
ECO1_SIGNOFF := signoff run signoff/xcor_eco1.toml

.PHONY: ci bench early signoff

# Testbench, mutants and the lock, from the sources alone, for the RTL of each release
.PHONY: bench-1.1
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

bench-1.1: eco1-rtl
	$(ECO1_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench_1.1

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff/early

# Checks of every landing
ci: bench bench-1.1 place check-floorplan early equiv
	@echo "ci: all checks passed"

# Full sign-off from a clean checkout: release 1.0, then the ECO of release 1.1 on its layout
# Each run is followed by the own checks of its final design. SIGNOFF_FLAGS=--release holds the release bars on
# release 1.0 too; release 1.1 is always run with them.
# The faults of the sign-off run plant their bad cases in the placed and final layouts, the final netlist, the stitch
# report and the views, so every one of these is built first, also from an empty build folder.
.PHONY: signoff-1.0 signoff-1.1
signoff: signoff-1.0 signoff-1.1

signoff-1.0: early-def final-def gds views final-netlist pin-order scan-chain-file $(FLOW_BUILD)/scan_chains.txt
	$(SIGNOFF) $(SIGNOFF_FLAGS)
	$(MAKE) check-floorplan check-utilisation check-clocks
	$(MAKE) scan-sim reset-sim mbist-sim mbist-sim-faults
	$(MAKE) route-usage path-classes PATH_SPEF=build/signoff/xcor/parasitics/SS.spef

ECO1_SIGNOFF_FLAGS ?= --release

signoff-1.1: final-def eco1-final-def eco1-gds eco1-handoff
	$(ECO1_SIGNOFF) $(ECO1_SIGNOFF_FLAGS)
	$(MAKE) eco1-checks eco1-sims eco1-equiv


# Piave-XCOR build

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk
include eco/eco.mk
-include eco/layout.mk
-include tools/equiv.mk
-include model/model.mk

CONFIG := signoff/xcor.toml
SIGNOFF := signoff run $(CONFIG)

.PHONY: ci bench early signoff

# Testbench, mutants and the lock, from the sources alone
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff/early

# Checks of every landing
ci: bench place check-floorplan early equiv
	@echo "ci: all checks passed"

# Full sign-off from a clean checkout, then the own checks of the final design
# A release run adds SIGNOFF_FLAGS=--release, which holds the release bars with nothing pending.
# The faults of the sign-off run plant their bad cases in the final netlist, views and layout, so these come first.
signoff: final-def gds views final-netlist pin-order scan-chain-file
	$(SIGNOFF) $(SIGNOFF_FLAGS)
	$(MAKE) check-floorplan check-utilisation check-clocks
	$(MAKE) scan-sim reset-sim mbist-sim mbist-sim-faults
	$(MAKE) route-usage path-classes PATH_SPEF=build/signoff/xcor/parasitics/SS.spef


# Piave-XCOR build

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/flow.mk
include flow/checks.mk
-include tools/equiv.mk
-include model/model.mk

CONFIG := signoff/xcor.toml
SIGNOFF := signoff run $(CONFIG)

.PHONY: ci bench early signoff picture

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
signoff: final-def gds views
	$(SIGNOFF)
	$(MAKE) check-floorplan
	$(MAKE) scan-sim reset-sim

# Layout picture for the README
picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=doc/images/layout.png \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(CHECK_LAYOUT) scripts/layout_picture.tcl

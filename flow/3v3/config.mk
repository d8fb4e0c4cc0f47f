# Piave-XCOR release 3.3 layout settings
# Release 3.3 is a new layout of the repaired RTL in the die of release 3.0, with its pins, pin order, spare
# lattice and settings, so it starts from them.
export RELEASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(RELEASE_DIR)/../3v0/config.mk

# Constraints of release 3.3
# The mbist scenes of the clock tree, global route and ECO repairs leave the collar select free.
export FLOW_SDC = $(abspath $(RELEASE_DIR)/../../constraints/xcor_3v3_func.sdc)
export MBIST_SDC = $(abspath $(RELEASE_DIR)/../../constraints/xcor_3v3_mbist.sdc)

# Piave-XCOR release 2.1 layout settings
# Release 2.1 is the 1.2 GHz grade with spare cells in its base layers, so it starts from the grade's settings.
export SPARE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SPARE_DIR)/../1g2/config.mk

# Spare cell groups, placed after the scan stitch
# Group centres lie on a staggered lattice of SPARE_PITCH (um), and groups are added until every row site lies
# within SPARE_REACH (um, x plus y) of a group centre. The specification allows 20 um to a placed cell.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SPARE_DIR)/stitch.tcl
export SPARE_PITCH = 12
export SPARE_REACH = 18

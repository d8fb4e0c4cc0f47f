# Piave-XCOR 1.2 GHz grade layout settings
# The grade starts from the settings of release 1.0 and changes only what follows.
export GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../config.mk

# Constraints at 833 ps
export FLOW_SDC = $(abspath $(GRADE_DIR)/../../constraints/xcor_1g2_func.sdc)
export MBIST_SDC = $(abspath $(GRADE_DIR)/../../constraints/xcor_1g2_mbist.sdc)
export SHIFT_SDC = $(abspath $(GRADE_DIR)/../../constraints/xcor_1g2_shift.sdc)

# Outline of release 1.1
# The grade is pin-compatible with release 1.1, so it keeps its die and core instead of sizing them from the netlist.
export DIE_AREA = 0 0 204.120 103.140
export CORE_AREA = 1.080 1.080 203.040 102.060
export GRADE_CORE_AREA = $(CORE_AREA)
export POST_SYNTH_TCL = $(GRADE_DIR)/netlist.tcl

# Don't-use list from the floorplan's first repair on
export PRE_FLOORPLAN_TCL = $(GRADE_DIR)/floorplan_setup.tcl

# Electrical repair margins, in percent of the Liberty limits
# The grade keeps 5% of slew and capacitance at the slow corner, and the sign-off extraction reads some nets
# a few percent above the flow's own.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Pins of release 1.1
export PRE_IO_PLACEMENT_TCL = $(GRADE_DIR)/pins.tcl
export GRADE_PIN_LEF = $(abspath $(GRADE_DIR)/../../views/1.1/xcor.lef)

# Useful skew of the BIST status registers, in ps before the reg_clk mean arrival
export POST_CTS_TCL = $(GRADE_DIR)/post_cts.tcl
export STATUS_CLOCK_EARLY = 50
export STATUS_REGISTER_CELL = SDFHx4_ASAP7_75t_SL

# Test mode tree repaired after the global route's own repairs
export POST_GLOBAL_ROUTE_TCL = $(GRADE_DIR)/global_route.tcl

# Register clock balance after routing
# The clock check allows 10 ps between the two clocks' mean register arrivals, and the stage aims at half of it.
export BALANCE_TARGET = 5

# Piave-XCOR layout settings

# Design
export DESIGN_NAME = xcor
export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export BUILD_DIR ?= $(abspath $(FLOW_DIR)/../build/flow)

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/xcor.v
export SDC_FILE = $(BUILD_DIR)/synth/xcor.sdc
export FLOW_SDC = $(abspath $(FLOW_DIR)/../constraints/xcor_func.sdc)
export MBIST_SDC = $(abspath $(FLOW_DIR)/../constraints/xcor_mbist.sdc)
export SHIFT_SDC = $(abspath $(FLOW_DIR)/../constraints/xcor_shift.sdc)

# Cells: LVT first, so flops, clock buffers, taps and fill are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis hand-off
export POST_SYNTH_TCL = $(FLOW_DIR)/netlist.tcl

# Floorplan
# The outline comes from the synthesized area: outline.tcl writes DIE_AREA and CORE_AREA.
-include $(BUILD_DIR)/outline.mk
export OUTLINE_UTILISATION = 0.53
export OUTLINE_ASPECT = 0.5
export MACRO_CHANNEL = 12
export MACRO_PAIR_GAP = 6
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep_registers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# Macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_check.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export M7_RESERVED_SHARE = 0.3334

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_check.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# Scan
export SCAN_CHAINS = 16

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
# The skew bound keeps the port registers within the 30 ps of their clock's mean arrival that sign-off allows on ASAP7.
export CTS_ARGS = -max_skew 30 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export CLOCK_WIRE_LAYER = M5
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Repairs aim 20 ps beyond the clock, which detailed routing and extraction took back on paths between the two clocks.
export SETUP_SLACK_MARGIN = 20

# Global route
# Detailed routing starts only without overflow and with the worst setup slack above GRT_WNS_LIMIT (ps).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
export M6_ROUTING_ADJUSTMENT = 0.0
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export GRT_WNS_LIMIT = -20

# Detailed route
# A route that has not closed after 30 rounds is stopped and the stage fails.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl
export DETAILED_ROUTE_END_ITERATION = 30

# Fill and final report
export POST_FILLCELL_TCL = $(FLOW_DIR)/fill.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export SKIP_REPORT_METRICS = 1

# GDS
# The memory model has no layout, so its cell stays empty in the GDS.
export GDS_ALLOW_EMPTY = fake.*

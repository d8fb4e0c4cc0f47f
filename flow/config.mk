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

# Cells: LVT first, so flops, clock buffers, taps and fill are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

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
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

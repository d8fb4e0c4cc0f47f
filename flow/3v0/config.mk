# Piave-XCOR release 3.0 layout settings
# Release 3.0 is release 2.1 (the 1.2 GHz grade with spare cells) in a smaller die, so it starts from its settings.
export DERIVATIVE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(DERIVATIVE_DIR)/../2v1/config.mk

# Outline
# Die and core are both twice as wide as tall. The die is 189.000 by 94.500 um (17,860.5 um2 of the 17,895 allowed),
# and the core keeps 1.08 um above and below and 2.16 um west and east: 3,420 sites of 0.054 um by 342 rows of 0.27 um.
export DIE_AREA = 0 0 189.000 94.500
export CORE_AREA = 2.160 1.080 186.840 93.420
export GRADE_CORE_AREA = $(CORE_AREA)

# Start utilisation of the plan, held by the floorplan check
export OUTLINE_UTILISATION = 0.64

# Macro rows
# The pairs keep their 12 um pin channels, where the routing is densest, and stand 2 um apart back to back, where
# no pin lies and the halos leave no rows anyway.
export MACRO_PAIR_GAP = 2

# Pins in the order of release 2.1, on its layers and at its pitch, moved onto the shorter edges
# The south pins end PIN_MACRO_CLEARANCE (um) west of the first memory, the width of its row halo.
export PRE_IO_PLACEMENT_TCL = $(DERIVATIVE_DIR)/pins.tcl
export PIN_ORDER_CSV = $(abspath $(DERIVATIVE_DIR)/../../views/2.1/xcor_pins.csv)
export GRADE_PIN_LEF = $(abspath $(DERIVATIVE_DIR)/../../views/2.1/xcor.lef)
export PIN_MACRO_CLEARANCE = 2

# Spare cell lattice
# The 12 um lattice of release 2.1 gave 51 groups on this die, 1.13% of the logic area at placement, which the
# growth of release 2.1 from placement to routing (9.6%) would take to 1.03%. A 10 um lattice keeps the spares
# near 1.3% of the final logic area.
export SPARE_PITCH = 10

# Placement density
# The same cells in 84% of the core fill 63% of the free rows at global placement, against 49% in release 2.1.
export PLACE_DENSITY = 0.70

# Clock tree stage of release 2.1, then removal of the clock buffers that it leaves without loads
export POST_CTS_TCL = $(DERIVATIVE_DIR)/post_cts.tcl

# Final report with the port budgets read as sign-off reads them
export POST_FINAL_REPORT_TCL = $(DERIVATIVE_DIR)/final_report.tcl

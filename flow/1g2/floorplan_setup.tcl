# Floorplan set-up of the 1.2 GHz grade
source $::env(FLOW_DIR)/keep_registers.tcl

# Bar the flow's don't-use cells before the floorplan's timing repair
# The stock floorplan step repairs timing before any stage applies the list, which left 1,277 low-drive cells in
# the release 1.0 layout.
set_dont_use $::env(DONT_USE_CELLS)
flow_note "floorplan: don't-use list applied before the first repair"

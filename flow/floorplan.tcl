# Floorplan stage
source $::env(FLOW_DIR)/checks.tcl

source $::env(FLOW_DIR)/scan_swap.tcl

check_constraints
write_stage_def 2_1_floorplan

# Global placement stage
source $::env(FLOW_DIR)/checks.tcl

source $::env(FLOW_DIR)/scan_enable.tcl

check_constraints
check_macros
check_supplies -floorplanning
write_stage_def 3_3_place_gp

# Macro placement stage
source $::env(FLOW_DIR)/checks.tcl

check_macros
write_stage_def 2_2_floorplan_macro

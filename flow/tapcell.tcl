# Tap cell stage
source $::env(FLOW_DIR)/checks.tcl

write_stage_def 2_3_floorplan_tapcell

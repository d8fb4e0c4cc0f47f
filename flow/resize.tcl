# Repair stage
source $::env(FLOW_DIR)/checks.tcl

write_stage_def 3_4_place_resized

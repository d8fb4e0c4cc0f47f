# Filler stage
source $::env(FLOW_DIR)/checks.tcl

check_placement -verbose
write_stage_def 5_3_fillcell

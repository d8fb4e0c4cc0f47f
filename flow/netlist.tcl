# Netlist stage
source $::env(FLOW_DIR)/checks.tcl

check_constraints
source $::env(FLOW_DIR)/outline.tcl
write_stage_def 1_synth

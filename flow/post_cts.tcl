# Clock tree stage
source $::env(FLOW_DIR)/checks.tcl

# Time the ports against the built tree
# The port budgets count from the mean clock arrival, so the constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair hold on the scan shift paths
# The functional constraints leave the SI checks out; they are timed here for hold alone, with the same clocks that shift uses.
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

# Repair setup and hold in function
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
write_stage_def 4_1_cts

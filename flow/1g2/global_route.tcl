# Global route stage of the 1.2 GHz grade
source $::env(FLOW_DIR)/checks.tcl

# Repair the test_mode tree with test_mode free, after the stage's own repairs
# Every mode holds test_mode by case analysis, so no repair sees the slew of its tree, while the sign-off check
# reads slew on held nets too. The timing repairs rebuild that tree up to this stage, and the first routed trial
# left an inverter on it at 368 ps against the 320 ps limit.
global_route -start_incremental
set_mode func
unset_case_analysis [get_ports test_mode]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
flow_note "scan: test_mode tree repaired with test_mode free"

source $::env(FLOW_DIR)/global_route.tcl

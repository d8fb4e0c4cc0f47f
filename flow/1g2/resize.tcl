# Repair stage of the 1.2 GHz grade
source $::env(FLOW_DIR)/checks.tcl

# Repair the test_mode tree with test_mode free
# Every mode holds test_mode by case analysis, so no repair sees the slew of its tree, while the sign-off check
# reads slew on held nets too. The first routed trial had an inverter on that tree at 368 ps against the 320 ps limit.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
flow_note "scan: test_mode tree repaired with test_mode free"

write_stage_def 3_4_place_resized

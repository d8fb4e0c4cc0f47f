# Final report, with port budgets as sign-off reads them
source $::env(FLOW_DIR)/checks.tcl

# Read the extracted parasitics for each scene
# One read without a corner leaves the fast corner with the slow one's reading of some nets.
add_test_modes
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

# Read the port budgets as sign-off reads them
source [file join [file dirname [info script]] port_budgets.tcl]
restate_port_budgets

report_clock_trees
report_corners final
report_cells final
report_check_types -max_slew -max_capacitance -max_fanout -violators

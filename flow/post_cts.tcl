# Clock tree stage
source $::env(FLOW_DIR)/checks.tcl

# Time the ports against the built tree
# The port budgets count from the mean clock arrival, so the constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Delay the register clock tree to the core clock tree
# The tree builder balances each clock on its own, and the small reg_clk tree ends over 100 ps before the clk tree.
# Every path between the two clocks would pay that as skew, so buffers at the reg_clk port make up the difference.
set block [ord::get_db_block]
set corner [[lindex [sta::scenes] 0] name]
set step 0
while {$step < 24} {
    set late [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival reg_clk $corner]}]
    if {$late < 8.0} break
    set root [[$block findBTerm reg_clk] getNet]
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net [get_nets [$root getName]] \
        -buffer_name reg_clk_delay_$step -net_name reg_clk_delayed_$step
    estimate_parasitics -placement
    incr step
}
flow_note [format "clocks: reg_clk delayed by %d buffers, mean arrival %+.1f ps from that of clk at the %s corner" \
    $step [expr {-$late}] $corner]
detailed_placement
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair the test modes
# The cells that these repairs add lie on no functional path, so they are kept from the buffer removal of later repairs.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
add_test_modes
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set test_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend test_cells [$inst getName] }
}
if {[llength $test_cells]} { set_dont_touch [get_cells $test_cells] }
flow_note "scan: [llength $test_cells] cells added for test mode slew and hold, kept"

# Repair setup and hold in every mode
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the trees and the slack
estimate_parasitics -placement
report_clock_trees
report_corners cts
report_cells cts
write_stage_def 4_1_cts

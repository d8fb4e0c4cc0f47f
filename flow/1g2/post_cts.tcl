# Clock tree stage of the 1.2 GHz grade
source $::env(FLOW_DIR)/post_cts.tcl

# Clock the BIST status registers early
# mbist_done and mbist_fail have 1.6 ns of the 1,667 ps reg_clk period outside the block, which leaves 39 ps after
# the uncertainty, less than a register and a port buffer take at SS. The two registers get a clock branch of their
# own that arrives STATUS_CLOCK_EARLY before the mean of the reg_clk registers (useful skew), within the 5% of the
# period, 83 ps, that a port register may lie from that mean, and they take the strongest SLVT scan flop.
# Late arrivals alone are compared, which are those of the slow corner, since a pin's early arrival is the fast corner's.
proc late_mean {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set mean [late_mean [all_registers -clock reg_clk -clock_pins]]
set wanted [expr {$mean - $::env(STATUS_CLOCK_EARLY)}]
set status {}
foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.mbist_(done|fail)\M} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} { lappend status $inst }
}
if {[llength $status] != 2} {
    utl::error FLW 980 "found [llength $status] BIST status registers, not 2"
}
foreach inst $status {
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$::env(STATUS_REGISTER_CELL)]
}
set status_pins [lmap inst $status { get_pins [$inst getName]/CLK }]

# Start the branch at the latest net of the reg_clk tree that arrives before the wanted time
# Only buffer outputs qualify, since a clock gate's output stops whenever its enable is low.
set tap ""
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$output getMTerm] getName]]
    if {![llength $pin] || "reg_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $wanted && ($tap eq "" || $arrival > [lindex $tap 0])} { set tap [list $arrival [$output getNet]] }
}
if {$tap eq ""} {
    utl::error FLW 981 "no reg_clk tree net arrives before [format %.1f $wanted] ps"
}
foreach inst $status {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [lindex $tap 1]
}
estimate_parasitics -placement

# Add buffers to the branch until it reaches the wanted time, each of the size and Vt that comes nearest
set step 0
while {[late_mean $status_pins] < $wanted - 5.0 && $step < 6} {
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $status_pins \
        -buffer_name status_clock_$step -net_name status_clock_$step]
    set best ""
    foreach size {2 3 4 5 6f} {
        foreach vt {R L SL} {
            replace_cell $buffer [get_lib_cells */BUFx${size}_ASAP7_75t_$vt]
            estimate_parasitics -placement
            set gap [expr {abs([late_mean $status_pins] - $wanted)}]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap BUFx${size}_ASAP7_75t_$vt] }
        }
    }
    replace_cell $buffer [get_lib_cells */[lindex $best 1]]
    estimate_parasitics -placement
    incr step
}
flow_note [format "clocks: BIST status registers on a branch of %d buffers from %s, at %.1f ps, %.1f ps before the reg_clk mean of %.1f ps" \
    $step [[lindex $tap 1] getName] [late_mean $status_pins] [expr {$mean - [late_mean $status_pins]}] $mean]

# Give the scan inputs that follow the status registers a buffer of their own
# In shift those scan inputs see the early data, and a hold buffer on the shared output net would slow the pins.
set scan_loads {}
foreach inst $status {
    foreach pin [get_fanout -from [get_pins [$inst getName]/QN] -endpoints_only -flat] {
        if {[string match */SI [get_full_name $pin]]} { lappend scan_loads $pin }
    }
}
foreach pin $scan_loads {
    set name [regsub -all {[^A-Za-z0-9_]} [get_name [get_cells -of_objects $pin]] _]
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $pin -buffer_name status_scan_$name -net_name status_scan_$name
}
flow_note "scan: [llength $scan_loads] scan inputs after the status registers buffered apart"

# Repair hold and then setup again with the status registers moved
# The scan flops that follow a status register on its chain now see its data early in shift.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the trees and the slack
estimate_parasitics -placement
report_clock_trees
report_corners cts
report_cells cts
write_stage_def 4_1_cts

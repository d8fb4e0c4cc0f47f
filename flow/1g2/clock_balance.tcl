# Register clock balance on the routed design
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl

# Load the routed design of the main flow with its parasitics
set routed ../$::env(BALANCE_SOURCE_VARIANT)
load_design $routed/6_final.odb $routed/6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/$routed/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Offset of the reg_clk registers' mean arrival from that of clk, in ps, at each corner
proc offsets {} {
    set result {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        lappend result [expr {[mean_clock_arrival reg_clk $corner] - [mean_clock_arrival clk $corner]}]
    }
    return $result
}

proc worst_offset {values} {
    tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }]
}

# Find the delay buffers that the tree stage put at the reg_clk port
set block [ord::get_db_block]
set chain {}
foreach inst [$block getInsts] {
    if {[string match reg_clk_delay_* [$inst getName]]} { lappend chain $inst }
}
if {![llength $chain]} {
    utl::error FLW 970 "no reg_clk delay buffers in the routed design"
}
set start [offsets]
flow_note [format "balance: reg_clk mean arrival %s ps from that of clk at %s, %d delay buffers" \
    [join [lmap value $start { format %+.1f $value }] " and "] [join [lmap scene [sta::scenes] { $scene name }] " and "] [llength $chain]]

# Swap the threshold voltage of one delay buffer at a time while that brings both corners closer
# Every Vt of a cell has the same footprint and pins, so the routing stays as it is. A faster buffer
# makes reg_clk earlier, a slower one later.
set target $::env(BALANCE_TARGET)
set current $start
set swaps 0
while {[worst_offset $current] > $target} {
    set best ""
    set best_worst [worst_offset $current]
    foreach inst $chain {
        set master [[$inst getMaster] getName]
        regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt
        foreach other {L R SL} {
            if {$other eq $vt} continue
            replace_cell [get_cells [$inst getName]] [get_lib_cells */$stem$other]
            set trial [worst_offset [offsets]]
            if {$trial < $best_worst - 0.5} {
                set best_worst $trial
                set best [list $inst $stem$other]
            }
            replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
        }
    }
    if {$best eq ""} break
    lassign $best inst master
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
    incr swaps
    set current [offsets]
    flow_note [format "balance: %s now %s, offsets %s ps" [$inst getName] $master \
        [join [lmap value $current { format %+.1f $value }] " and "]]
}
flow_note [format "balance: %d swaps, worst offset %.1f ps (target %s ps)" $swaps [worst_offset $current] $target]

# Hand the result to the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$routed/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
flow_note "balance: wrote 6_1_fill.odb"

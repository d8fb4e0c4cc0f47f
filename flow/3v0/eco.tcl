# ECO on the routed design, with port budgets as sign-off reads them
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl

# Load the routed design of the main flow
# The loader reads from the results folder of this variant, so the main flow's results are named relative to it.
set routed ../$::env(ECO_SOURCE_VARIANT)
load_design $routed/6_final.odb $routed/6_final.sdc

# Bar the cells that the flow bars
# The loader reads the libraries without the flow's don't-use list, which the repairs below must keep to.
set_dont_use $::env(DONT_USE_CELLS)
add_test_modes
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/$routed/6_final.spef
}

# Read the port budgets as sign-off reads them
source [file join [file dirname [info script]] port_budgets.tcl]
restate_port_budgets
report_corners "eco start"

# Count what the ECO must mend
source $::env(FLOW_DIR)/violations.tcl

proc note_violations {found when} {
    flow_note "eco: [dict get $found setup] setup, [dict get $found hold] hold and [dict get $found limits] limit violations $when"
}

# Note each instance's cell and each net's pin count
proc snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    set pins [dict create]
    foreach net [$block getNets] {
        dict set pins [$net getName] [llength [$net getITerms]]
    }
    return [list $cells $pins]
}

set block [ord::get_db_block]
lassign [snapshot $block] start_cells start_pins
set found [violations]
note_violations $found "on the routed design"

# Repair in rounds on fresh parasitics
# A round that leaves the worst setup slack no better ends the ECO.
set round 0
set worst [sta::worst_slack -max]
while {[tcl::mathop::+ {*}[dict values $found]] && $round < 3} {
    incr round
    lassign [snapshot $block] before pins_before

    # Take the fillers out and open the routing for changes
    remove_fillers
    global_route -start_incremental

    # Repair each kind only where it fails
    # Hold repair runs without margin, so that endpoints that meet hold are not padded.
    if {[dict get $found limits]} { repair_design -slew_margin 10 -cap_margin 10 }
    if {[dict get $found setup]} { repair_timing -setup -setup_margin 5 -verbose }
    if {[dict get $found hold]} { repair_timing -hold -hold_margin 0 -verbose }

    # Place the new and resized cells
    # The cells that kept their place and size are locked, so the rest of the routing stays as it is.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[dict get $before $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Route the changed nets again
    # A net of a new, resized or moved cell loses its old wiring, as does a net that a removed buffer left with
    # another pin count, and the router starts from new guides.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || ([dict exists $pins_before $name] && [dict get $pins_before $name] == [llength [$net getITerms]])} continue
        dict set touched $name $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    flow_note "eco: round $round, [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
    set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
    foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} { lappend route_args $option $::env($variable) }
    }
    eco_detailed_route $route_args $::env(REPORTS_DIR)/eco_route_drc.rpt

    # Fill the rows again and join the supplies
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    # Time the result on fresh parasitics
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    restate_port_budgets
    report_corners "eco round $round"
    set found [violations]
    note_violations $found "left after round $round"
    set previous $worst
    set worst [sta::worst_slack -max]
    if {$worst <= $previous && [dict get $found setup]} break
}

# List what the ECO changed
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        if {![string match FILLER* $name]} { incr added }
    } elseif {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed 0
dict for {name master} $start_cells {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name]} { incr removed }
}
flow_note "eco: $round rounds, $added cells added, $resized resized, $removed removed"

# Hand the result to the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$routed/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
flow_note "eco: wrote 6_1_fill.odb"

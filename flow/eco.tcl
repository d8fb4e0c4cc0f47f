# ECO on the routed design
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl

# Load the routed design of the main flow
# The loader reads from the results folder of this variant, so the main flow's results are named relative to it.
set routed ../$::env(ECO_SOURCE_VARIANT)
load_design $routed/6_final.odb $routed/6_final.sdc
add_test_modes
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/$routed/6_final.spef
}
report_corners "eco start"

# Count what the ECO must mend
# Setup and hold in every mode and corner, and slew, capacitance and fanout.
proc violations {} {
    set count 0
    foreach scene [sta::scenes] {
        foreach side {max min} {
            with_output_to_variable text {
                report_checks -scenes [$scene name] -path_delay $side -format end -group_path_count 1000000 -slack_max 0
            }
            incr count [regexp -all {\(VIOLATED\)} $text]
        }
    }
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    incr count [regexp -all -line {^\S+\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $text]
    return $count
}

# Note each instance and its cell before the edits
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set found [violations]
flow_note "eco: $found violations on the routed design"

if {$found} {
    # Take the fillers out and open the routing for changes
    remove_fillers
    global_route -start_incremental

    # Repair on the extracted parasitics, then place the new cells
    # Only new and resized cells move, so the rest of the routing stays as it is.
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 5 -sequence "unbuffer,sizeup,swap,buffer" -verbose
    repair_timing -hold -hold_margin 5 -verbose
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    # Route the changed nets again
    # A net whose pins moved or changed cell loses its old wiring, and the router starts from new guides.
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
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    flow_note "eco: [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
    set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
    foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} { lappend route_args $option $::env($variable) }
    }
    detailed_route {*}$route_args

    # Fill the rows again and join the supplies
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    # Time the result on fresh parasitics
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    report_corners "eco end"
    flow_note "eco: [violations] violations left"
}

# List what the ECO changed
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        if {![string match FILLER* $name]} { incr added }
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed 0
dict for {name master} $before {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name]} { incr removed }
}
flow_note "eco: $added cells added, $resized resized, $removed removed"

# Hand the result to the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$routed/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
flow_note "eco: wrote 6_1_fill.odb"

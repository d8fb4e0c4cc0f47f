# Release 1.1 layout ECO
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl

proc eco_note {text} {
    flow_note "eco1: $text"
}

# Load the routed design of release 1.0
# The loader reads from the results folder of this variant, so the source variant is named relative to it.
set routed ../$::env(ECO_SOURCE_VARIANT)
load_design $routed/6_final.odb $routed/6_final.sdc
add_test_modes
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/$routed/6_final.spef
}
report_corners "eco1: start"
set_dont_use $::env(DONT_USE_CELLS)

# Read the changed endpoints and their new cones
source $::env(ECO1_CONES)
set db [ord::get_db]
set block [ord::get_db_block]
eco_note "endpoints changed: [llength $eco1_endpoints]"

# Note each instance's cell, place and orientation, and each net's pins
proc snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        dict set pins [$net getName] [lsort $names]
    }
    return [list $cells $pins]
}

lassign [snapshot $block] start_cells start_pins
set start_touch [dict create]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { dict set start_touch [$inst getName] 1 }
}

# Find a net of the cone lists in the database
# An input port is read behind its port buffer, where the release's own logic reads it.
proc cone_net {block reference} {
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
            return $net
        }
        register - macro - gate {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { utl::error FLW 970 "eco1: no instance $name in the routed design" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { utl::error FLW 971 "eco1: $name/$pin has no net" }
            return $net
        }
        port {
            set net [[$block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} { return [[$buffer findITerm Y] getNet] }
            }
            return $net
        }
    }
    utl::error FLW 972 "eco1: unknown net reference $reference"
}

# Take the fillers out and open the routing for changes
remove_fillers
global_route -start_incremental

# Make the new cells
foreach entry $eco1_pins {
    lassign [lindex $entry 2] kind name
    if {$kind eq "net" && [$block findNet $name] ne "NULL"} { utl::error FLW 975 "eco1: net $name exists already" }
}
foreach entry $eco1_cells {
    lassign $entry name master_name
    if {[$block findInst $name] ne "NULL"} { utl::error FLW 973 "eco1: instance $name exists already" }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 974 "eco1: no cell $master_name" }
    odb::dbInst_create $block $master $name
}
foreach entry $eco1_pins {
    lassign $entry name pin reference
    [[$block findInst $name] findITerm $pin] connect [cone_net $block $reference]
}

# Connect each changed endpoint to its new cone
set old_nets {}
foreach entry $eco1_endpoints {
    lassign $entry target reference
    lassign $target kind name pin
    if {$kind eq "port"} { utl::error FLW 976 "eco1: output port $name is a changed endpoint, which this script does not connect" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 970 "eco1: no instance $name in the routed design" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { lappend old_nets [$old getName] }
    $iterm disconnect
    $iterm connect [cone_net $block $reference]
}

# Remove the gates that drive nothing any more
# Only logic and buffers go, from the old endpoint nets back, and registers, clock gates and macros stay.
# The queue holds net names, since a net can be queued twice and destroyed in between.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}
set removed {}
set queue $old_nets
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [loads $net]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]} continue
        set live 0
        set inputs {}
        foreach pin [$inst getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
            if {[$pin isOutputSignal]} {
                if {[loads $pin_net]} { set live 1 }
            } else {
                lappend inputs [$pin_net getName]
            }
        }
        if {$live} continue
        set outputs [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? [$pin getNet] : "NULL"} }]
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach output $outputs {
            if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
        }
        lappend queue {*}$inputs
        break
    }
}
eco_note "[llength $removed] dead cells removed"

# Place each new cell at the mean of the pins it connects
# Fixed pins are the drivers of the register, macro and port nets, and the endpoints. The new cells
# pull on each other through their own nets, so a few passes let the chains settle between them.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { lappend new_cells $inst }
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc mean {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points { lindex $point 0 }]] / $count}] \
        [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points { lindex $point 1 }]] / $count}]
}

set anchors [dict create]
set links [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    dict set anchors $name {}
    dict set links $name {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $start_cells [$other_inst getName]]} {
                if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                    dict lappend anchors $name [centre [$other getBBox]]
                }
            } else {
                dict lappend links $name [$other_inst getName]
            }
        }
    }
}
set core [$block getCoreArea]
set places [dict create]
foreach name [dict keys $anchors] {
    set points [dict get $anchors $name]
    dict set places $name [if {[llength $points]} { mean $points } else { centre $core }]
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach name [dict keys $anchors] {
        set points [concat [dict get $anchors $name] [lmap other [dict get $links $name] { dict get $places $other }]]
        if {[llength $points]} { dict set places $name [mean $points] }
    }
}
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Lock the start cells where they stand
proc lock_start {block start_cells} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock_start {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Legalize the new cells around them
set locked [lock_start $block $start_cells]
detailed_placement
unlock_start $locked
eco_note "[llength $new_cells] new cells placed"

# Keep the start cells and the nets that gain no new pins out of the repairs
proc hold_start {block start_cells start_pins} {
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [$net isDoNotTouch] || ![dict exists $start_pins $name]} continue
        set open 0
        foreach iterm [$net getITerms] {
            if {![dict exists $start_cells [[$iterm getInst] getName]]} { set open 1; break }
        }
        if {$open} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    return $held
}

proc release_start {held} {
    foreach object $held { $object setDoNotTouch 0 }
}

# Count what the repairs must mend
source $::env(FLOW_DIR)/violations.tcl

# Repair each kind only where it fails, and legalize what the repairs added or resized
# The start cells stay locked and untouched throughout, so only new cells are sized, buffered or moved.
proc repair {block start_cells start_pins found} {
    set locked [lock_start $block $start_cells]
    set held [hold_start $block $start_cells $start_pins]
    if {[dict get $found limits]} { repair_design -slew_margin 10 -cap_margin 10 }
    if {[dict get $found setup]} { repair_timing -setup -setup_margin 5 -verbose }
    if {[dict get $found hold]} { repair_timing -hold -hold_margin 0 -verbose }
    detailed_placement
    release_start $held
    unlock_start $locked
}

# Repair the new nets on placement estimates before the first route
# The new nets have no wires yet, so the extracted parasitics of the release would leave them without load.
estimate_parasitics -placement
set found [violations]
eco_note "[dict get $found setup] setup, [dict get $found hold] hold and [dict get $found limits] limit violations on placement estimates"
repair $block $start_cells $start_pins $found

# Route the changed nets again
# A net of a new, resized or moved cell loses its old wiring, as does a net whose pins changed, and the
# router starts from new guides.
set rerouted [dict create]
proc route_changes {block cells pins} {
    upvar rerouted rerouted
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lrange [dict get $cells $name] 0 3] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set names [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        if {[dict exists $pins $name] && [dict get $pins $name] eq $names} continue
        dict set touched $name $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set rerouted $name 1
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt
    set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
    foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} { lappend route_args $option $::env($variable) }
    }
    detailed_route {*}$route_args

    # Route again from the wiring where violations are left
    set passes 1
    while {[route_violations] && $passes < 3} {
        detailed_route {*}$route_args
        incr passes
    }
    return [dict size $touched]
}

# Count the router's violations
proc route_violations {} {
    set count 0
    set handle [open $::env(REPORTS_DIR)/eco1_route_drc.rpt]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $handle
    return $count
}

# Time the layout on extracted parasitics of every scene
proc extract {stage} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco1.spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $::env(RESULTS_DIR)/eco1.spef
    }
    report_corners "eco1: $stage"
}

set count [route_changes $block $start_cells $start_pins]
set drc [route_violations]
eco_note "first route: $count nets routed again, $drc router violations"
extract "first route"
set found [violations]
eco_note "[dict get $found setup] setup, [dict get $found hold] hold and [dict get $found limits] limit violations after the first route"

# Repair in rounds on extracted parasitics
# A round that leaves the worst setup slack no better ends the repairs.
set round 0
set worst [sta::worst_slack -max]
while {[tcl::mathop::+ {*}[dict values $found]] && $round < 3} {
    incr round
    lassign [snapshot $block] round_cells round_pins
    global_route -start_incremental
    repair $block $start_cells $start_pins $found
    set count [route_changes $block $round_cells $round_pins]
    set drc [route_violations]
    eco_note "round $round: $count nets routed again, $drc router violations"
    extract "round $round"
    set found [violations]
    eco_note "[dict get $found setup] setup, [dict get $found hold] hold and [dict get $found limits] limit violations after round $round"
    set previous $worst
    set worst [sta::worst_slack -max]
    if {$worst <= $previous && [dict get $found setup]} break
}

# Fill the rows again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Restore the release's own marks
foreach inst [$block getInsts] {
    $inst setDoNotTouch [dict exists $start_touch [$inst getName]]
}

# Compare the result with the start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name]} continue
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
set removed {}
foreach name [dict keys $start_cells] {
    if {![string match FILLER* $name] && [$block findInst $name] eq "NULL"} { lappend removed $name }
}
eco_note "endpoints changed: [llength $eco1_endpoints], cells added: $added, removed: [llength $removed], resized: $resized, moved: $moved"

# List the removed cells for the sign-off configuration
set handle [open $::env(RESULTS_DIR)/eco1_removed.txt w]
puts $handle [join [lsort $removed] \n]
close $handle
eco_note "nets rerouted: [dict size $rerouted]"
report_corners "eco1: final"
eco_note "router DRC count: $drc"
if {$moved || $resized} { utl::error FLW 977 "eco1: $moved start cells moved and $resized resized" }
if {$drc} { utl::error FLW 978 "eco1: the route left $drc violations, see eco1_route_drc.rpt" }
set found [violations]
eco_note "[dict get $found setup] setup, [dict get $found hold] hold and [dict get $found limits] limit violations left"

# Hand the result to the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$routed/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
eco_note "wrote 6_1_fill.odb"

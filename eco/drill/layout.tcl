# Metal-only ECO on a routed design
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl

# Name the stage in its messages, the drill unless told otherwise
set ::eco_label [expr {[info exists ::env(ECO_LABEL)] ? $::env(ECO_LABEL) : "drill"}]

proc drill_note {text} {
    flow_note "$::eco_label: $text"
}

# Load the routed design and its parasitics
# The loader reads from the results folder of this variant, so the routed design is named relative to it.
set routed $::env(DRILL_SOURCE)
load_design $routed/6_final.odb $routed/6_final.sdc
add_test_modes
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/$routed/6_final.spef
}
report_corners "$::eco_label: start"

# Read the patch
source $::env(DRILL_PATCH_TCL)
set block [ord::get_db_block]
drill_note "[llength $drill_spares] spares, [llength $drill_pins] pins to rewire"

# Note each instance's cell, place and orientation
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Find a net of the patch
proc patch_net {block reference} {
    lassign $reference kind name pin
    switch $kind {
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { utl::error FLW 980 "$::eco_label: no instance $name in the routed design" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { utl::error FLW 981 "$::eco_label: $name/$pin has no net" }
            return $net
        }
        port {
            return [[$block findBTerm $name] getNet]
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} { utl::error FLW 982 "$::eco_label: no net $name in the routed design" }
            return $net
        }
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
            return $net
        }
    }
    utl::error FLW 983 "$::eco_label: unknown net reference $reference"
}

# Find a pin of the patch
proc patch_iterm {block name pin} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 980 "$::eco_label: no instance $name in the routed design" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 984 "$::eco_label: $name has no pin $pin" }
    return $iterm
}

# Free a cell or net of its dont-touch mark for the edit, and note it for the restore
set held {}
proc release_mark {object} {
    upvar held held
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}

# Collect what the touched paths run through and end at
# The patch taps nets of the release, whose drivers carry the paths through them, and its new pins end paths.
proc watch_points {block} {
    upvar drill_pins drill_pins
    set through {}
    set ends {}
    foreach entry $drill_pins {
        lassign $entry name pin reference
        set iterm [patch_iterm $block $name $pin]
        if {![$iterm isOutputSignal]} { lappend ends [list $name $pin] }
        switch [lindex $reference 0] {
            port { lappend ends [list port [lindex $reference 1]] }
            pin { lappend through [lrange $reference 1 2] }
        }
    }
    return [list [lsort -unique $through] [lsort -unique $ends]]
}

# Find the timer's pins and ports of a list
proc sta_points {block points} {
    set found {}
    foreach entry $points {
        lassign $entry name pin
        if {$name eq "port"} {
            lappend found {*}[get_ports -quiet $pin]
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} continue
        set pin [sta::db_to_sta_pin [$inst findITerm $pin]]
        if {$pin ne ""} { lappend found $pin }
    }
    return $found
}

# Report the worst setup and hold slack of the touched paths at every scene
# Paths through the tapped nets of the release and paths to the patch's own endpoints are given apart.
proc report_touched {block points stage} {
    lassign $points through ends
    set groups [list tapped -through [sta_points $block $through] new -to [sta_points $block $ends]]
    set worst ""
    foreach scene [sta::scenes] {
        set figures {}
        foreach {label option objects} $groups {
            foreach side {max min} {
                set slacks {}
                if {[llength $objects]} {
                    with_output_to_variable text {
                        report_checks -scenes [$scene name] -path_delay $side $option $objects -format end -group_path_count 1
                    }
                    set slacks [lmap {all value} [regexp -all -inline {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] { set value }]
                }
                lappend figures [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
            }
        }
        lassign $figures tapped_setup tapped_hold new_setup new_hold
        drill_note "$stage: [$scene name] tapped nets setup $tapped_setup, hold $tapped_hold ps; new endpoints setup $new_setup, hold $new_hold ps"
        foreach figure [list $tapped_setup $new_setup] {
            if {$figure ne "none" && ($worst eq "" || $figure < $worst)} { set worst $figure }
        }
    }
    return $worst
}

set watched [watch_points $block]
report_touched $block $watched "start"

# Open the routing for changes
global_route -start_incremental

# Free the spares, the cells whose pins change and the tie nets of the edits from their marks
set rerouted [dict create]
foreach entry $drill_spares {
    release_mark [$block findInst [lindex $entry 0]]
}
foreach entry [concat $drill_disconnects $drill_pins] {
    lassign $entry name pin
    set iterm [patch_iterm $block $name $pin]
    release_mark [$iterm getInst]
    release_mark [$iterm getNet]
}
set targets {}
foreach entry $drill_pins {
    set net [patch_net $block [lindex $entry 2]]
    release_mark $net
    lappend targets $net
}

# Take the old drivers off the ports that the patch drives
foreach entry $drill_disconnects {
    lassign $entry name pin
    set iterm [patch_iterm $block $name $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set rerouted [$net getName] $net }
    $iterm disconnect
}

# Rewire the pins of the patch
foreach entry $drill_pins net $targets {
    lassign $entry name pin
    set iterm [patch_iterm $block $name $pin]
    set old [$iterm getNet]
    if {$old eq $net} continue
    if {$old ne "NULL"} {
        dict set rerouted [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set rerouted [$net getName] $net
}
drill_note "[dict size $rerouted] nets change their pins"

# Route the changed nets again
# A net whose pins changed loses its wiring, and the router starts from new guides.
proc route_again {nets report} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/drill_congestion.rpt
    set route_args [list -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
    foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} { lappend route_args $option $::env($variable) }
    }
    detailed_route {*}$route_args
    set count 0
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $handle
    return $count
}

set drc [route_again $rerouted $::env(REPORTS_DIR)/drill_route_drc.rpt]
drill_note "first route: [dict size $rerouted] nets routed again, $drc router violations"

# Time the layout on extracted parasitics of every scene
proc extract {stage} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/drill.spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $::env(RESULTS_DIR)/drill.spef
    }
    report_corners "$::eco_label: $stage"
}

extract "first route"
report_touched $block $watched "first route"

# Find the worst hold slack of a pin over all scenes
proc hold_slack {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    set worst ""
    foreach scene [sta::scenes] {
        with_output_to_variable text {
            report_checks -scenes [$scene name] -path_delay min -to $pin -format end -group_path_count 1
        }
        foreach {all value} [regexp -all -inline {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] {
            if {$worst eq "" || $value < $worst} { set worst $value }
        }
    }
    return $worst
}

# Free spare buffers, nearest first
proc free_buffers {block x y} {
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_g\d+_buf\d+$} [$inst getName]]} continue
        if {[[$inst findITerm Y] getNet] ne "NULL"} continue
        lassign [$inst getLocation] bx by
        lappend found [list [expr {abs($bx - $x) + abs($by - $y)}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Delay a new path that misses hold with a spare buffer before its endpoint
# Only the pins that the patch drives are mended, each with the nearest free spare buffer, and a pin takes
# at most three in a row.
set buffers {}
for {set round 1} {$round <= 3} {incr round} {
    set late {}
    foreach entry $drill_pins {
        lassign $entry name pin
        set iterm [patch_iterm $block $name $pin]
        if {[$iterm isOutputSignal]} continue
        set slack [hold_slack $iterm]
        if {$slack ne "" && $slack < 0} { lappend late [list $iterm $slack] }
    }
    if {![llength $late]} break
    global_route -start_incremental
    set changed [dict create]
    foreach entry $late {
        lassign $entry iterm slack
        lassign [[$iterm getInst] getLocation] x y
        set buffer [lindex [free_buffers $block $x $y] 0]
        if {$buffer eq ""} { utl::error FLW 985 "$::eco_label: no free spare buffer for the hold of [[$iterm getInst] getName]" }
        release_mark $buffer
        set input [$buffer findITerm A]
        release_mark [$input getNet]
        dict set changed [[$input getNet] getName] [$input getNet]
        $input disconnect
        set net [$iterm getNet]
        $iterm disconnect
        $input connect $net
        set delayed [odb::dbNet_create $block "${::eco_label}_hold_[llength $buffers]"]
        [$buffer findITerm Y] connect $delayed
        $iterm connect $delayed
        dict set changed [$net getName] $net
        dict set changed [$delayed getName] $delayed
        lappend buffers [$buffer getName]
        drill_note "hold: [$buffer getName] before [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $slack ps"
    }
    set drc [route_again $changed $::env(REPORTS_DIR)/drill_route_drc.rpt]
    set rerouted [dict merge $rerouted $changed]
    drill_note "hold round $round: [dict size $changed] nets routed again, $drc router violations"
    extract "hold round $round"
}
set worst [report_touched $block $watched "final"]

# Restore the marks
foreach object $held { $object setDoNotTouch 1 }

# Compare the cells with the start
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]
check_placement -verbose
drill_note "cells added: $added, removed: $removed, resized: $resized, moved: $moved"
drill_note "spares used: [expr {[llength $drill_spares] + [llength $buffers]}], [llength $buffers] of them hold buffers"
drill_note "nets rerouted: [dict size $rerouted]"
drill_note "router DRC count: $drc"
report_corners "$::eco_label: final"
if {$added || $removed || $moved || $resized} { utl::error FLW 986 "$::eco_label: the base layers changed" }
if {$drc} { utl::error FLW 987 "$::eco_label: the route left $drc violations, see drill_route_drc.rpt" }

# Stop where a touched path misses setup, since no spare can be sized up
if {$worst ne "" && $worst < 0} { utl::error FLW 988 "$::eco_label: a touched path misses setup by [expr {-$worst}] ps" }

# Hand the result to the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$routed/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
drill_note "wrote 6_1_fill.odb"

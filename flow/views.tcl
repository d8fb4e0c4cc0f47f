# Hand-off views

set platform $::env(PLATFORM_DIR)
set out $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# Read the corner's libraries and the final database
set kit_corner [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(VIEW_ODB)
puts "views: $corner corner of [[ord::get_db_block] getName]"

set ::clock_tree_built 1

# Write the constraints of one mode, against the extracted clock tree
proc write_mode {corner out} {
    set mode $::env(VIEW_MODE)
    read_spef $out/xcor_$corner.spef
    read_sdc $::env(VIEW_SDC)
    write_sdc $out/xcor_$mode.sdc
    puts "views: wrote xcor_$mode.sdc"
}

# Write the corner's parasitics and timing model, and at the slow corner the abstract and netlist
# The kit has one set of extraction rules, so each corner differs only by its libraries.
# The constraints here lack the driving cells of the inputs, which the model would otherwise count into every arc.
proc write_corner {corner out platform} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/xcor_$corner.spef
    read_spef $out/xcor_$corner.spef
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name xcor_$corner $out/xcor_$corner.lib
    puts "views: wrote xcor_$corner.lib and xcor_$corner.spef"
    if {$corner ne "slow"} return

    write_abstract_lef -bloat_occupied_layers $out/xcor.lef
    open_reserved_tracks $out/xcor.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/xcor.v
    puts "views: wrote xcor.lef and xcor.v"
}

# Open the reserved M7 tracks in the abstract
# The abstract blocks every layer in use over the whole die, which would also close the tracks kept for the chip's capture buses.
# Its M7 blockage becomes the stripes between those tracks, each track kept clear by the M7 spacing on both sides.
proc open_reserved_tracks {lef} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set m7 [[ord::get_db_tech] findLayer M7]
    set clearance [$m7 getSpacing]
    set die [$block getDieArea]
    set spans {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m7} continue
        lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
    set stripes {}
    set left [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low > $left} { lappend stripes [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($left) / $units}] \
            [expr {double([$die yMin]) / $units}] [expr {double($low) / $units}] [expr {double([$die yMax]) / $units}]] }
        set left [expr {max($left, $high)}]
    }
    if {$left < [$die xMax]} { lappend stripes [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($left) / $units}] \
        [expr {double([$die yMin]) / $units}] [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] }

    set handle [open $lef]
    set text [read $handle]
    close $handle
    set start [string first "    LAYER M7 ;\n" $text [string first "  OBS" $text]]
    set end [string first "    LAYER M8 ;" $text $start]
    if {$start < 0 || $end < 0} { error "views: no M7 blockage in $lef" }
    set text [string replace $text $start [expr {$end - 1}] "    LAYER M7 ;\n[join $stripes \n]\n"]
    set handle [open $lef w]
    puts -nonewline $handle $text
    close $handle
    puts "views: [llength $spans] reserved M7 tracks left open in the abstract"
}

# Name this script as the generator of a view
# The writer's own first line names the tool and its build, which would change the view with every tool update.
proc mark_view {path open close} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {[regexp {^[^\n]*generated-by[^\n]*\n} $text line]} {
        set text [string range $text [string length $line] end]
    }
    set handle [open $path w]
    puts $handle [string trimright "$open Written by flow/views.tcl (make views) from the final design of the flow. $close"]
    puts -nonewline $handle $text
    close $handle
}

if {[info exists ::env(VIEW_MODE)]} {
    write_mode $corner $out
    mark_view $out/xcor_$::env(VIEW_MODE).sdc # ""
} else {
    write_corner $corner $out $platform
    mark_view $out/xcor_$corner.lib /* */
    if {$corner eq "slow"} { mark_view $out/xcor.lef # "" }
}

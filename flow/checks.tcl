# Stage checks shared by the hooks

proc flow_note {text} {
    puts "xcor: $text"
}

proc write_stage_def {stage} {
    write_def $::env(RESULTS_DIR)/$stage.def
    flow_note "wrote $stage.def"
}

# Read the constraints again and stop on a name that matches nothing or an endpoint left untimed
# The stage has read the canonical copy, so the source file is read again to see its own warnings.
proc check_constraints {} {
    utl::teeStringBegin
    read_sdc $::env(FLOW_SDC)
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log]
    if {[llength $unmatched]} {
        utl::error FLW 901 "constraints name objects that are not in the design:\n[join $unmatched \n]"
    }

    utl::teeStringBegin
    check_setup -verbose
    set log [utl::teeStringEnd]
    if {[regexp -line {^Warning: There (is|are) .*$} $log]} {
        utl::error FLW 902 "the constraints leave paths untimed:\n$log"
    }
    flow_note "constraints: every name matches and every endpoint is timed"
}

# Stop on a macro that is unplaced, turned, outside the core, off grid or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
            continue
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
    }
    foreach first $macros {
        foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $faults]} {
        utl::error FLW 903 "illegal macros:\n[join $faults \n]"
    }
    flow_note "macros: [llength $macros] placed legally"
}

# Stop on a supply pin without a net or a supply net that is not in one piece
proc check_supplies {args} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        utl::error FLW 904 "[llength $open] supply pins are unconnected, such as [lrange $open 0 9]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
    flow_note "supplies: every supply pin is on VDD or VSS and both grids are whole"
}

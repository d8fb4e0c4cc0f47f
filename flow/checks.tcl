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

# Stop on a macro clock pin that is not alone behind its own clock gate
# The tree builder then balances each gate as a sink, and an idle port sees no edge.
proc check_macro_clocks {} {
    set faults {}
    set pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![regexp {clk$} [[$iterm getMTerm] getName]]} continue
            incr pins
            set net [$iterm getNet]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set drivers {}
            set loads 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [[[$other getInst] getMaster] getName]
                } else {
                    incr loads
                }
            }
            if {[llength $drivers] != 1 || ![string match ICG* [lindex $drivers 0]] || $loads != 1} {
                lappend faults "$name (drivers $drivers, $loads loads)"
            }
        }
    }
    if {[llength $faults]} {
        utl::error FLW 905 "macro clock pins not behind their own gate:\n[join $faults \n]"
    }
    flow_note "clocks: $pins macro clock pins, each alone behind its own clock gate"
}

# Report the register and gate sinks of each clock port
proc report_clock_sinks {} {
    foreach clock [all_clocks] {
        set registers [llength [all_registers -clock $clock -edge_triggered]]
        flow_note "clocks: [get_name $clock] reaches $registers registers and latches"
    }
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    flow_note "clocks: [llength $gates] clock gates"
}

# Report insertion delay and skew of each clock at every corner
proc report_clock_trees {} {
    foreach corner [sta::scenes] {
        set name [$corner name]
        report_clock_latency -scenes $name -digits 1
        report_clock_skew -setup -scenes $name -digits 1
        report_clock_skew -hold -scenes $name -digits 1
    }
}

# Report worst and total negative slack, setup and hold, at each corner
proc report_corners {stage} {
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set figures {}
        foreach side {max min} {
            set worst [with_output_to_variable text {
                report_checks -scenes $corner -path_delay $side -format end -group_path_count 1
            }]
            set slacks [lmap {all value} [regexp -all -inline {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] { set value }]
            set wns [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0.0}]
            with_output_to_variable text {
                report_checks -scenes $corner -path_delay $side -format end -group_path_count 1000000 -slack_max 0
            }
            set tns 0.0
            set count 0
            foreach {all value} [regexp -all -inline {(-?[\d.]+) \(VIOLATED\)} $text] {
                set tns [expr {$tns + $value}]
                incr count
            }
            lappend figures [format "%s wns %.1f tns %.1f (%d)" [expr {$side eq "max" ? "setup" : "hold"}] $wns $tns $count]
        }
        flow_note "$stage: $corner [join $figures {, }]"
    }
}

# Report cell count, area, utilisation and the share of each Vt
proc report_cells {stage} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set counts {}
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set area [expr {$area + $size}]
            continue
        }
        if {[$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + $size}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set shares [lmap vt {L R SL} { format "%s %.1f%%" $vt [expr {[dict exists $counts $vt] ? 100.0 * [dict get $counts $vt] / $cells : 0}] }]
    flow_note [format "%s: %d cells, area %.0f um2 with macros, utilisation %.1f%%, Vt %s" $stage $cells $area \
        [expr {100 * $area / $core_area}] [join $shares {, }]]
}

# Time the test modes beside the functional one
# In function scan_en, test_mode and the collar select are held by case analysis, so repairs would never see
# the BIST paths, the scan_en tree, the SI paths or the hold checks at SE. Each mode gets a slow and a fast scene.
proc add_test_modes {} {
    set ::clock_tree_built 1
    read_sdc -mode func $::env(FLOW_SDC)
    foreach mode {mbist shift} {
        read_sdc -mode $mode $::env([string toupper $mode]_SDC)
        define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
        define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    }
    set_mode func
    flow_note "modes: [join [lmap scene [sta::scenes] { $scene name }] {, }]"
}

# Count the violations in a router report
proc route_report_violations {report} {
    set count 0
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $handle
    return $count
}

# Route the ECO's nets, pass again where violations are left, and stop on any that remain
# As in the main route, a further pass starts from the routed wiring and reroutes only the nets around the markers.
proc eco_detailed_route {route_args report} {
    detailed_route {*}$route_args
    set count [route_report_violations $report]
    set passes 1
    while {$count && $passes < 3} {
        detailed_route {*}$route_args
        incr passes
        set count [route_report_violations $report]
    }
    flow_note "eco: router left $count violations after $passes passes"
    if {$count} {
        utl::error FLW 961 "the ECO route left $count violations, see [file tail $report]"
    }
}

# Cell kinds and drive margins of the routed design

set platform $::env(PLATFORM_DIR)
set failures 0

proc fail {text} {
    puts "cells: FAIL: $text"
    exit 1
}

proc judge {passed text} {
    upvar #0 failures failures
    if {$passed} {
        puts "cells: pass $text"
    } else {
        puts "cells: FAIL $text"
        incr failures
    }
}

proc limit {name} {
    set value $::env($name)
    if {![string is double -strict $value]} { fail "$name is not a number: $value" }
    return $value
}

set margin_limit [limit CELL_MARGIN_LIMIT]
set slvt_limit [limit CELL_SLVT_LIMIT]
set barred $::env(CELL_BARRED)
if {![llength $barred]} { fail "CELL_BARRED names no cell pattern" }

# Check the inputs
foreach name {CHECK_ODB CHECK_SPEF CHECK_SDC} {
    if {![file exists $::env($name)]} { fail "no file $::env($name)" }
}

# Read the slow corner libraries
puts "cells: reading the SS libraries"
set libraries {}
foreach vt {L R SL} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${version}.lib*]
        if {[llength $library] != 1} { fail "no SS library for $group ${vt}VT in $platform" }
        lappend libraries [lindex $library 0]
    }
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib
foreach library $libraries { read_liberty $library }

# Read the routed design, its parasitics and the constraints
puts "cells: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
puts "cells: reading $::env(CHECK_SPEF)"
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Lift every case analysis of the constraints
# A net that a mode holds constant still switches when the mode changes, and the timer gives a held net no slew.
# The modes then differ only in clocks and port delays, which move no slew or load, so one session covers them all.
file tempfile written
write_sdc -no_timestamp $written
set handle [open $written]
set constraints [read $handle]
close $handle
file delete $written
set lines [regexp -all -inline -line {^set_case_analysis \S+ .*$} $constraints]
foreach line $lines {
    regsub {^set_case_analysis \S+} $line unset_case_analysis command
    eval $command
}
puts "cells: [llength $lines] case analysis settings lifted"

# Count the barred kinds and the SLVT cells among the logic cells
# Fillers, taps and decaps carry no logic, and some fillers have xp in their names, so only core cells count.
set cells 0
set slvt 0
set found {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set name [$master getName]
    if {[string match *_SL $name]} { incr slvt }
    foreach pattern $barred {
        if {[string match $pattern $name]} {
            dict lappend found $name [$inst getName]
            break
        }
    }
}
if {!$cells} { fail "no logic cells in $::env(CHECK_ODB)" }
set barred_count 0
dict for {name instances} $found {
    incr barred_count [llength $instances]
    puts "cells: [llength $instances] of $name, such as [lindex $instances 0]"
}
judge [expr {$barred_count == 0}] "barred cells: $barred_count of $cells logic cells match [join $barred {, }]"
set share [expr {100.0 * $slvt / $cells}]
judge [expr {$share <= $slvt_limit}] [format "SLVT share: %.1f%% of %d logic cells (at most %s%%)" $share $cells $slvt_limit]

# Take the design's own limits from the constraints, in ps and fF
# This check reads no limit on clocks, ports or paths, so such a limit stops it.
set design_limits {}
foreach line [regexp -all -inline -line {^set_max_(?:transition|capacitance) .*$} $constraints] {
    if {![regexp {^set_max_(transition|capacitance) ([\d.]+) \[current_design\]$} $line -> kind value]} {
        fail "the constraints set a limit that this check does not read: $line"
    }
    dict set design_limits $kind $value
    puts "cells: the constraints limit the $kind of every pin to $value"
}

# Read the slew and capacitance limits of the library pins
# An output without its own max_transition or max_capacitance takes the library default, as in the timer, which
# applies no default to inputs. Each cell keeps the defaults of its library. Units are turned into ps and fF.
proc read_limits {file} {
    set handle [open $file rb]
    set text [read $handle]
    close $handle
    if {[string match *.gz $file]} { set text [zlib gunzip $text] }

    set time_scale 1.0
    set cap_scale 1.0
    set cell ""
    set pin ""
    set defaults {}
    set limits {}
    set pattern {^\s*(cell|pin|bus|time_unit|capacitive_load_unit|default_max_transition|default_max_capacitance|max_transition|max_capacitance)\s*[(:]\s*"?([^");]*)"?}
    foreach {all key value} [regexp -all -line -inline $pattern $text] {
        set value [string trim $value]
        switch -- $key {
            time_unit {
                if {![regexp {^([\d.]+)\s*(ps|ns)$} $value -> number unit]} { error "unknown time unit $value in $file" }
                set time_scale [expr {$number * ($unit eq "ns" ? 1000.0 : 1.0)}]
            }
            capacitive_load_unit {
                if {![regexp {^([\d.]+)\s*,\s*(ff|pf)$} [string tolower $value] -> number unit]} { error "unknown capacitance unit $value in $file" }
                set cap_scale [expr {$number * ($unit eq "pf" ? 1000.0 : 1.0)}]
            }
            cell {
                set cell $value
                set pin ""
                dict set limits $cell "" $defaults
            }
            pin - bus { set pin $value }
            default_max_transition { dict set defaults transition [expr {$value * $time_scale}] }
            default_max_capacitance { dict set defaults capacitance [expr {$value * $cap_scale}] }
            max_transition {
                if {$cell ne "" && $pin ne ""} { dict set limits $cell $pin transition [expr {$value * $time_scale}] }
            }
            max_capacitance {
                if {$cell ne "" && $pin ne ""} { dict set limits $cell $pin capacitance [expr {$value * $cap_scale}] }
            }
        }
    }
    return $limits
}

puts "cells: reading the slew and capacitance limits of [llength $libraries] libraries"
set limits {}
foreach library $libraries {
    set limits [dict merge $limits [read_limits $library]]
}

# Give the limit of one pin, or nothing where neither the pin, its library nor the design has one
proc pin_limit {cell port kind output} {
    upvar #0 limits limits design_limits design_limits
    set found ""
    set bus [regsub {\[\d+\]$} $port ""]
    foreach name [list $port $bus] {
        if {[dict exists $limits $cell $name $kind]} {
            set found [dict get $limits $cell $name $kind]
            break
        }
    }
    if {$found eq "" && $output && [dict exists $limits $cell "" $kind]} { set found [dict get $limits $cell "" $kind] }
    if {[dict exists $design_limits $kind]} {
        set design [dict get $design_limits $kind]
        if {$found eq "" || $design < $found} { set found $design }
    }
    return $found
}

# Measure the slew at every cell pin and the load of every cell output
set scene [lindex [sta::scenes] 0]
set worst_slew {margin 1e9}
set worst_cap {margin 1e9}
set slew_slack 1e9
set cap_slack 1e9
set pins 0
set outputs 0
foreach pin [get_pins *] {
    set port [$pin liberty_port]
    if {$port in {"" NULL}} continue
    set cell [[$port cell] name]
    set output [expr {[get_property $pin direction] eq "output"}]

    set slew [get_property $pin slew_max]
    set bound [pin_limit $cell [$port name] transition $output]
    if {[string is double -strict $slew] && $bound ne ""} {
        incr pins
        set margin [expr {100.0 * ($bound - $slew) / $bound}]
        set slew_slack [expr {min($slew_slack, $bound - $slew)}]
        if {$margin < [dict get $worst_slew margin]} {
            set worst_slew [dict create margin $margin pin [get_full_name $pin] value $slew bound $bound]
        }
    }

    if {!$output} continue
    set net [get_nets -quiet -of_objects $pin]
    set bound [pin_limit $cell [$port name] capacitance 1]
    if {$net in {"" NULL} || $bound eq ""} continue
    incr outputs
    set load [expr {[$net capacitance $scene max] * 1e15}]
    set margin [expr {100.0 * ($bound - $load) / $bound}]
    set cap_slack [expr {min($cap_slack, $bound - $load)}]
    if {$margin < [dict get $worst_cap margin]} {
        set worst_cap [dict create margin $margin pin [get_full_name $pin] value $load bound $bound]
    }
}
if {!$pins || !$outputs} { fail "no cell pin with a slew or capacitance limit" }

# Hold the limits read here against the timer's own
# The timer also applies limits from the constraints. Its worst slacks must be the ones found here, so a limit that
# the constraints tighten, or one misread from the Liberty files, stops the check.
set timer_slew [sta::max_slew_check_slack]
set timer_cap [sta::max_capacitance_check_slack]
if {abs($timer_slew - $slew_slack) > 0.05 || abs($timer_cap - $cap_slack) > 0.005} {
    fail [format "the timer's worst slacks are %.2f ps and %.3f fF, the Liberty limits give %.2f ps and %.3f fF" \
        $timer_slew $timer_cap $slew_slack $cap_slack]
}
puts [format "cells: worst slacks %.2f ps of slew and %.3f fF of capacitance, as the timer finds" $slew_slack $cap_slack]

# Judge the worst margins
dict with worst_slew {
    judge [expr {$margin >= $margin_limit}] [format "slew margin: %.1f%% at %s, %.1f of %.1f ps (at least %s%%, %d pins)" \
        $margin $pin $value $bound $margin_limit $pins]
}
dict with worst_cap {
    judge [expr {$margin >= $margin_limit}] [format "capacitance margin: %.1f%% at %s, %.2f of %.2f fF (at least %s%%, %d outputs)" \
        $margin $pin $value $bound $margin_limit $outputs]
}

if {$failures} {
    puts "cells: $failures failed"
    exit 1
}
puts "cells: all passed"

# Utilisation of the final design

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

set platform $::env(PLATFORM_DIR)
set def $::env(CHECK_DEF)
set limit $::env(UTILISATION_LIMIT)

proc fail {text} {
    puts "utilisation: FAIL $text"
    exit 1
}

# Read the technology, the cells and the macro
if {![file exists $def]} { fail "no design $def" }
puts "utilisation: reading $def"
read_layout $platform $def

set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$def holds no design" }
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0} { fail "$def has no core rows" }

# Sum the area of each kind of cell
# Fillers and decaps are spacers that only close the rows, so they stay out of the utilisation.
set kinds {logic 0 tap 0 filler 0 macro 0}
set areas {logic 0.0 tap 0.0 filler 0.0 macro 0.0}
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {$type eq "CORE_SPACER"} {
        set kind filler
    } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        set kind logic
    } else {
        dict lappend other $type [$inst getName]
        continue
    }
    dict incr kinds $kind
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
if {[dict size $other]} {
    dict for {type names} $other { puts "utilisation: [llength $names] cells of type $type, such as [lindex $names 0]" }
    fail "cells of a type that belongs to no kind"
}
if {![dict get $kinds logic] || ![dict get $kinds macro]} { fail "no logic cells or no macros in $def" }

# Report the areas
puts [format "utilisation: core %.2f x %.2f um, %.1f um2" \
    [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] $core_area]
foreach {kind label} {logic "logic cells" tap "tap cells" macro "macros" filler "fillers and decaps"} {
    puts [format "utilisation: %-18s %6d  %9.1f um2  %5.1f%% of the core" $label [dict get $kinds $kind] \
        [dict get $areas $kind] [expr {100 * [dict get $areas $kind] / $core_area}]]
}

# Judge the utilisation
set used [expr {[dict get $areas logic] + [dict get $areas tap] + [dict get $areas macro]}]
set utilisation [expr {100 * $used / $core_area}]
set figure [format "%.1f%% (logic, taps and macros %.1f um2 of %.1f um2, at most %s%%)" $utilisation $used $core_area $limit]
if {$utilisation > $limit} { fail $figure }
puts "utilisation: pass $figure"

# Floorplan and scan check of a placed design

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

set platform $::env(PLATFORM_DIR)
read_layout $platform $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc report {passed name detail} {
    upvar failures failures
    if {$passed} {
        puts "check: pass $name: $detail"
    } else {
        puts "check: FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    upvar units units
    format %.3f [expr {double($value) / $units}]
}

# Read the flow settings
set settings {}
foreach config $::env(FLOW_CONFIG) {
    set file [open $config]
    foreach line [split [read $file] \n] {
        if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
    }
    close $file
}

# Utilisation
# Cells may grow by repair after the floorplan, so the placed design may lie up to 7 points above the plan.
# Fillers and decaps of a routed design only close the rows and are left out.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} { lappend macros $inst }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilisation [expr {100 * $cell_area / $core_area}]
set planned [expr {100 * [dict get $settings OUTLINE_UTILISATION]}]
report [expr {$utilisation >= $planned - 1 && $utilisation <= $planned + 7}] utilisation \
    [format "%.1f%% of the core %s x %s um (plan %.0f%%)" $utilisation [um [$core dx]] [um [$core dy]] $planned]
report [expr {abs(double([$core dx]) / [$core dy] - 1.0 / [dict get $settings OUTLINE_ASPECT]) < 0.02}] aspect \
    [format "core %.3f times as wide as tall" [expr {double([$core dx]) / [$core dy]}]]

# Macro rows
# North row MY and R0, south row R180 and MX, each row flush with its core edge, pairs around a 12 um channel.
set by_slot {}
set faults {}
foreach inst $macros {
    if {![regexp {u_(psn|rkey|exch)_mem(\d+)[./]u_sram[./]u_macro$} [$inst getName] -> table index]} {
        lappend faults "[$inst getName] belongs to no table"
        continue
    }
    set per_row [expr {$table eq "exch" ? 4 : 2}]
    set north [expr {$index < $per_row}]
    set right [expr {$index % 2}]
    set column [expr {$table eq "psn" ? 0 : $table eq "rkey" ? 1 : 2 + ($index % 4) / 2}]
    set wanted [lindex {{MY R0} {R180 MX}} [expr {!$north}] $right]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $wanted} { lappend faults "[$inst getName] is [$inst getOrient], not $wanted" }
    set gap [expr {$north ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    if {$gap < 0 || $gap > 0.05 * $units} { lappend faults "[$inst getName] lies [um $gap] um from its core edge" }
    dict set by_slot $north $column $right $box
}
report [expr {[llength $macros] == 16 && ![llength $faults]}] "macro rows" \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "[llength $macros] macros in their rows and orientations"}]

set faults {}
set channel [expr {[dict get $settings MACRO_CHANNEL] * $units}]
dict for {north columns} $by_slot {
    dict for {column sides} $columns {
        if {[dict size $sides] != 2} {
            lappend faults "column $column lacks a macro"
            continue
        }
        set width [expr {[[dict get $sides 1] xMin] - [[dict get $sides 0] xMax]}]
        if {abs($width - $channel) > 0.05 * $units} { lappend faults "column $column has a channel of [um $width] um" }
    }
}
report [expr {![llength $faults]}] "pin channels" \
    [expr {[llength $faults] ? [join $faults "; "] : "every pair's pins face a [dict get $settings MACRO_CHANNEL] um channel"}]

# Keep-outs
# No cell may lie within the row halo of a macro.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $units)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $units)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo_x && [$box xMin] < [$keepout xMax] + $halo_x \
                && [$box yMax] > [$keepout yMin] - $halo_y && [$box yMin] < [$keepout yMax] + $halo_y} {
            lappend intruders "[$inst getName] by [$macro getName]"
            break
        }
    }
}
report [expr {![llength $intruders]}] keep-outs \
    [expr {[llength $intruders] ? "[llength $intruders] cells inside, such as [lindex $intruders 0]" : "no cell within [um $halo_x] x [um $halo_y] um of a macro"}]

# Pin edges
set west_end [$core xMax]
foreach macro $macros { set west_end [expr {min($west_end, [[$macro getBBox] xMin])}] }
set faults {}
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signals
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$die yMin] && [$box xMax] <= $west_end} {
        set edge south-west
    } else {
        set edge elsewhere
    }
    set wanted [expr {[regexp {^(i2t|t2i)_} $name] ? "west" : [regexp {^rec_} $name] ? "east" : "south-west"}]
    if {$edge ne $wanted} { lappend faults "$name $edge" }
}
report [expr {![llength $faults]}] "pin edges" \
    [expr {[llength $faults] ? "[llength $faults] pins off their edge, such as [lrange $faults 0 3]" : "$signals pins on their edges"}]

# Routing layers
# The placed design has no signal wires yet, so the settings are held here and the routed wires by the routing report.
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set min_layer [dict get $settings MIN_ROUTING_LAYER]
report [expr {$max_layer eq "M7" && $min_layer eq "M2"}] "routing layers" "signals set to $min_layer to $max_layer"

# M7 reservation
set m7 [$tech findLayer M7]
set tracks 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$x - [$m7 getWidth] / 2 >= [$core xMin] && $x + [$m7 getWidth] / 2 <= [$core xMax]} { incr tracks }
}
set reserved 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
        incr reserved [expr {max(1, [$box getDX] / [$m7 getPitch])}]
    }
}
set share [expr {$tracks ? double($reserved) / $tracks : 0}]

# A routed design no longer holds the blockages, so there the routing report measures the free M7 tracks instead.
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed && $reserved == 0} {
    puts "check: n/a M7 reservation: routed design without blockages, make route-usage measures the free M7 tracks"
} else {
    report [expr {$share >= [dict get $settings M7_RESERVED_SHARE] - 0.001}] "M7 reservation" \
        [format "%d of %d tracks blocked over the core height (%.1f%%)" $reserved $tracks [expr {100 * $share}]]
}

# Scan chains
# Each chain runs from scan_in through the SI pins, with a lockup latch where the clock changes, to an AND gate with test_mode.
# Repair after routing may swap the gate for another AND gate under a new name, so the end is found by its cell.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D") || [is_chain_end $inst $pin]} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# An AND gate whose other input comes from test_mode
proc is_chain_end {inst pin} {
    if {![string match AND2* [[$inst getMaster] getName]] || $pin ni {A B}} { return 0 }
    set other [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
    return [expr {$other ne "NULL" && [source_port $other] eq "test_mode"}]
}

# Output ports that a net reaches directly or through buffers
proc driven_ports {net} {
    set found [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lappend found {*}[driven_ports [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    return $found
}

proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$iterm getInst] findITerm $pin]
                if {$input ne "NULL"} { set next [$input getNet]; break }
            }
        }
        set net $next
    }
    return ""
}

# Count the scan flops, spare flops aside
# Spare flops stay off the chains, so a spare on a chain makes more flops on chains than are counted here.
set spare_pattern [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : ""}]
set scan_flops 0
set spare_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} {
        incr spare_flops
    } elseif {[string match SDFH* $master]} {
        incr scan_flops
    }
    if {[string match DFF* $master]} { incr plain_flops }
}
set lengths {}
set faults {}
set on_chains 0
for {set index 0} {$index < [dict get $settings SCAN_CHAINS]} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend faults "scan_in\[$index\] is missing"
        continue
    }
    set loads [scan_loads [$port getNet]]
    set inst $port
    set length 0
    set clock ""
    set ended 0
    while {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match AND2* $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL" || [lsearch -exact [driven_ports $out] "scan_out\[$index\]"] < 0} {
                lappend faults "chain $index ends away from scan_out\[$index\]"
            }
            set ended 1
            break
        }
        if {[string match DLL* $master]} {
            set clock latch
            set loads [scan_loads [[$inst findITerm Q] getNet]]
            continue
        }
        set own [source_port [[$inst findITerm CLK] getNet]]
        if {$clock ne "" && $clock ne "latch" && $own ne $clock} { lappend faults "chain $index changes clock at [$inst getName] without a lockup latch" }
        set clock $own
        incr length
        set loads [scan_loads [[$inst findITerm QN] getNet]]
    }
    if {!$ended} { lappend faults "chain $index breaks after $length flops at [$inst getName] with [llength $loads] scan loads" }
    lappend lengths $length
    incr on_chains $length
}
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set spread [expr {$longest - $shortest}]
report [expr {[llength $lengths] == [dict get $settings SCAN_CHAINS] && ![llength $faults]}] "scan chains" \
    [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "[llength $lengths] chains from scan_in to scan_out"}]
report [expr {$spread <= 10 && [llength $lengths]}] "chain balance" \
    "lengths $shortest to $longest, spread $spread"
report [expr {$on_chains == $scan_flops && $plain_flops == 0}] "scan flops" \
    "$on_chains of $scan_flops scan flops on chains, $plain_flops flops without scan, $spare_flops spare flops"

# Count the SLVT share of the standard cells
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { continue }
    incr standard_cells
    if {[string match *_SL [$master getName]]} { incr slvt_cells }
}
set slvt_share [expr {$standard_cells ? 100.0 * $slvt_cells / $standard_cells : 100.0}]
report [expr {$standard_cells > 0 && $slvt_share <= 35.0}] "SLVT share" \
    "[format %.1f $slvt_share]% of $standard_cells cells (at most 35%)"

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"

# Routing resources of the routed design

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

set def_file [setting ROUTE_DEF build/flow/xcor_final.def]
set report_file [setting ROUTE_REPORT build/report/route_usage.txt]
set config_file [setting FLOW_CONFIG flow/config.mk]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform [setting PLATFORM_DIR $flow_home/platforms/asap7]

foreach path [list $def_file $config_file] {
    if {![file readable $path]} {
        puts "route_usage: FAIL, no file $path"
        exit 1
    }
}

# Read the reserved share of M7 from the flow settings
set reserved_share ""
set handle [open $config_file]
foreach line [split [read $handle] \n] {
    regexp {^export\s+M7_RESERVED_SHARE\s*:?=\s*([0-9.]+)\s*$} $line -> reserved_share
}
close $handle
if {$reserved_share eq ""} {
    puts "route_usage: FAIL, $config_file sets no M7_RESERVED_SHARE"
    exit 1
}

# Read the layout
puts "route_usage: reading $def_file"
read_layout $platform $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    format %.1f [expr {double($value) / $::units}]
}

# Cut the block into the macro columns and the bands between them
# A column spans its macros, and neighbouring columns meet midway across the gap between them.
set spans {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_(psn|rkey|exch)_mem(\d+)[./]u_sram[./]u_macro$} [$inst getName] -> table index]} {
        puts "route_usage: FAIL, macro [$inst getName] belongs to no table"
        exit 1
    }
    set column [expr {$table eq "exch" ? "exchange [expr {$index % 4 < 2 ? {west} : {east}}]" : $table eq "psn" ? "PSN" : "R_Key"}]
    set box [$inst getBBox]
    if {[dict exists $spans $column]} {
        lassign [dict get $spans $column] low high
        dict set spans $column [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
    } else {
        dict set spans $column [list [$box xMin] [$box xMax]]
    }
    lappend macro_boxes $box
}
if {[dict size $spans] != 4} {
    puts "route_usage: FAIL, macros found in [dict size $spans] of the 4 columns"
    exit 1
}
set order [lsort -integer -index 1 [lmap {name span} $spans { list $name [lindex $span 0] [lindex $span 1] }]]
set columns [list [list "west band" [$die xMin] [lindex $order 0 1]]]
for {set index 0} {$index < 4} {incr index} {
    lassign [lindex $order $index] name low high
    set low [expr {$index == 0 ? $low : ([lindex $order $index-1 2] + $low) / 2}]
    set high [expr {$index == 3 ? $high : ($high + [lindex $order $index+1 1]) / 2}]
    lappend columns [list $name $low $high]
}
lappend columns [list "east band" [lindex $order 3 2] [$die xMax]]

set south_top [$die yMin]
set north_bottom [$die yMax]
foreach box $macro_boxes {
    if {[$box yMin] < ([$die yMin] + [$die yMax]) / 2} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set rows [list [list "north" $north_bottom [$die yMax]] [list "centre" $south_top $north_bottom] [list "south" [$die yMin] $south_top]]
puts "route_usage: [llength $columns] columns by [llength $rows] rows"

# Track grids of the upper layers
# Each layer is measured on the tracks of its preferred direction.
set upper {M5 M6 M7}
foreach name $upper {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        set patterns [$grid getNumGridPatternsX]
        set pattern [$grid getGridPatternX 0]
    } else {
        set patterns [$grid getNumGridPatternsY]
        set pattern [$grid getGridPatternY 0]
    }
    if {$patterns != 1} {
        puts "route_usage: FAIL, $name has $patterns track patterns, where one is expected"
        exit 1
    }
    lassign $pattern origin count step
    dict set tracks $name [list $vertical $origin $count $step [expr {[$layer getWidth] / 2}]]
    puts "route_usage: $name [expr {$vertical ? {vertical} : {horizontal}}], $count tracks at [format %.3f [expr {double($step) / $units}]] um"
}

# Mark the tracks that a shape covers, and the stretch along them
proc cover {kind name xmin ymin xmax ymax} {
    lassign [dict get $::tracks $name] vertical origin count step half
    if {$vertical} {
        set across_low $xmin
        set across_high $xmax
        set along_low $ymin
        set along_high $ymax
    } else {
        set across_low $ymin
        set across_high $ymax
        set along_low $xmin
        set along_high $xmax
    }
    set first [expr {max(0, int(floor(double($across_low - $half - $origin) / $step)) + 1)}]
    set last [expr {min($count - 1, int(ceil(double($across_high + $half - $origin) / $step)) - 1)}]
    for {set track $first} {$track <= $last} {incr track} {
        lappend ::${kind}($name,$track) $along_low $along_high
    }
}

# Collect the supply metal and the blockages on the upper layers
set supply_shapes 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                set shapes [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}]
                lassign [$box getViaXY] x y
                foreach shape $shapes {
                    set name [[$shape getTechLayer] getName]
                    if {$name ni $upper} continue
                    cover supply $name [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
                    incr supply_shapes
                }
            } elseif {[[$box getTechLayer] getName] in $upper} {
                cover supply [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                incr supply_shapes
            }
        }
    }
}
set blocked_m7 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} { incr blocked_m7 }
}
puts "route_usage: $supply_shapes supply shapes on [join $upper {, }], $blocked_m7 M7 blockages in the layout"

# Collect the port groups
# A port group holds the port nets and the nets of the buffers and inverters that repeat them.
proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc add_forward {group net} {
    if {$net eq "NULL" || [info exists ::member([$net getName])]} return
    set ::member([$net getName]) $group
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
            add_forward $group [output_net [$iterm getInst]]
        }
    }
}

proc add_backward {group net} {
    while {$net ne "NULL" && ![info exists ::member([$net getName])]} {
        set ::member([$net getName]) $group
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} return
        set net "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
}

set groups {descriptors records fanout}
set group_title(descriptors) "descriptor ports"
set group_text(descriptors) "the nets of the i2t_* and t2i_* ports and of the buffers and inverters that repeat them"
set group_title(records) "record ports"
set group_text(records) "the nets of the rec_* ports and of the buffers and inverters that repeat them"
set group_title(fanout) "descriptor stage"
set group_text(fanout) "the nets from the u_ingress.s1_* flops through the logic to the next registers and macros"
set data_bits(descriptors) 0
set data_bits(records) 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(i2t|t2i)_} $name]} {
        set group descriptors
    } elseif {[regexp {^rec_} $name]} {
        set group records
    } else {
        continue
    }
    if {[regexp {_t?data\[} $name]} { incr data_bits($group) }
    if {[$bterm getIoType] eq "INPUT"} {
        add_forward $group [$bterm getNet]
    } else {
        add_backward $group [$bterm getNet]
    }
}

# Follow the descriptor stage's outputs through the logic up to the next registers and macros
proc is_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

set pending {}
set stage_flops 0
foreach inst [$block getInsts] {
    if {[string match "u_ingress.s1_*" [$inst getName]]} {
        incr stage_flops
        lappend pending [output_net $inst]
    }
}
foreach table {PSN R_Key exchange other} { set endpoints($table) 0 }
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [info exists member([$net getName])]} continue
    set member([$net getName]) fanout
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_sequential $inst]} {
            if {[info exists reached([$inst getName])]} continue
            set reached([$inst getName]) 1
            if {[regexp {^u_psn} [$inst getName]]} {
                incr endpoints(PSN)
            } elseif {[regexp {^u_rkey} [$inst getName]]} {
                incr endpoints(R_Key)
            } elseif {[regexp {^u_exch} [$inst getName]]} {
                incr endpoints(exchange)
            } else {
                incr endpoints(other)
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
    }
}

# Find the logic that feeds the exchange registers and macros from the other table pipelines
# The exchange table takes most descriptor fields from the R_Key pipeline, not from the descriptor stage.
set pending {}
foreach inst [$block getInsts] {
    if {![regexp {^u_exch} [$inst getName]] || ![is_sequential $inst]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        lappend pending [$iterm getNet]
    }
}
set feed_sources {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [info exists feeding([$net getName])] || [$net getSigType] eq "CLOCK"} continue
    set feeding([$net getName]) 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_sequential $inst]} {
        if {[regexp {^u_(psn|rkey|ingress)} [$inst getName]]} { dict set feed_sources [$inst getName] $inst }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] }
    }
}
set pending [lmap {name inst} $feed_sources { output_net $inst }]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || ![info exists feeding([$net getName])] || [info exists member([$net getName])]} continue
    set member([$net getName]) feed
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_sequential [$iterm getInst]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
    }
}
lappend groups feed
set group_title(feed) "exchange feed"
set group_text(feed) "the nets from PSN, R_Key and ingress registers through the logic to the exchange registers and macros"

if {$data_bits(descriptors) != 384 || $data_bits(records) != 256 || !$endpoints(PSN) || !$endpoints(R_Key) || ![dict size $feed_sources]} {
    puts "route_usage: FAIL, found $data_bits(descriptors) descriptor bits, $data_bits(records) record bits,\
        stage fanout into $endpoints(PSN) PSN and $endpoints(R_Key) R_Key registers and [dict size $feed_sources] registers feeding the exchange table,\
        where 384, 256 and some of each are expected"
    exit 1
}
foreach group $groups { set group_nets($group) 0 }
foreach name [array names member] { incr group_nets($member($name)) }
puts "route_usage: groups of [join [lmap group $groups { set group_nets($group) }] {, }] nets"
puts "route_usage: $stage_flops stage flops reach $endpoints(PSN) PSN, $endpoints(R_Key) R_Key, $endpoints(exchange) exchange and $endpoints(other) other registers and macros"
puts "route_usage: [dict size $feed_sources] PSN, R_Key and ingress registers feed the exchange table"

# Walk the signal wires
set routing {M2 M3 M4 M5 M6 M7}
foreach key [concat all $groups] {
    foreach name $routing { set length($key,$name) 0 }
    foreach column $columns { set spread($key,[lindex $column 0]) 0 }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
set signal_nets 0
set segments 0
set stray {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr signal_nets
    set group [expr {[info exists member([$net getName])] ? $member([$net getName]) : ""}]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getVia]
                set boxes [expr {$via eq "NULL" ? [[$shape getTechVia] getBoxes] : [$via getBoxes]}]
                lassign [$shape getViaXY] x y
                foreach box $boxes {
                    set name [[$box getTechLayer] getName]
                    if {$name in $upper} {
                        cover signal $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                    }
                }
                continue
            }
            incr segments
            set name [[$shape getTechLayer] getName]
            set xmin [$shape xMin]
            set ymin [$shape yMin]
            set xmax [$shape xMax]
            set ymax [$shape yMax]
            if {$name in $upper} { cover signal $name $xmin $ymin $xmax $ymax }

            # Take the centre line, without the extensions at its ends
            set dx [expr {$xmax - $xmin}]
            set dy [expr {$ymax - $ymin}]
            set run [expr {max($dx, $dy) - min($dx, $dy)}]
            if {$name ni $routing} {
                dict incr stray $name $run
                continue
            }
            set length(all,$name) [expr {$length(all,$name) + $run}]
            if {$group eq ""} continue
            set length($group,$name) [expr {$length($group,$name) + $run}]
            set centre_x [expr {($xmin + $xmax) / 2.0}]
            foreach column $columns {
                lassign $column title low high
                if {$dx > $dy} {
                    set part [expr {min($xmax - $dy / 2.0, $high) - max($xmin + $dy / 2.0, $low)}]
                    if {$part > 0} { set spread($group,$title) [expr {$spread($group,$title) + $part}] }
                } elseif {$centre_x >= $low && $centre_x < $high} {
                    set spread($group,$title) [expr {$spread($group,$title) + $run}]
                }
            }
        }
    }
}
puts "route_usage: $signal_nets routed signal nets, $segments wire segments"

# Merge the covered stretches of one track
proc merged {intervals} {
    set result {}
    set low ""
    foreach {start end} [lsort -integer -stride 2 -index 0 $intervals] {
        if {$low eq ""} {
            lassign [list $start $end] low high
        } elseif {$start <= $high} {
            set high [expr {max($high, $end)}]
        } else {
            lappend result $low $high
            lassign [list $start $end] low high
        }
    }
    if {$low ne ""} { lappend result $low $high }
    return $result
}

proc overlap {intervals low high} {
    set total 0
    foreach {start end} $intervals {
        set part [expr {min($end, $high) - max($start, $low)}]
        if {$part > 0} { incr total $part }
    }
    return $total
}

# Measure each region on each upper layer
# A region's share is the length of its tracks that the wires cover, over the length of all its tracks.
foreach name $upper {
    lassign [dict get $tracks $name] vertical origin count step half
    for {set track 0} {$track < $count} {incr track} {
        set position [expr {$origin + $track * $step}]
        set signal_run [expr {[info exists signal($name,$track)] ? [merged $signal($name,$track)] : {}}]
        set supply_run [expr {[info exists supply($name,$track)] ? [merged $supply($name,$track)] : {}}]
        set taken [merged [concat $signal_run $supply_run]]
        foreach column $columns {
            lassign $column column_title column_low column_high
            foreach row $rows {
                lassign $row row_title row_low row_high
                if {$vertical} {
                    if {$position < $column_low || $position >= $column_high} continue
                    set low $row_low
                    set high $row_high
                } else {
                    if {$position < $row_low || $position >= $row_high} continue
                    set low $column_low
                    set high $column_high
                }
                set region "$row_title $column_title"
                foreach key [list $region block] {
                    if {![info exists capacity($key,$name)]} {
                        set capacity($key,$name) 0
                        set used($key,$name) 0
                        set powered($key,$name) 0
                        set free($key) 0
                        set counted($key) 0
                    }
                    set capacity($key,$name) [expr {$capacity($key,$name) + $high - $low}]
                    set used($key,$name) [expr {$used($key,$name) + [overlap $signal_run $low $high]}]
                    set powered($key,$name) [expr {$powered($key,$name) + [overlap $supply_run $low $high]}]
                }

                # Count the M7 tracks that stay free over a region, and over the core height for the block
                if {$name eq "M7" && $position >= [$core xMin] + $half && $position <= [$core xMax] - $half} {
                    incr counted($region)
                    if {[overlap $taken [expr {max($low, [$core yMin])}] [expr {min($high, [$core yMax])}]] == 0} { incr free($region) }
                }
            }
        }
        if {$name eq "M7" && $position >= [$core xMin] + $half && $position <= [$core xMax] - $half} {
            incr counted(block)
            if {[overlap $taken [$core yMin] [$core yMax]] == 0} { incr free(block) }
        }
    }
}

# Write the report
proc share {part whole} {
    if {$whole == 0} { return "   -" }
    format %5.1f [expr {100.0 * $part / $whole}]
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "Routing resources of xcor, written by scripts/route_usage.tcl (make route-usage) from $def_file"
puts $out ""
puts $out "Regions: six columns (the west band, the PSN, R_Key and two exchange macro columns, the east band, neighbours meeting midway) by three rows (north macro row, central band, south macro row)."
puts $out "Signal and supply give the share of the layer's preferred-direction track length covered by signal wires and by the power grid. Free gives the share of M7 tracks with no metal over the region."
puts $out ""
puts $out [format "%-24s %-15s %-13s %6s %6s %6s %6s %6s %6s %6s" Region "x (um)" "y (um)" "M5 sig" "M5 sup" "M6 sig" "M6 sup" "M7 sig" "M7 sup" "M7 free"]
set worst ""
foreach row $rows {
    foreach column $columns {
        set region "[lindex $row 0] [lindex $column 0]"
        set line [format "%-24s %6s to %-6s %5s to %-5s" $region [um [lindex $column 1]] [um [lindex $column 2]] [um [lindex $row 1]] [um [lindex $row 2]]]
        foreach name $upper {
            append line "  [share $used($region,$name) $capacity($region,$name)]  [share $powered($region,$name) $capacity($region,$name)]"
        }
        append line "  [share $free($region) $counted($region)]"
        puts $out $line
        set free_share [expr {$counted($region) ? double($free($region)) / $counted($region) : 1.0}]
        if {$worst eq "" || $free_share < [lindex $worst 1]} { set worst [list $region $free_share $free($region) $counted($region)] }
    }
}
set line [format "%-24s %6s to %-6s %5s to %-5s" "whole block" [um [$die xMin]] [um [$die xMax]] [um [$die yMin]] [um [$die yMax]]]
foreach name $upper {
    append line "  [share $used(block,$name) $capacity(block,$name)]  [share $powered(block,$name) $capacity(block,$name)]"
}
append line "  [share $free(block) $counted(block)]"
puts $out $line
puts $out ""

set block_share [expr {double($free(block)) / $counted(block)}]
puts $out [format "M7 reservation: %d of %d tracks inside the core are free of metal over the whole core height (%.1f%%), where %.1f%% must stay free." \
    $free(block) $counted(block) [expr {100 * $block_share}] [expr {100 * $reserved_share}]]
puts $out [format "The worst region is %s, with %d of %d tracks free (%.1f%%)." [lindex $worst 0] [lindex $worst 2] [lindex $worst 3] [expr {100 * [lindex $worst 1]}]]
puts $out "The layout holds $blocked_m7 M7 blockages."
puts $out ""

puts $out "Wire length in um by layer, with its share of the group's length"
set line [format "%-18s %6s" Group Nets]
foreach name $routing { append line [format " %13s" $name] }
puts $out "$line [format %8s Total]"
foreach group [concat $groups all] {
    set total 0
    foreach name $routing { set total [expr {$total + $length($group,$name)}] }
    set nets [expr {$group eq "all" ? $signal_nets : $group_nets($group)}]
    set line [format "%-18s %6d" [expr {$group eq "all" ? "all signal nets" : $group_title($group)}] $nets]
    foreach name $routing {
        append line [format " %7.0f (%2.0f%%)" [expr {$length($group,$name) / $units}] [expr {$total ? 100.0 * $length($group,$name) / $total : 0}]]
    }
    puts $out "$line [format %8.0f [expr {$total / $units}]]"
}
puts $out ""
puts $out "Share of each group's wire length by column"
set line [format "%-18s" Group]
foreach column $columns { append line [format " %14s" [lindex $column 0]] }
puts $out $line
foreach group $groups {
    set total 0
    foreach name $routing { set total [expr {$total + $length($group,$name)}] }
    set line [format "%-18s" $group_title($group)]
    foreach column $columns {
        append line [format " %13.0f%%" [expr {$total ? 100.0 * $spread($group,[lindex $column 0]) / $total : 0}]]
    }
    puts $out $line
}
puts $out ""
foreach group $groups {
    puts $out "The $group_title($group) group holds $group_text($group)."
}
puts $out "The descriptor stage's $stage_flops flops reach $endpoints(PSN) PSN, $endpoints(R_Key) R_Key, $endpoints(exchange) exchange and $endpoints(other) other registers and macros."
puts $out "[dict size $feed_sources] registers of the PSN and R_Key pipelines and of the ingress feed the exchange table."
puts $out "Signal wire outside M2 to M7: [expr {[dict size $stray] ? [join [lmap {name run} $stray { format {%s %.1f um} $name [expr {$run / $units}] }] {, }] : {none}}]."
close $out
puts "route_usage: wrote $report_file"
puts [format "route_usage: M7 free %.1f%% over the block, worst region %s %.1f%%" [expr {100 * $block_share}] [lindex $worst 0] [expr {100 * [lindex $worst 1]}]]

set above {}
dict for {name run} $stray {
    if {$name ne "M1"} { lappend above $name }
}
if {[llength $above]} {
    puts "route_usage: FAIL, signal wires on [join $above {, }], above the top routing layer M7"
    exit 1
}
if {$block_share < $reserved_share} {
    puts [format "route_usage: FAIL, %.1f%% of the M7 tracks are free, below the reserved %.1f%%" [expr {100 * $block_share}] [expr {100 * $reserved_share}]]
    exit 1
}
puts "route_usage: PASS"

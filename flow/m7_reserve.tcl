# M7 tracks for the capture buses

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set core [$block getCoreArea]
set half_width [expr {[$m7 getWidth] / 2}]
set clearance [expr {[$m7 getSpacing] + $half_width}]

# Collect the supply metal on M7
# The via stacks from M5 to M8 leave small M7 pads, which a reserved track must not touch.
set spans {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set shapes [[$box getTechVia] getBoxes]
                } else {
                    set shapes [$via getBoxes]
                }
                lassign [$box getViaXY] x y
                foreach shape $shapes {
                    if {[$shape getTechLayer] ne $m7} continue
                    dict set spans [list [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]] 1
                }
            } elseif {[$box getTechLayer] eq $m7} {
                dict set spans [list [$box xMin] [$box xMax]] 1
            }
        }
    }
}

set taken [dict keys $spans]

proc track_is_free {x taken clearance} {
    foreach span $taken {
        if {$x > [lindex $span 0] - $clearance && $x < [lindex $span 1] + $clearance} { return 0 }
    }
    return 1
}

# Block one track in three over the whole core
# A track that meets a supply pad passes its turn to the next free track, so the share stays a third.
set share $::env(M7_RESERVED_SHARE)
set tracks {}
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$x - $half_width >= [$core xMin] && $x + $half_width <= [$core xMax]} { lappend tracks $x }
}
set reserved 0
set index 0
foreach x [lsort -integer $tracks] {
    incr index
    if {$reserved >= $share * $index} continue
    if {![track_is_free $x $taken $clearance]} continue
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$core yMin] [expr {$x + $half_width}] [$core yMax]
    incr reserved
}
flow_note [format "M7: %d of %d tracks reserved (%.1f%%), %d spans of supply metal avoided" $reserved \
    [llength $tracks] [expr {100.0 * $reserved / [llength $tracks]}] [llength $taken]]

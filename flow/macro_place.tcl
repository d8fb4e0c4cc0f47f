# Macro rows
source $::env(FLOW_DIR)/checks.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(MACRO_CHANNEL) * $units)}]
set gap [expr {round($::env(MACRO_PAIR_GAP) * $units)}]

# Find the memories by master and read table and index from the instance path
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {![regexp {u_(psn|rkey|exch)_mem(\d+)[./]u_sram[./]u_macro$} [$inst getName] -> table index]} {
        utl::error FLW 930 "memory [$inst getName] belongs to no table"
    }
    dict set macros $table $index $inst
}
set counts [lmap table {psn rkey exch} { expr {[dict exists $macros $table] ? [dict size [dict get $macros $table]] : 0} }]
if {$counts ne {4 4 8}} {
    utl::error FLW 931 "expected 4 PSN, 4 R_Key and 8 exchange memories, found $counts"
}

set master [[lindex [dict values [dict get $macros psn]] 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set pair [expr {2 * $width + $channel}]

# Split the width left over by the four pairs between the west and east bands
set site_width [[lindex [$block getRows] 0] getSpacing]
set band [expr {([$core dx] - 4 * $pair - 3 * $gap) / 2}]
set band [expr {$band / $site_width * $site_width}]

# Align the read ports to the M4 tracks
# The pins lie on M4, so each row is moved towards the core's middle until its pins sit on tracks.
set m4_tracks [lsort -integer [[$block findTrackGrid [$tech findLayer M4]] getGridY]]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
set pin [lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0]
set pin_box [lindex [$pin getGeometry] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# Keep the M5 tracks off the pin edge
# Where an M5 track crossed the 24 nm pins, the router's access to them beside the macro's M4 supply bars, which start
# 48 nm inside the edge, left hundreds of spacing violations. Each macro is moved by less than half a pitch, so that
# its pins lie midway between two M5 tracks.
set m5_tracks [lsort -integer [[$block findTrackGrid [$tech findLayer M5]] getGridX]]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

proc between_tracks {x pin_offset m5_origin m5_pitch} {
    set off [expr {($x + $pin_offset - $m5_origin) % $m5_pitch}]
    set shift [expr {$m5_pitch / 2 - $off}]
    if {$shift >= $m5_pitch / 2} { incr shift -$m5_pitch }
    return [expr {$x + $shift}]
}

proc on_track {y pin_offset direction m4_origin m4_pitch} {
    set off [expr {($y + $pin_offset - $m4_origin) % $m4_pitch}]
    if {$off == 0} { return $y }
    if {$direction < 0} { return [expr {$y - $off}] }
    return [expr {$y + $m4_pitch - $off}]
}

set north_y [on_track [expr {[$core yMax] - $height}] $pin_y -1 $m4_origin $m4_pitch]
set south_y [on_track [$core yMin] [expr {$height - $pin_y}] 1 $m4_origin $m4_pitch]

# Place each table's pairs, pins facing their channel
# North row MY and R0, south row R180 and MX, so the read data pins face the central band.
foreach table {psn rkey exch} {
    dict for {index inst} [dict get $macros $table] {
        set per_row [expr {$table eq "exch" ? 4 : 2}]
        set north [expr {$index < $per_row}]
        set column [expr {$table eq "psn" ? 0 : $table eq "rkey" ? 1 : 2 + ($index % 4) / 2}]
        set right [expr {$index % 2}]
        set x [expr {[$core xMin] + $band + $column * ($pair + $gap) + $right * ($width + $channel)}]
        set orient [lindex {{MY R0} {R180 MX}} [expr {!$north}] $right]
        set x [between_tracks $x [expr {$orient in {MY R180} ? $width - $pin_x : $pin_x}] $m5_origin $m5_pitch]
        $inst setOrient $orient
        $inst setLocation $x [expr {$north ? $north_y : $south_y}]
        $inst setPlacementStatus FIRM
        flow_note [format "macro %s at %.3f %.3f %s" [$inst getName] [expr {double($x) / $units}] \
            [expr {double($north ? $north_y : $south_y) / $units}] $orient]
    }
}

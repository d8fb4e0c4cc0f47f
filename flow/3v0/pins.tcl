# Pins of release 3.0: the order, layers, shapes and pitch of release 2.1 on the smaller die
source $::env(FLOW_DIR)/checks.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Edge of each pin in release 2.1, from its pin order table
set edges {}
set handle [open $::env(PIN_ORDER_CSV)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "port,*" $line] || $line eq ""} continue
    lassign [split $line ,] port direction edge
    dict set edges $port $edge
}
close $handle

# Shape and layer of each pin in the release 2.1 abstract, in database units
set shapes {}
set old_width 0
set old_height 0
set handle [open $::env(GRADE_PIN_LEF)]
set pin ""
set layer ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> w h]} {
        set old_width [expr {round($w * $units)}]
        set old_height [expr {round($h * $units)}]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set layer ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$pin ne "" && $layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        if {$pin ni {VDD VSS}} {
            dict set shapes $pin [list $layer {*}[lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $units)} }]]
        }
        set pin ""
    }
}
close $handle
if {!$old_width || !$old_height} { utl::error FLW 970 "the release 2.1 abstract gives no size" }

# Each edge's group keeps its pitch and moves as one, by whole tracks of its layer
# Along the west and east edges a group's centre keeps its share of the die's height. Along the south edge it keeps
# its share of the width, but ends by the first macro's halo, so that no pin lies under a memory.
proc track_pitch {layer direction} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set tracks [lsort -integer [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}]]
    return [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

set first_macro [$die xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set first_macro [expr {min($first_macro, [[$inst getBBox] xMin])}] }
}
set south_end [expr {$first_macro - round($::env(PIN_MACRO_CLEARANCE) * $units)}]

set shifts {}
foreach edge {west east south} {
    set low ""
    set high ""
    set layer ""
    dict for {port edge_of} $edges {
        if {$edge_of ne $edge} continue
        if {![dict exists $shapes $port]} { utl::error FLW 971 "$port has no shape in the release 2.1 abstract" }
        lassign [dict get $shapes $port] layer x0 y0 x1 y1
        set along [expr {$edge eq "south" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        if {$low eq "" || $along < $low} { set low $along }
        if {$high eq "" || $along > $high} { set high $along }
    }
    set direction [expr {$edge eq "south" ? "x" : "y"}]
    set pitch [track_pitch $layer $direction]
    set centre [expr {($low + $high) / 2.0}]
    if {$edge eq "south"} {
        set target [expr {$centre * [$die dx] / $old_width}]
        set target [expr {min($target, $south_end - ($high - $low) / 2.0)}]
    } else {
        set target [expr {$centre * [$die dy] / $old_height}]
    }
    set shift [expr {round(($target - $centre) / $pitch) * $pitch}]
    if {$edge eq "south" && $high + $shift > $south_end} { set shift [expr {$shift - $pitch}] }
    dict set shifts $edge $shift
    flow_note [format "pins: %s edge moved by %.3f um, now %.3f to %.3f um on %s" $edge \
        [expr {double($shift) / $units}] [expr {double($low + $shift) / $units}] [expr {double($high + $shift) / $units}] $layer]
}

# Place every pin; pins placed here are fixed, so the pin placer that follows moves none of them
set placed 0
dict for {port edge} $edges {
    lassign [dict get $shapes $port] layer x0 y0 x1 y1
    set shift [dict get $shifts $edge]
    switch $edge {
        west  { set x [expr {($x0 + $x1) / 2.0}]; set y [expr {($y0 + $y1) / 2.0 + $shift}] }
        east  { set x [expr {[$die dx] - ($old_width - ($x0 + $x1) / 2.0)}]; set y [expr {($y0 + $y1) / 2.0 + $shift}] }
        south { set x [expr {($x0 + $x1) / 2.0 + $shift}]; set y [expr {($y0 + $y1) / 2.0}] }
        default { utl::error FLW 972 "$port lies on the $edge edge in release 2.1" }
    }
    place_pin -pin_name $port -layer $layer -location [list [expr {$x / $units}] [expr {$y / $units}]] \
        -pin_size [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
    incr placed
}

set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
}
if {$placed != $signals} {
    utl::error FLW 973 "the release 2.1 pin order places $placed pins, the design has $signals"
}
flow_note "pins: $placed placed in the order of release 2.1"

# Pin placement stage
source $::env(FLOW_DIR)/checks.tcl

# Stop on a pin off its edge
set block [ord::get_db_block]
set die [$block getDieArea]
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
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } else {
        set edge north
    }
    set wanted [expr {[regexp {^(i2t|t2i)_} $name] ? "west" : [regexp {^rec_} $name] ? "east" : "south"}]
    if {$edge ne $wanted} { lappend faults "$name on the $edge edge" }
}
if {[llength $faults]} {
    utl::error FLW 950 "pins off their edges: [lrange $faults 0 9]"
}
flow_note "pins: all $signals on their edges"
write_stage_def 3_2_place_iop

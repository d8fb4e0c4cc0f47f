# Pin order table

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

set def_file [setting PINS_DEF build/flow/xcor_final.def]
set csv_file [setting PINS_CSV views/xcor_pins.csv]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform [setting PLATFORM_DIR $flow_home/platforms/asap7]

if {![file readable $def_file]} {
    puts "pin_order: FAIL, no layout $def_file"
    exit 1
}

# Read the technology, the cells, the macro and the layout
puts "pin_order: reading $def_file"
read_layout $platform $def_file

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the end of the west band
# Register and test pins are placed on the south edge west of the first macro column.
set west_end [$die xMax]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set west_end [expr {min($west_end, [[$inst getBBox] xMin])}]
}
if {!$macros} {
    puts "pin_order: FAIL, no macro in $def_file, so the west band has no end"
    exit 1
}

# Locate every signal pin
set pins {}
set faults {}
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend shapes $box }
    }
    if {[llength $shapes] != 1} {
        lappend faults "$name has [llength $shapes] pin shapes"
        continue
    }
    set box [lindex $shapes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[llength $edges] != 1} {
        lappend faults "$name touches [expr {[llength $edges] ? [join $edges { and }] : {no}}] edge"
        continue
    }
    set direction [string tolower [$bterm getIoType]]
    lappend pins [list $name $direction [lindex $edges 0] $layer $x $y]
}
puts "pin_order: [llength $pins] signal pins, supplies [join [lsort $supplies] {, }] left out"

# Number the pins along each edge
# West and east count from the south end, south and north from the west end.
set rows {}
foreach edge {west east south north} {
    set along [expr {$edge in {west east} ? 5 : 4}]
    set on_edge [lsort -real -index $along [lsearch -all -inline -index 2 $pins $edge]]
    set position 0
    foreach pin $on_edge {
        lappend rows [list {*}$pin [incr position]]
    }
    puts "pin_order: [llength $on_edge] pins on the $edge edge"
}

# Check each pin against the edge of its group
set counts {west 0 east 0 south 0}
foreach row $rows {
    lassign $row name direction edge layer x y position
    if {[regexp {^(i2t|t2i)_} $name]} {
        set wanted west
    } elseif {[regexp {^rec_} $name]} {
        set wanted east
    } elseif {[regexp {^(s_axil_|scan_|mbist_)} $name] || $name in {test_mode clk reg_clk rst_n reg_rst_n}} {
        set wanted south
    } else {
        lappend faults "$name belongs to no pin group"
        continue
    }
    dict incr counts $wanted
    if {$edge ne $wanted} {
        lappend faults "$name is on the $edge edge, not $wanted"
    } elseif {$wanted eq "south" && $x > $west_end} {
        lappend faults [format "%s lies at x %.3f um, east of the west band (%.3f um)" $name \
            [expr {double($x) / $units}] [expr {double($west_end) / $units}]]
    }
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "pin_order: $fault" }
    if {[llength $faults] > 20} { puts "pin_order: and [expr {[llength $faults] - 20}] more" }
    puts "pin_order: FAIL, [llength $faults] of [llength $pins] pins break the edge rule, no table written"
    exit 1
}
puts [format "pin_order: %d west, %d east and %d south pins on their edges, the south ones west of %.3f um" \
    [dict get $counts west] [dict get $counts east] [dict get $counts south] [expr {double($west_end) / $units}]]

# Write the table
file mkdir [file dirname $csv_file]
set handle [open $csv_file w]
puts $handle "# Pin order of xcor, written by scripts/pin_order.tcl (make pin-order). Positions count from 1 at the south end of the west and east edges and at the west end of the south edge."
puts $handle "port,direction,edge,layer,x_um,y_um,position"
foreach row $rows {
    lassign $row name direction edge layer x y position
    puts $handle [format "%s,%s,%s,%s,%.3f,%.3f,%d" $name $direction $edge $layer \
        [expr {double($x) / $units}] [expr {double($y) / $units}] $position]
}
close $handle
puts "pin_order: PASS, wrote $csv_file"

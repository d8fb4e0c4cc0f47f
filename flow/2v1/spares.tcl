# Spare cell groups
source $::env(FLOW_DIR)/checks.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set halo [expr {round(2.0 * $dbu)}]

# Group content, one list a row: name, cell kind, level of the inputs
# The cells are the kinds that the grade's netlist uses most, in the Vt of most of its logic.
set group_rows {
    {{tielo TIELOx1 -} {inv0 INVx1 low} {inv1 INVx1 low} {buf0 BUFx2 low} {buf1 BUFx2 low}
     {nand0 NAND2x1 high} {nand1 NAND2x1 high} {nor0 NOR2x1 low}}
    {{tiehi TIEHIx1 -} {nor1 NOR2x1 low} {aoi0 AOI21x1 high} {oai0 OAI21x1 low} {xor0 XOR2x2 low} {flop0 SDFHx1 low}}
}
set group_width 0
foreach row $group_rows {
    set width 0
    foreach cell $row {
        set master [$db findMaster "[lindex $cell 1]_ASAP7_75t_R"]
        if {$master eq "NULL"} { utl::error FLW 990 "no cell [lindex $cell 1]_ASAP7_75t_R" }
        incr width [$master getWidth]
    }
    set group_width [expr {max($group_width, $width)}]
}

# Collect the rows by height, with the fixed cells and macros as obstacles
set levels {}
set site_width 0
set origin ""
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    if {$origin eq "" || [$box xMin] < $origin} { set origin [$box xMin] }
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set first_row [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
set obstacles {}
set macros {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ni {FIXED FIRM COVER LOCKED}} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
lappend obstacles {*}$macros

# Free spans of one row height
proc free_spans {level} {
    upvar levels levels obstacles obstacles row_height row_height
    set free {}
    foreach segment [dict get $levels $level] {
        set spans [list [lrange $segment 0 1]]
        foreach box $obstacles {
            lassign $box x0 y0 x1 y1
            if {$y1 <= $level || $y0 >= $level + $row_height} continue
            set cut {}
            foreach span $spans {
                lassign $span a b
                if {$x1 <= $a || $x0 >= $b} { lappend cut $span; continue }
                if {$x0 > $a} { lappend cut [list $a $x0] }
                if {$x1 < $b} { lappend cut [list $x1 $b] }
            }
            set spans $cut
        }
        lappend free {*}$spans
    }
    return $free
}

# Find the nearest legal place of a group, two rows high, to a wanted centre
proc nearest_place {x y} {
    upvar levels levels row_height row_height group_width group_width site_width site_width origin origin free free
    set best ""
    foreach level [dict keys $levels] {
        set upper [expr {$level + $row_height}]
        if {![dict exists $levels $upper]} continue
        set dy [expr {abs($upper - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        foreach lower_span [dict get $free $level] {
            foreach upper_span [dict get $free $upper] {
                set a [expr {max([lindex $lower_span 0], [lindex $upper_span 0])}]
                set b [expr {min([lindex $lower_span 1], [lindex $upper_span 1]) - $group_width}]
                set a [expr {$origin + (($a - $origin + $site_width - 1) / $site_width) * $site_width}]
                if {$a > $b} continue
                set start [expr {min(max($x - $group_width / 2, $a), $b)}]
                set start [expr {$origin + (($start - $origin) / $site_width) * $site_width}]
                if {$start < $a} { incr start $site_width }
                if {$start > $b} continue
                set distance [expr {abs($start + $group_width / 2 - $x) + $dy}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $start $level] }
            }
        }
    }
    return $best
}

set free {}
foreach level [dict keys $levels] { dict set free $level [free_spans $level] }

# Create one group: its cells in two rows, inputs on its tie cells, outputs open
# Spare flops join the clk tree, so that a change can use them without new clock wiring.
set clock_net [[$block findBTerm clk] getNet]
set groups {}
proc place_group {start level} {
    upvar db db block block group_rows group_rows groups groups clock_net clock_net levels levels
    upvar row_height row_height obstacles obstacles free free group_width group_width
    set index [format %02d [llength $groups]]
    set nets [dict create]
    foreach level_name {low high} tie {TIELOx1 TIEHIx1} pin {L H} {
        dict set nets $level_name [odb::dbNet_create $block "spare_g${index}_$level_name"]
    }
    set y $level
    foreach row $group_rows {
        set orient [lindex [lindex [dict get $levels $y] 0] 2]
        set x $start
        foreach cell $row {
            lassign $cell name kind level_name
            set master [$db findMaster "${kind}_ASAP7_75t_R"]
            set inst [odb::dbInst_create $block $master "spare_g${index}_$name"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set pin [$mterm getName]
                if {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$pin in {L H}} {
                    $iterm connect [dict get $nets [expr {$pin eq "L" ? "low" : "high"}]]
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect [dict get $nets $level_name]
                }
            }
            if {$kind ne "SDFHx1"} { $inst setDoNotTouch 1 }
            incr x [$master getWidth]
        }
        incr y $row_height
    }
    dict for {level_name net} $nets { $net setDoNotTouch 1 }
    lappend obstacles [list $start $level [expr {$start + $group_width}] [expr {$level + 2 * $row_height}]]
    foreach each [list $level [expr {$level + $row_height}]] { dict set free $each [free_spans $each] }
    set centre [list [expr {$start + $group_width / 2}] [expr {$level + $row_height}]]
    lappend groups $centre
    return $centre
}

# Place groups on a staggered lattice, skipping points inside the macros
set core [$block getCoreArea]
set step 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + ($step % 2) * $pitch}]} {$x <= [$core xMax] + $pitch / 2} {incr x [expr {2 * $pitch}]} {
        set inside 0
        foreach box $macros {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1 }
        }
        if {$inside} continue
        set place [nearest_place [expr {min($x, [$core xMax])}] $y]
        if {$place eq "" || [lindex $place 0] > $pitch / 2} continue
        place_group [lindex $place 1] [lindex $place 2]
    }
    incr step
}
set lattice_groups [llength $groups]

# Sample the free row sites every micron
set samples {}
set stride [expr {max(1, round(1.0 * $dbu / $row_height))}]
set index 0
foreach level [lsort -integer [dict keys $levels]] {
    if {[incr index] % $stride} continue
    set y [expr {$level + $row_height / 2}]
    foreach span [free_spans $level] {
        for {set x [lindex $span 0]} {$x < [lindex $span 1]} {incr x $dbu} { lappend samples $x $y }
    }
}

# Add groups where a site lies beyond the reach
proc nearest_group {x y} {
    upvar groups groups
    set best ""
    foreach centre $groups {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}
set distances {}
foreach {x y} $samples { lappend distances [nearest_group $x $y] }
while 1 {
    set worst -1
    set where 0
    set position 0
    foreach distance $distances {
        if {$distance > $worst} { set worst $distance; set where $position }
        incr position
    }
    if {$worst <= $reach} break
    set x [lindex $samples [expr {2 * $where}]]
    set y [lindex $samples [expr {2 * $where + 1}]]
    set place [nearest_place $x $y]
    if {$place eq ""} { utl::error FLW 991 "no place for a spare group near [expr {$x / $dbu}] [expr {$y / $dbu}] um" }
    set centre [place_group [lindex $place 1] [lindex $place 2]]
    set updated {}
    foreach distance $distances {x y} $samples {
        set own [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        lappend updated [expr {min($distance, $own)}]
    }
    set distances $updated
    if {[nearest_group $x $y] > $reach} {
        utl::error FLW 992 "the nearest place for a group leaves [expr {$x / $dbu}] [expr {$y / $dbu}] um out of reach"
    }
}
global_connect

# Report the groups
set area 0
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_g* [$inst getName]]} { set area [expr {$area + $size}] } else { set logic [expr {$logic + $size}] }
}
flow_note [format "spares: %d groups (%d on the lattice), %.1f um2, %.2f%% of the logic area, every site within %.1f um" \
    [llength $groups] $lattice_groups $area [expr {100.0 * $area / $logic}] [expr {double($worst) / $dbu}]]
write_stage_def 3_1_place_gp_skip_io

# Scan chains by location
source $::env(FLOW_DIR)/checks.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split flops into groups of equal size by halving the longer side of their bounding box
proc bisect {flops groups} {
    if {$groups == 1} { return [list $flops] }
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $flops]
    set left [expr {$groups / 2}]
    set cut [expr {round(double([llength $flops]) * $left / $groups)}]
    concat [bisect [lrange $sorted 0 $cut-1] $left] [bisect [lrange $sorted $cut end] [expr {$groups - $left}]]
}

# Order flops in a serpentine through bands across the shorter side
proc serpentine {flops} {
    if {[llength $flops] < 2} { return $flops }
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set along [expr {$wide ? 1 : 2}]
    set across [expr {$wide ? 2 : 1}]
    set bands [expr {max(1, round(sqrt([llength $flops]) / 4.0))}]
    set sorted [lsort -integer -index $across $flops]
    set size [expr {int(ceil(double([llength $sorted]) / $bands))}]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set part [lsort -integer -index $along [lrange $sorted [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]]
        if {$band % 2} { set part [lreverse $part] }
        lappend order {*}$part
    }
    return $order
}

# Collect the scan flops with their clock port and place
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} { utl::error FLW 940 "[$inst getName] has a clock from no port" }
    lappend flops [list $inst {*}[centre $inst] $port]
}
set ports [lsort -unique [lmap flop $flops { lindex $flop 3 }]]
flow_note "scan: [llength $flops] flops on clocks $ports"

# Split the die into equal groups, one a chain
set groups [bisect $flops $chain_count]

# Give every group a core clock flop at each end
# The scan ports are timed on clk, so a group of register clock flops only takes two core flops from the next group.
set main_port clk
for {set index 0} {$index < $chain_count} {incr index} {
    set group [lindex $groups $index]
    set own [lsearch -all -index 3 $group $main_port]
    if {[llength $own] >= 2 || [llength $own] == [llength $group]} continue
    set other [expr {($index + 1) % $chain_count}]
    set donor [lindex $groups $other]
    set taken [lrange [lsearch -all -index 3 $donor $main_port] 0 [expr {1 - [llength $own]}]]
    set given [lrange [lsearch -all -index 3 -not $group $main_port] 0 [expr {[llength $taken] - 1}]]
    foreach from $taken to $given {
        set swap [lindex $donor $from]
        lset donor $from [lindex $group $to]
        lset group $to $swap
    }
    lset groups $index $group
    lset groups $other $donor
}

# Make the scan-out gates' inputs and the ports' nets ready
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
set test_mode [port_net $block test_mode]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

# Stitch each chain
# Register clock flops sit between core clock flops, with a lockup latch on the launching clock at each change.
set report [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $report "# chain, cell, clock port in shift order; each flop's QN feeds the next SI, so the data inverts at every flop"
set lengths {}
set latches 0
for {set index 0} {$index < $chain_count} {incr index} {
    set group [lindex $groups $index]
    set main [serpentine [lsearch -all -inline -index 3 $group $main_port]]
    set others [serpentine [lsearch -all -inline -index 3 -not $group $main_port]]
    set half [expr {[llength $main] / 2}]
    set chain [concat [lrange $main 0 $half-1] $others [lrange $main $half end]]
    lappend lengths [llength $chain]

    set previous [port_net $block "scan_in\[$index\]"]
    set previous_port ""
    set last_inst ""
    foreach flop $chain {
        lassign $flop inst x y port
        set si [$inst findITerm SI]
        if {$previous_port ne "" && $port ne $previous_port} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$latches"]
            $latch setLocation {*}[$last_inst getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup_${index}_${latches}_q"]
            [$latch findITerm Q] connect $previous
            puts $report "chain $index lockup [$latch getName] on [[[$last_inst findITerm CLK] getNet] getName]"
            incr latches
        }
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        set previous_port $port
        set last_inst $inst
        puts $report "chain $index [$inst getName] $port"
    }

    # Drive scan_out through an AND with test_mode in place of its tie cell
    set out_net [port_net $block "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match TIE* [[$driver getMaster] getName]]} {
            utl::error FLW 941 "scan_out\[$index\] is driven by [$driver getName], not by a tie cell"
        }
        odb::dbInst_destroy $driver
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    $gate setLocation {*}[$last_inst getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out_net
}
close $report
global_connect

flow_note "scan: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $latches lockup latches"
write_stage_def 3_1_place_gp_skip_io

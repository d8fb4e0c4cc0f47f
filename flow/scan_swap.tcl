# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for the scan flop of the same size and Vt
# SDFH has the pins CLK, D and QN of DFFHQN and adds SE and SI, so the flop is made anew under its own name.
# SI takes the flop's own QN until the chains are stitched, so that no endpoint is left untimed meanwhile.
set swapped 0
set others {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $name]} continue
    if {![regsub {^DFFHQN(x[123])} $name {SDFH\1} twin]} {
        if {![string match SDFH* $name]} { lappend others "[$inst getName] ($name)" }
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set instance_name [$inst getName]
    $inst setDoNotTouch false
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $instance_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# Stop on a register that no chain could take
if {[llength $others]} {
    utl::error FLW 921 "[llength $others] registers have no scan twin, such as [lrange $others 0 4]"
}
flow_note "scan swap: $swapped flops now SDFH, SE on [$scan_enable getName]"

# Open the clock gates in shift
# Synthesis ties the SE pin of the gates that it infers low, so the registers behind them would miss the shift clock.
set gates 0
set clock_gates [lsearch -all -inline -glob [lmap inst [$block getInsts] { list [[$inst getMaster] getName] $inst }] ICG*]
foreach entry $clock_gates {
    set inst [lindex $entry 1]
    set test_enable [$inst findITerm SE]
    set tie_net [$test_enable getNet]
    if {$tie_net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
    if {$tie_net eq "NULL"} continue
    set loads [llength [$tie_net getBTerms]]
    foreach iterm [$tie_net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads} continue
    foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie_net
}
flow_note "scan swap: $gates inferred clock gates with SE on [$scan_enable getName]"

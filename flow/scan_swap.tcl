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

# Netlist stage of the 1.2 GHz grade
source $::env(FLOW_DIR)/checks.tcl

check_constraints

# Report the starting utilisation in the outline of release 1.1
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regsub {^DFFHQN(x[123])} $name {SDFH\1} twin]} { set master [[ord::get_db] findMaster $twin] }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
lassign $::env(GRADE_CORE_AREA) x0 y0 x1 y1
flow_note [format "outline: core %.3f x %.3f um of release 1.1, cells and macros %.1f um2 at scan size, utilisation %.1f%%" \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] $area [expr {100 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
write_stage_def 1_synth

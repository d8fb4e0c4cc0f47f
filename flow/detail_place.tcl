# Detailed placement stage
source $::env(FLOW_DIR)/checks.tcl

check_macros
check_supplies

# Report the slow corner with every derate and uncertainty in
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}

# Report the share of each Vt
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} continue
    dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
    flow_note [format "Vt %s: %d cells, %.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
write_stage_def 3_5_place_dp

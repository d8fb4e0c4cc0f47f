# Cell check: a routed design whose most loaded buffer is made the weakest one allowed
# Run from the project root after make g2-final and make g2-views:
#   make g2-layout-case CASE=tests/cases/bad_weak_driver.tcl
#   make g2-check-cells CHECK_ONLY=1 G2_FINAL_ODB=build/1g2/checks/cases/bad_weak_driver.odb    (must fail)
# CASE_SPEF names other parasitics than those of the grade's views.

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set spef [expr {[info exists ::env(CASE_SPEF)] ? $::env(CASE_SPEF) : "build/1g2/views/xcor_slow.spef"}]

# Read the slow corner, the routed design and its parasitics
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*] 0]
    }
}
read_liberty $flow_home/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(CASE_ODB)
read_spef $spef

# Find the buffer with the largest load
set scene [lindex [sta::scenes] 0]
set busiest ""
set most 0.0
foreach inst [get_cells -quiet -filter "ref_name =~ BUFx*" *] {
    if {[[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet [get_full_name $inst]/Y]]
    if {$net in {"" NULL}} continue
    set load [expr {[$net capacitance $scene max] * 1e15}]
    if {$load > $most} {
        set busiest [get_full_name $inst]
        set most $load
    }
}
if {$busiest eq ""} { error "bad case: no buffer drives a load" }

# Swap it for the smallest buffer that the flow allows, of the same threshold voltage
set inst [[ord::get_db_block] findInst $busiest]
set master [[$inst getMaster] getName]
if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { error "bad case: $busiest is $master, of no known threshold voltage" }
set weakest BUFx2_ASAP7_75t_$vt
if {![$inst swapMaster [[ord::get_db] findMaster $weakest]]} { error "bad case: $busiest could not take $weakest" }
puts [format "bad case: %s with a load of %.1f fF changed from %s to %s" $busiest $most $master $weakest]

write_db $::env(CASE_OUT)
puts "bad case: wrote $::env(CASE_OUT)"

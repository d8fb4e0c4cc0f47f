# ECO stage: a routed design whose worst paths are slowed
# Run from the project root after make final:
#   make eco-case    (the ECO must mend every violation)

set platform $::env(PLATFORM_DIR)
set source $::env(CASE_SOURCE)
set out $::env(CASE_OUT)

# Read the routed design with its parasitics at the slow corner
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $source/6_final.odb
read_spef $source/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/xcor_func.sdc
set_propagated_clock [all_clocks]

# Move every LVT and SLVT cell on the four worst paths to RVT
set db [ord::get_db]
set block [ord::get_db_block]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 4 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        set slash [string last / $name]
        if {$slash < 0} continue
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        if {[regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t_R} slow] && [$db findMaster $slow] ne "NULL"} {
            $inst swapMaster [$db findMaster $slow]
            incr count
        }
    }
}
puts "bad case: $count cells on the four worst paths moved to RVT"

file mkdir $out
write_db $out/6_final.odb
file copy -force $source/6_final.sdc $source/6_final.spef $out
puts "bad case: wrote $out/6_final.odb"

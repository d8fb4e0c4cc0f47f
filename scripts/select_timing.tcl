# Collar select timing at one corner

set corner $::env(SELECT_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
set free [expr {[info exists ::env(SELECT_FREE)] && $::env(SELECT_FREE)}]

# Read the corner's libraries, the final database and its parasitics
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $libraries/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_2*.lib*] 0]
    }
}
read_liberty $libraries/fakeregfile_128x64.lib
read_db $::env(SELECT_ODB)
read_spef $::env(SELECT_SPEF)

# Read the memory test's constraints
set ::clock_tree_built 1
read_sdc $::env(SELECT_SDC)
set select [get_pins {u_mbist.bist_select$*/QN}]
if {[llength $select] != 1} {
    puts "select: FAIL, found [llength $select] select register outputs"
    exit 1
}
set register [get_cells -of_objects $select]

# Free the select of constraints that hold it
# Releases before 3.3 hold it in both at-speed modes, so it is freed here to time its switch at speed.
if {$free} {
    unset_case_analysis $select
}

# Report the worst setup and hold path from the select register
set status 0
foreach {side name} {max setup min hold} {
    set paths [find_timing_paths -from $register -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        puts "select: FAIL, $corner $name: no timed path from [get_full_name $register]"
        set status 1
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    set verdict [expr {$free ? "freed" : ($slack < 0 ? "FAIL" : "met")}]
    if {$verdict eq "FAIL"} { set status 1 }
    puts [format "select: %s %s slack %+.1f ps at %s, %s" $corner $name $slack $endpoint $verdict]
    report_checks -from $register -path_delay $side -fields {slew cap fanout} -digits 1
}
exit $status

# Port timing at one corner and mode

source [file join [file dirname [info script]] port_budgets.tcl]
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set out $::env(PORT_DIR)
file mkdir $out

# Read the corner's libraries, the final database and its parasitics
set kit_corner [dict get {slow SS fast FF} $corner]
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $libraries/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_2*.lib*] 0]
    }
}
read_liberty $libraries/fakeregfile_128x64.lib
read_db $::env(PORT_ODB)
read_spef $::env(PORT_SPEF)
puts "ports: $mode $corner on [file tail $::env(PORT_ODB)] with [file tail $::env(PORT_SPEF)] and [file tail $::env(PORT_SDC)]"

# Read the constraints against the routed tree
# The parasitics come first, so that the reference register of each budget is picked on them.
set ::clock_tree_built 1
read_sdc -mode $mode $::env(PORT_SDC)

set groups {
    descriptor {i2t_* t2i_*}
    record rec_*
    register s_axil_*
    scan {scan_* test_mode}
    bist mbist_*
    reset {rst_n reg_rst_n}
}

proc worst_slack {ports direction side} {
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    with_output_to_variable text {
        report_checks $option $ports -path_delay $side -format end -group_path_count 1
    }
    set slacks [lmap {all value} [regexp -all -inline {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] { set value }]
    if {![llength $slacks]} { return "" }
    return [tcl::mathfunc::min {*}$slacks]
}

# Find the worst setup and hold slack of each group, inputs and outputs apart
proc report_groups {form file} {
    set found {}
    foreach {group patterns} $::groups {
        foreach direction {in out} {
            set ports [get_ports -quiet $patterns -filter "direction == ${direction}put"]
            if {![llength $ports]} continue
            set slacks [lmap side {max min} { worst_slack $ports $direction $side }]
            dict set found $group $direction $slacks
            puts [format "ports: %-5s %-4s %-10s %-3s setup %9s, hold %9s (%s)" $::mode $::corner $group $direction \
                {*}[lmap slack $slacks { expr {$slack eq "" ? "untimed" : [format "%+.2f ps" $slack]} }] $form]
            set channel [open $file a]
            puts $channel "# $group $direction, $form"
            close $channel
            report_checks [expr {$direction eq "in" ? "-from" : "-to"}] $ports -path_delay min_max \
                -format full_clock_expanded -digits 2 >> $file
        }
    }
    return $found
}

# Report the groups as the constraints state them
set report $out/ports_${mode}_$corner.rpt
close [open $report w]
report_groups "as stated" $report

# Restate the budgets and report again
set budgets [port_budgets::collect $mode]
port_budgets::restate_plain $mode [port_budgets::scenes_of $mode] $budgets
set restated [report_groups restated $report]
puts "ports: wrote [file tail $report]"

# Fail on a negative restated slack
set failed 0
dict for {group directions} $restated {
    dict for {direction slacks} $directions {
        foreach slack $slacks side {setup hold} {
            if {$slack ne "" && $slack < 0} {
                puts [format "ports: %s %s %s %s %s slack %+.2f ps: FAIL" $mode $corner $group $direction $side $slack]
                set failed 1
            }
        }
    }
}
if {$failed} { exit 1 }
puts "ports: $mode $corner: every restated port budget is met"

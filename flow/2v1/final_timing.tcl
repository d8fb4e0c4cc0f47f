# Status pin timing at one corner

set corner $::env(STATUS_CORNER)
set out $::env(STATUS_DIR)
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
read_db $::env(STATUS_ODB)
read_spef $::env(STATUS_SPEF)
puts "status: $corner corner of [[ord::get_db_block] getName] with [file tail $::env(STATUS_SPEF)]"

# Read the constraints against the routed tree
# The parasitics come first, so that the reference register of each port budget is picked on them.
set ::clock_tree_built 1
read_sdc $::env(STATUS_SDC)

proc port_slack {port side} {
    with_output_to_variable text { report_checks -to [get_ports $port] -path_delay $side -format end }
    if {![regexp {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
        error "status: no $side path ends at $port"
    }
    return $slack
}

proc report_ports {ports form file} {
    foreach port $ports {
        puts [format "status: %-10s %-6s setup %+7.2f ps, hold %+7.2f ps (%s)" $port $::corner \
            [port_slack $port max] [port_slack $port min] $form]
        report_checks -to [get_ports $port] -path_delay min_max -format full_clock_expanded -digits 2 >> $file
    }
}

# Report the pins as the constraints state them
set ports [expr {[info exists ::env(STATUS_PORTS)] ? $::env(STATUS_PORTS) : {mbist_done mbist_fail}}]
set report $out/status_$corner.rpt
close [open $report w]
report_ports $ports "reference register as a capture clock" $report

# Collect the ports' output delays as the timer holds them
set held $out/status_$corner.sdc
write_sdc $held
set channel [open $held]
set budgets {}
foreach line [split [read $channel] \n] {
    if {![regexp {^set_output_delay (\S+) (.*) \[get_ports \{(\S+)\}\]$} $line -> value options port]} continue
    if {$port ni $ports} continue
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock] || ![regexp {\-(max|min)\M} $options -> side]
        || [regexp {\-(rise|fall|clock_fall)\M} $options]} {
        error "status: output delay of $port is not one value per side on a rising clock edge: $line"
    }
    if {![regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $options -> reference]} {
        error "status: output delay of $port has no reference register: $line"
    }
    dict set budgets $port $side [list $value $clock $reference]
}
close $channel

# Count each budget from the reference register's arrival on the side of the data path
# The layout tool times a reference register like a capture clock pin: early for setup and late for hold, with
# reconvergence credit for the shared tree. Sign-off's timer takes it on the data path's side, late for setup and
# early for hold, so the register's branch below the shared tree carries no spread between early and late there.
# The budget is restated as a plain output delay, less that arrival, which both timers read alike.
foreach port $ports {
    if {![dict exists $budgets $port max] || ![dict exists $budgets $port min]} {
        error "status: $port lacks a setup or a hold budget"
    }
    unset_output_delay -clock [get_clocks [lindex [dict get $budgets $port max] 1]] [get_ports $port]
    foreach side {max min} {
        lassign [dict get $budgets $port $side] value clock reference
        set arrival [get_property [get_pins $reference] arrival_${side}_rise]
        set_output_delay [expr {$value - $arrival}] -clock [get_clocks $clock] -$side -add_delay [get_ports $port]
        puts [format "status: %-10s %-6s %s budget %.1f ps from %s at %.2f ps" $port $corner \
            [dict get {max setup min hold} $side] $value $reference $arrival]
    }
}
report_ports $ports "reference register on the data side" $report
puts "status: wrote [file tail $report]"

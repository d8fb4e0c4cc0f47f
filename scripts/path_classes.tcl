# Setup slack by path class

set platform $::env(PLATFORM_DIR)
set mode $::env(PATH_MODE)

# Read the slow corner, the routed design and its parasitics
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(PATH_ODB)
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
set sdc constraints/xcor_$mode.sdc
if {[info exists ::env(PATH_SDC)] && $::env(PATH_SDC) ne ""} { set sdc $::env(PATH_SDC) }
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "paths: $mode mode at the slow corner"

# Report the worst path of one class
# A class with no path fails the script, since a name that matches nothing would hide the class.
proc report_class {name args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        puts "paths: FAIL $name: no path"
        incr ::failures
        return
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "paths: %-28s slack %7.1f ps  %s -> %s" $name [get_property $path slack] $start $end]
    report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 {*}$args
}
set failures 0

# Known risk: macro read data through the collar bypass into the forwarding merge
# The read data also feeds each collar's compare register, which only the memory test uses, so the class ends in
# the table's own pipeline.
foreach table {psn rkey exch} {
    set pins [get_pins -quiet u_${table}_mem*.u_sram.u_macro/rdata_out*]
    report_class "$table read data" -from $pins -to [get_pins -quiet u_${table}.*/D]
}

# Collar muxes into the macro inputs
set inputs {}
foreach pin [get_pins -quiet -filter "direction == input" *.u_sram.u_macro/*] {
    if {![string match *clk [get_full_name $pin]]} { lappend inputs $pin }
}
report_class "macro inputs" -to $inputs

# Record FIFO and output stage
report_class "record FIFO" -to [get_pins -quiet u_record.*/D]

# Register block and the 2:1 paths between the clocks
report_class "register block" -to [get_clocks reg_clk]
report_class "core from register" -from [get_clocks reg_clk] -to [get_clocks clk]

# Ports
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk reg_clk}} { lappend data_inputs $port }
}
report_class "input ports" -from $data_inputs
report_class "output ports" -to [all_outputs]

# Worst path of the mode
report_class "worst"

if {$failures} {
    puts "paths: $failures classes without a path"
    exit 1
}

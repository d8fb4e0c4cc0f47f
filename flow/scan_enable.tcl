# Test control buffers

# Buffer the test inputs at their ports
# The port buffering skips inputs that are held by case analysis, and scan_en and test_mode switch in shift.
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered]
    flow_note "scan: $port buffered by [get_name $buffer]"
}

# Buffer the scan outputs at their ports
# Port buffering also skips the outputs that case analysis holds, and test_mode holds every scan_out low in function.
foreach port [get_ports scan_out*] {
    set index [regsub {.*\[(\d+)\]} [get_name $port] {\1}]
    set net [[$block findBTerm [get_name $port]] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
        -buffer_name scan_out_port_buffer_$index -net_name scan_out_gated_$index
}
flow_note "scan: [llength [get_ports scan_out*]] scan outputs buffered"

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

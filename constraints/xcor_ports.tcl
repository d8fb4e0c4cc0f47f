# Piave-XCOR port budgets

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {rec_tvalid rec_tdata[*]}]

# Clock arrivals at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

proc set_port_budget {clock budget ports} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $budget $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $budget $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# Descriptor streams
set_port_budget $core_clock $descriptor_budget {i2t_valid i2t_ready i2t_data[*] t2i_valid t2i_ready t2i_data[*]}

# Record stream
set_port_budget $core_clock $record_budget {rec_tvalid rec_tready rec_tdata[*]}

# Register port
set_port_budget $register_clock $register_budget {s_axil_*}

# Scan and test pins
set_port_budget $core_clock 1600 {scan_en test_mode scan_in[*] scan_out[*]}

# BIST status
set_port_budget $register_clock 1600 {mbist_done mbist_fail}

# Resets
set_port_budget $core_clock 470 rst_n
set_port_budget $register_clock 470 reg_rst_n

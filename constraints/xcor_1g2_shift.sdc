# Piave-XCOR 1.2 GHz grade, scan shift mode
# Times in ps, capacitances in fF.

# Both clock ports run the 250 MHz shift clock
set clk_period 4000
set reg_clk_divide 1
source [file join [file dirname [info script]] xcor_clocks.tcl]
source [file join [file dirname [info script]] xcor_1g2_window.tcl]

# Test mode
# test_mode is high through the whole scan test; scan_en switches between shift and capture and is timed.
set_case_analysis 1 [get_ports test_mode]

set descriptor_budget 470
set record_budget 470
set register_budget 470
source [file join [file dirname [info script]] xcor_ports.tcl]


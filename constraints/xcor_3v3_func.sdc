# Piave-XCOR release 3.3, functional mode
# Times in ps, capacitances in fF.

set clk_period 833.33
set reg_clk_divide 2
source [file join [file dirname [info script]] xcor_clocks.tcl]
source [file join [file dirname [info script]] xcor_1g2_window.tcl]

# Test controls
# Scan and the collars' test paths are idle in function, so test_mode and scan_en are held low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Collar select
# The select keeps every collar on the functional path from the end of a reset's init sweep until the next reset or
# memory test, the time that this mode covers. Its edges at a reset, at the end of the sweep and at the start and
# end of a test are timed in mbist, where it is left free. The flop stores the select and drives its complement on QN.
set_case_analysis 1 [get_pins {u_mbist.bist_select$*/QN}]

# Scan data pins
# With scan_en held low no scan flop captures SI, so the SI setup and hold checks are left out.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

set descriptor_budget 330
set record_budget 470
set register_budget 1000
source [file join [file dirname [info script]] xcor_ports.tcl]

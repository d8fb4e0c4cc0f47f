# Piave-XCOR release 3.3, memory BIST mode
# Times in ps, capacitances in fF.

set clk_period 833.33
set reg_clk_divide 2
source [file join [file dirname [info script]] xcor_clocks.tcl]
source [file join [file dirname [info script]] xcor_1g2_window.tcl]

# Test controls
# Scan and the collar bypass are idle during BIST, so test_mode and scan_en are held low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Collar select
# The select is left free here, because it switches at speed. At a reset and in the clock in which a test's drain
# ends it rises with the write enable and address 0 of group A, whose collars must deliver them to the macros and
# their clock gates by the next edge, and it falls again when the sweep or the test ends. The collars' functional legs are timed here too, under
# the same clocks and budgets as in func.

# Scan data pins
# With scan_en held low no scan flop captures SI, so the SI setup and hold checks are left out.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

set descriptor_budget 330
set record_budget 470
set register_budget 1000
source [file join [file dirname [info script]] xcor_ports.tcl]

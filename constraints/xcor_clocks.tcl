# Piave-XCOR clocks

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# Register clock
# The clock controller divides clk and drives reg_clk on its own port with rising edges aligned,
# so it is a generated clock of the clk port and every path between the two is timed as synchronous.
create_generated_clock -name reg_clk -source [get_ports clk] -divide_by $reg_clk_divide [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Memory macro derate
# The macro has only a typical timing view, so its delays carry 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

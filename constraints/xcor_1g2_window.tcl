# Piave-XCOR 1.2 GHz grade, clock pin window

# Window of reg_clk against clk
# The chip divides clk for reg_clk and balances the two pins to within 20 ps, either way. Every path between
# the clocks gets those 20 ps on top of its own uncertainty, for setup and hold and in both directions, which
# covers reg_clk arriving up to 20 ps early or late. Paths inside one clock share its pin and keep the plain value.
set pin_window 20
set_clock_uncertainty -setup [expr {28 + $pin_window}] -from [get_clocks clk] -to [get_clocks reg_clk]
set_clock_uncertainty -setup [expr {28 + $pin_window}] -from [get_clocks reg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $pin_window}] -from [get_clocks clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold [expr {8 + $pin_window}] -from [get_clocks reg_clk] -to [get_clocks clk]

source [file join [file dirname [info script]] pair.sdc]

# Uncertainties that leave no path room in the cycle or before the next edge
set_clock_uncertainty -setup 280 [get_clocks clk]
set_clock_uncertainty -hold 200 [get_clocks clk]

# HOLD AND TRANSITION
# The next stepping's rules raise the hold uncertainty to 10 ps and lower the transition limit to
# 80 ps. Everything else is the base revision's.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 80 [current_design]

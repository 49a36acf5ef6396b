set_clock_uncertainty -setup 2000 [all_clocks]

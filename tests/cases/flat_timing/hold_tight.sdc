# A hold margin wider than any path's slack
set_clock_uncertainty -hold 60 [get_clocks clk]

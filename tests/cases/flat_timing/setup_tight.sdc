# A period 120 ps short of the specification's
create_clock -name clk -period 789 [get_ports clk]

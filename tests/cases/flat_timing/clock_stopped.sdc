# No edge reaches a register
set_case_analysis 0 [get_ports clk]

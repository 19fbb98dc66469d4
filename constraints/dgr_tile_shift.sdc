# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds every scan flop on SI and every clock gate open
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# The tile's timing views are written without drivers, since write_timing_model would count one
# into every arc
if {![info exists ::flow_no_drivers] || !$::flow_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs
# The tester's budget is four of the ten nanoseconds, as at the top. The operands and the reset
# come from the top's registers in shift mode as in the functional one, so nothing changes at
# those pins before a scan flop's clock to output (22 ps at FF after the early derate).
set operand_inputs [get_ports {rst_n op_*}]
set_input_delay {*}$outside -max 4000 $operand_inputs
set_input_delay {*}$outside -min 20 $operand_inputs

# scan_en and scan_in come straight from the top's own pins, with no register on the way
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# Outputs
set tile_outputs [get_ports {res_* scan_out[*]}]
set_output_delay {*}$outside -max 4000 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs

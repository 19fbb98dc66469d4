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
# The tester's budget is four of the ten nanoseconds, as at the top
set tile_inputs [get_ports {rst_n op_* scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs

# Outputs
set tile_outputs [get_ports {res_* scan_out[*]}]
set_output_delay {*}$outside -max 4000 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs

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

# The SRAMs have a typical view only, so they get twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# DRIVERS AND LOADS
# The hand-off timing views are written without drivers, since write_timing_model would count one
# into every arc
if {![info exists ::flow_no_drivers] || !$::flow_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
# The tester's budget is four of the ten nanoseconds
set top_inputs [get_ports {vis_valid vis_data[*] load_valid load_addr[*] load_data[*] res_ready scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set top_outputs [get_ports {vis_ready load_credit load_ready res_valid res_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 4000 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Reset
# The pin's arrival counts from the clock edge, so that the bound below starts from the pin
set_input_delay {*}$outside 0 [get_ports rst_n]

# rst_n is asynchronous at the pin and enters the two-stage synchronizer, so only its delay to the
# first stage is bounded, within one functional period and without the clock's latency
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
# The synchronizer resolves any arrival near the edge, so the reset pin has no hold requirement
set_false_path -hold -from [get_ports rst_n]

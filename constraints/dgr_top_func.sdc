# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
  # The flow leaves scan_en free so that repair sees the shift paths into SI as well as the functional
  # ones. Both sign-off modes hold scan_en constant, so its own paths get four cycles here.
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
} else {
  # Functional mode holds every scan flop and clock gate on its functional input
  set_case_analysis 0 [get_ports scan_en]
}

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

# Visibility stream
set_input_delay {*}$outside -max 410 [get_ports {vis_valid vis_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {vis_valid vis_data[*]}]
set_output_delay {*}$outside -max 410 [get_ports vis_ready]
set_output_delay {*}$outside -min 0 [get_ports vis_ready]

# Plane load port
set_input_delay {*}$outside -max 365 [get_ports {load_valid load_addr[*] load_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {load_valid load_addr[*] load_data[*]}]
set_output_delay {*}$outside -max 365 [get_ports {load_credit load_ready}]
set_output_delay {*}$outside -min 0 [get_ports {load_credit load_ready}]

# Result stream
set_input_delay {*}$outside -max 455 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 455 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# Test
set_input_delay {*}$outside -max 455 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 455 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# The pin's arrival counts from the clock edge, so that the bound below starts from the pin
set_input_delay {*}$outside 0 [get_ports rst_n]

# rst_n is asynchronous at the pin and enters the two-stage synchronizer, so only its delay to the
# first stage is bounded, within one period and without the clock's latency
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
# The synchronizer resolves any arrival near the edge, so the reset pin has no hold requirement
set_false_path -hold -from [get_ports rst_n]

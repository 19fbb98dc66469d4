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

# DRIVERS AND LOADS
# The top drives every tile pin, the clock included, from a register or a tree buffer. The tile's
# timing views are written without drivers, since write_timing_model would count one into every arc.
if {![info exists ::flow_no_drivers] || !$::flow_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Operands and reset
# The top's registers and its wire to the west edge take two thirds of the period. The tile
# registers every operand right behind its pin, so one third is plenty for that hop.
# The top launches every operand and the reset from a register whose clock arrives with the tile's
# mean, so nothing changes at a pin before that register's clock to output. The kit's fastest
# scan flop (SDFHx1 in SLVT) takes 23 ps at FF with its least load, or 22 ps after the early derate.
set operand_inputs [get_ports {rst_n op_*}]
set_input_delay {*}$outside -max 606 $operand_inputs
set_input_delay {*}$outside -min 20 $operand_inputs

# Scan inputs
# scan_en and scan_in come straight from the top's own pins, with no register on the way
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 606 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# Results and scan outputs
# Every output comes straight from a register, and the top registers it beside the east edge. Its
# register is clocked with the tile's mean and asks up to 6 ps of hold at FF (SDFH), so the
# result must not change before 10 ps.
set result_outputs [get_ports {res_* scan_out[*]}]
set_output_delay {*}$outside -max 606 $result_outputs
set_output_delay {*}$outside -min -10 $result_outputs

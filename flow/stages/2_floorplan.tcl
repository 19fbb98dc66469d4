source flow/lib/flow.tcl
source flow/scan/swap.tcl
flow_begin floorplan

read_views
read_verilog $build/1_synth.v
link_design $design_top
read_flow_constraints

# SCAN FLOPS
# Synthesis buffered for fanout without wires, and placement buffers again with them, so the core
# is sized from the scan netlist without those buffers
scan_swap
remove_buffers

# FLOORPLAN
# Die and core, rows, tracks, macros, pins, taps and power grid of the level
source flow/$level/floorplan.tcl

# SI pins stay open until the chains are stitched, so unconstrained endpoints are checked after that
check_constraints {-no_clock -multiple_clock -loops -generated_clocks}
check_macros
check_supply_pins

repair_tie_fanout -separation 5 [lindex [get_lib_pins */[kit_cell TIELOx1 $vt_base]/L] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[kit_cell TIEHIx1 $vt_base]/H] 0]

report_stage
write_stage_db 2_floorplan

source flow/lib/flow.tcl
source flow/scan/stitch.tcl
flow_begin place

read_stage_db 2_floorplan
read_flow_constraints
set_flow_routing_layers

# GLOBAL PLACEMENT
# A level may turn the timing-driven passes off, since their repair runs on every net
set placement_modes {-routability_driven}
if {![info exists place_timing_driven] || $place_timing_driven} {
  lappend placement_modes -timing_driven
}
global_placement {*}$placement_modes -density $place_density

# SCAN CHAINS
scan_stitch

# PORT BUFFERS AND REPAIR
# Wires longer than 40 um are split, which also keeps a long shift step off a flop's own output
buffer_ports -inputs -outputs -buffer_cell [kit_cell BUFx4 $vt_base]
repair_design -max_wire_length 40
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_constraints
check_macros
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage
report_stage_timing
write_stage_db 3_place

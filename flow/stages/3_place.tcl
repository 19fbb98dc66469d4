source flow/lib/flow.tcl
source flow/scan/stitch.tcl
flow_begin place

read_stage_db 2_floorplan
read_flow_constraints
set_flow_routing_layers

# GLOBAL PLACEMENT
# A level may turn the timing-driven passes off, since their repair runs on every net, and the
# routability passes, whose estimate a macro-dominated floorplan can keep over capacity
set placement_modes {}
if {![info exists place_routability_driven] || $place_routability_driven} {
  lappend placement_modes -routability_driven
}
if {![info exists place_timing_driven] || $place_timing_driven} {
  lappend placement_modes -timing_driven
}
level_hook place_start
global_placement {*}$placement_modes -density $place_density

# SCAN CHAINS
scan_stitch

# The level's own steps ahead of repair, such as buffer trees for its widest nets
level_hook place

# PORT BUFFERS AND REPAIR
# Wires longer than 40 um are split, which also keeps a long shift step off a flop's own output.
# A level whose wires cross hundreds of microns may split them further apart.
if {![info exists repair_max_wire_length]} {
  set repair_max_wire_length 40
}
buffer_ports -inputs -outputs -buffer_cell [kit_cell BUFx4 $vt_base]
repair_design -max_wire_length $repair_max_wire_length
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# The level's own steps on the legal placement, such as a first timing repair
level_hook place_legal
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

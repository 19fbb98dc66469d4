source flow/lib/flow.tcl
flow_begin cts

read_stage_db 3_place
read_flow_constraints
set_flow_routing_layers
estimate_parasitics -placement

# CLOCK TREE
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# The port budgets count from the tree's mean latency, so the constraints are read again
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
set file [open $reports/cts_tree.txt w]
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  puts $file [format "%s: mean register arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $file

# TIMING REPAIR
# Faster flavours are allowed from here on, for the paths that need them. Hold keeps a margin
# for the few picoseconds that flat timing across the levels loses.
allow_faster_flavours
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
utl::info FLW 43 "[llength [get_cells -quiet hold*]] hold buffers"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# CHECKS
check_constraints
check_supply_pins

report_stage
report_stage_timing
write_stage_db 4_cts

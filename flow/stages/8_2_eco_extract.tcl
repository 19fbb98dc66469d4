source flow/lib/flow.tcl
flow_begin eco_round

# EXTRACTION AND TIMING OF THE SECOND ECO ROUND
# A session of its own after the round's routing (flow/stages/8_2_eco.tcl), as the final stage would
# extract and time it
read_stage_db 8_2_eco
set ::clock_tree_built 1
read_flow_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/8_2_eco.spef
read_spef $build/8_2_eco.spef

report_stage
report_stage_timing
report_worst_slack -min -digits 1

source flow/lib/flow.tcl
flow_begin slew

# EXTRACTION AND TIMING OF THE SLEW REPAIR
read_stage_db 8_3_slew
set ::clock_tree_built 1
read_flow_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/8_3_slew.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_3_slew.spef
}

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [sta::redirect_string_end]
set file [open $reports/slew_after.txt w]
puts $file $text
close $file
utl::info FLW 179 "slew: [regexp -all {VIOLATED} $text] slew, load or fanout misses on 8_3_slew"
report_stage
report_stage_timing
report_worst_slack -min -digits 1

source flow/lib/flow.tcl
flow_begin final

read_stage_db 5_route
set ::clock_tree_built 1
read_flow_constraints

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires
set fillers [list [kit_cell FILLER $vt_base] [kit_cell FILLERxp5 $vt_base]]
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins

# DATABASE, DEF AND NETLIST
# Taps and fillers hold no logic and stay out of the netlist
write_stage_db 6_final
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers [kit_cell TAPCELL $vt_base]] $build/6_final.v

# GDS
set lefs [list $kit_tech_lef]
set streams {}
foreach vt $vt_repair {
  lappend lefs [kit_cell_lef $vt]
  lappend streams [kit_cell_gds $vt]
}
set empty {}
foreach name $macro_names {
  lappend lefs [kit_macro_lef $name]
  if {[file exists $kit_dir/gds/$name.gds]} {
    lappend streams $kit_dir/gds/$name.gds
  } else {
    lappend empty $name
  }
}
foreach block $block_views {
  lappend lefs build/$block/$block.lef
  lappend streams build/$block/6_final.gds
}
exec klayout -zz -r flow/stages/6_stream.py \
  -rd design=$design_top -rd def_file=$build/6_final.def -rd lyt=$kit_dir/KLayout/asap7.lyt \
  -rd lefs=[join $lefs] -rd gds=[join $streams] -rd allow_empty=[join $empty |] \
  -rd out_file=$build/6_final.gds >@ stdout 2>@ stderr

# EXTRACTION AND TIMING
# One set of extraction rules serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

report_stage
report_stage_timing
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
}

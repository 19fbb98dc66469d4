source flow/lib/flow.tcl
set view $::env(ABSTRACT_VIEW)
flow_begin abstract_$view

# SOURCE DATABASE
# The top can start from the placed or clocked tile, and is finished against the routed one
set source $::env(ABSTRACT_SOURCE)
set stages {place 3_place cts 4_cts final 6_final}
if {![dict exists $stages $source]} {
  utl::error FLW 70 "ABSTRACT_SOURCE is $source, not one of [dict keys $stages]"
}
set stage [dict get $stages $source]

# LEF
# Every signal pin and the M6 supply straps, with the occupied layers blocked whole
if {$view eq "lef"} {
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  exit
}

# TIMING VIEW
# One corner a session: with several loaded, the fast view gets the slow corner's clock to output.
# The constraints are read without input drivers, which write_timing_model would count into every
# arc, and without uncertainty, which the top applies. The top derates the view's delay arcs as any
# cell's, and the check tables below carry the tile's own derates.
set corner $view
define_corners $corner
foreach vt $vt_repair {
  foreach file [kit_liberty $corner $vt] {
    read_liberty -corner $corner $file
  }
}
read_db $build/$stage.odb

set ::flow_no_drivers 1
if {$source ne "place"} {
  set ::clock_tree_built 1
}
read_flow_constraints
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty 0 [all_clocks]

if {$source eq "final"} {
  read_spef -corner $corner $build/6_final.spef
} else {
  estimate_parasitics -placement
}
if {$source ne "place"} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
report_clock_latency -scenes $corner

# The level above balances its clock pins to the registers' mean arrival behind this one's pin
set file [open $reports/abstract_clock_$corner.txt w]
puts $file [format "%s: mean register arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
close $file

# CHECK TABLES
# Each input's setup and hold as tables over the clock pin's and the data pin's slew, with the mode's
# derates (flow/stages/7_check_tables.tcl)
source flow/stages/7_check_tables.tcl
write_check_tables $build/${level}_$corner.lib $build/${level}_${corner}_checks.tsv \
  [expr {$source ne "place"}]

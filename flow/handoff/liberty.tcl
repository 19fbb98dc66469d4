source flow/lib/flow.tcl
source flow/handoff/corner.tcl
set corner $::env(HANDOFF_CORNER)
flow_begin handoff_$corner

# One corner a session: with several loaded, the fast view gets the slow corner's clock to output
set source $::env(HANDOFF_DB)
set views $::env(HANDOFF_DIR)
read_corner_views $corner
read_db $source.odb

# CONSTRAINTS
# The functional mode with scan_en free, as the tile's abstract is written, so that scan_en and
# scan_in keep their arcs for the shift mode. Input drivers are left out, since write_timing_model
# counts a driver into every arc, and so is uncertainty, which the chip applies. The chip derates the
# view's delay arcs as any cell's, and the check tables below carry the macro's own derates.
set ::flow_no_drivers 1
set ::clock_tree_built 1
read_flow_constraints
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty 0 [all_clocks]
read_spef -corner $corner $source.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
report_clock_latency -scenes $corner

# CHECK TABLES
# Each input's setup and hold as tables over the clock pin's and the data pin's slew, with the mode's
# derates, as in the tile's views (flow/stages/7_check_tables.tcl)
source flow/stages/7_check_tables.tcl
write_check_tables $views/${level}_$corner.lib $build/reports/handoff_${corner}_checks.tsv 1

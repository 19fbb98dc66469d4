source flow/lib/flow.tcl
flow_begin route

read_stage_db 4_cts
set ::clock_tree_built 1
read_flow_constraints
set_flow_routing_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
allow_faster_flavours

# GLOBAL ROUTE
proc route_overflow {log} {
  set overflow 0
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  return $overflow
}

# The level's own steps ahead of global routing
level_hook route

pin_access
utl::teeStringBegin
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
set overflow [route_overflow [utl::teeStringEnd]]
estimate_parasitics -global_routing

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt -verbose
set overflow [expr {max($overflow, [route_overflow [utl::teeStringEnd]])}]
estimate_parasitics -global_routing
check_placement -verbose
global_connect

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 50 [format "global route: overflow %d, setup %.1f ps, hold %.1f ps, %d hold buffers" \
  $overflow $setup_slack $hold_slack [llength [get_cells -quiet hold*]]]
write_guides $build/5_route.guide
write_stage_db 5_1_global
if {$overflow > 0 || $setup_slack < $route_slack_floor || $hold_slack < $route_slack_floor} {
  utl::error FLW 51 "global route is not ready for detailed routing, see $build/5_1_global.odb"
}

# ANTENNAS
# The kit's technology LEF gives no antenna rules and the kit has no diode, so the check is run to
# stop the stage if a rule ever appears
if {[check_antennas -report_file $reports/route_antennas_global.txt]} {
  utl::error FLW 52 "antenna violations after global route and no diode cell to repair them"
}

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set markers [regexp -all {violation type} [read [open $reports/route_drc.rpt]]]
if {$markers > 0} {
  utl::warn FLW 53 "detailed route leaves $markers violations, see $reports/route_drc.rpt"
}
if {[check_antennas -report_file $reports/route_antennas.txt]} {
  utl::error FLW 54 "antenna violations after detailed route"
}

report_stage
write_stage_db 5_route

# ROUTED TIMING
# Extraction changes the database, so it runs after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_stage_timing
report_worst_slack -min -digits 1

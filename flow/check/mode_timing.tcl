source flow/lib/flow.tcl
set level $::env(LEVEL)
set database $::env(MODE_TIMING_DB)
set parasitics [file rootname $database].spef
set mode $::env(MODE_TIMING_MODE)
set sdc constraints/${level}_$mode.sdc
source flow/$level/setup.tcl
suppress_message STA 1212
suppress_message STA 1111

# ONE MODE AT SS AND FF
# The mode's own constraints as sign-off reads them, scan_en held, on the database's extraction
foreach file [list $database $parasitics $sdc] {
  if {![file exists $file]} {
    puts "FAIL inputs $file is missing"
    exit 1
  }
}
read_corner_libraries
read_db $database
foreach corner {slow fast} {
  read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
read_sdc $sdc

puts "NOTE database $database, constraints $sdc"
foreach {corner name} {slow SS fast FF} {
  set scene [sta::find_scene $corner]
  puts [format "TIMING %s %s setup %.1f tns %.1f hold %.1f hold_tns %.1f" $mode $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

source flow/lib/flow.tcl
set level $::env(LEVEL)
set database $::env(MODE_TIMING_DB)
set parasitics [file rootname $database].spef
set mode $::env(MODE_TIMING_MODE)
set corner $::env(MODE_TIMING_CORNER)
set sdc constraints/${level}_$mode.sdc
source flow/$level/setup.tcl
suppress_message STA 1212
suppress_message STA 1111

# ONE MODE AT ONE CORNER
# The mode's own constraints as sign-off reads them, with scan_en held, on the database's extraction.
# One corner a session, as in sign-off: the port delays count from the register whose clock arrives
# nearest the mean, and with two corners loaded that register is chosen once for both.
foreach file [list $database $parasitics $sdc] {
  if {![file exists $file]} {
    puts "FAIL inputs $file is missing"
    exit 1
  }
}
define_corners $corner
foreach vt $vt_repair {
  foreach file [kit_liberty $corner $vt] {
    read_liberty -corner $corner $file
  }
}
foreach name $macro_names {
  read_liberty -corner $corner [kit_macro_liberty $name]
}
foreach block $block_views {
  read_liberty -corner $corner build/$block/${block}_$corner.lib
}
read_db $database
read_spef -corner $corner $parasitics
set ::clock_tree_built 1
read_sdc $sdc

puts "NOTE database $database, constraints $sdc"
set scene [sta::find_scene $corner]
puts [format "TIMING %s %s setup %.1f tns %.1f hold %.1f hold_tns %.1f" $mode [dict get $kit_corners $corner] \
  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
  [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]

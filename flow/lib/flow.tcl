source flow/lib/kit.tcl

# STAGE START
# Every stage runs from the project's root, so all paths stay relative to it
proc flow_begin {stage} {
  global level build reports flow_stage
  set level $::env(LEVEL)
  set build build/$level
  set reports $build/reports
  set flow_stage $stage
  file mkdir $reports
  uplevel #0 source flow/$level/setup.tcl

  # Some kit cells time an output pin against itself, which OpenSTA reports and ignores. The fast
  # RVT Liberty splits some XOR arcs by state, which OpenSTA notes once for every cell.
  suppress_message STA 1212
  suppress_message STA 1111
  utl::info FLW 1 "$level: stage $stage, [thread_count] threads"
}

# VIEWS
# Setup repair runs at the slow corner and hold repair at both. Every Vt flavour that repair may
# use is loaded at each corner, the kit's cells ahead of the macros so that times stay in ps.
# A hardened block's abstract is read from its own level's build folder.
proc read_views {} {
  global kit_tech_lef vt_repair macro_names block_views
  read_lef $kit_tech_lef
  foreach vt $vt_repair {
    read_lef [kit_cell_lef $vt]
  }
  foreach name $macro_names {
    read_lef [kit_macro_lef $name]
  }
  foreach block $block_views {
    read_lef build/$block/$block.lef
  }
  read_corner_libraries
}

proc read_corner_libraries {} {
  global vt_repair macro_names block_views
  define_corners slow fast
  foreach corner {slow fast} {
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
  }
}

# LEVEL HOOKS
# A stage sources flow/LEVEL/NAME.tcl at its hook when the level has one
proc level_hook {name} {
  global level
  set file flow/$level/$name.tcl
  if {[file exists $file]} {
    utl::info FLW 3 "sourcing $file"
    uplevel #0 source $file
  }
}

proc read_stage_db {name} {
  global build
  read_corner_libraries
  read_db $build/$name.odb
}

proc write_stage_db {name} {
  global build
  write_db $build/$name.odb
}

# CONSTRAINTS
# The flow reads the functional mode with scan_en free (see the SDC). A constraint that names
# nothing is an error here, since sign-off rejects it too.
proc read_flow_constraints {} {
  global level
  set ::flow_scan_free 1
  set sdc constraints/${level}_func.sdc
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {STA-\d+} $line] && [regexp -nocase {not found|no valid objects|no match} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched]} {
    utl::error FLW 2 "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
  set_parasitic_estimates
  set_dont_use $::kit_dont_use
  set_dont_use [faster_flavours]
}

# Faster flavours than the base are kept for timing repair, so that buffering and sizing for slew
# and load stay on the base flavour
proc faster_flavours {} {
  global vt_base vt_repair kit_vt_tags
  set cells {}
  foreach vt $vt_repair {
    if {$vt ne $vt_base} {
      lappend cells *_ASAP7_75t_[dict get $kit_vt_tags $vt]
    }
  }
  return $cells
}

proc allow_faster_flavours {} {
  unset_dont_use [faster_flavours]
  set_dont_use $::kit_dont_use
}

# Layer values of the kit, with clock wires estimated on M5, where the tree runs. The platform's
# single clock value of 51 ohm/um is nearly three times M5's own.
proc set_parasitic_estimates {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Routing layers of the level, with the kit's global-routing derate
proc set_flow_routing_layers {} {
  global route_layers clock_route_layers
  set signal [join $route_layers -]
  set clock [join $clock_route_layers -]
  set_routing_layers -signal $signal -clock $clock
  set_global_routing_layer_adjustment $signal 0.25
}

# CHECKS
# Fails on an unconstrained endpoint, an unclocked register, a loop or a clock problem
proc check_constraints {{checks {}}} {
  global reports flow_stage
  utl::teeStringBegin
  check_setup -verbose {*}$checks
  set found [string trim [utl::teeStringEnd]]
  set file [open $reports/check_setup_$flow_stage.txt w]
  puts $file $found
  close $file
  if {$found ne ""} {
    utl::error FLW 3 "check_setup is not clean, see $reports/check_setup_$flow_stage.txt"
  }
}

# Every supply pin of every instance is on a supply net
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 4 "[llength $open] supply pins are not connected, first: [lrange $open 0 9]"
  }
  utl::info FLW 5 "every supply pin is connected"
}

# Macros and hardened blocks lie inside the core, on the placement grid, placed, and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 6 "illegal macro placement:\n[join $faults \n]"
  }
  utl::info FLW 7 "[llength $macros] macros placed legally"
}

# REPORTS
proc cell_area_report {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set flavours {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} {
      dict incr flavours $tag
    }
  }
  return [list $cells $area $flavours]
}

proc report_stage {} {
  global reports flow_stage
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_width [expr {double([$core dx]) / $units}]
  set core_height [expr {double([$core dy]) / $units}]
  lassign [cell_area_report] cells area flavours
  set file [open $reports/$flow_stage.txt w]
  puts $file [format "core %.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
  puts $file [format "cells %d, area %.1f um2, utilization %.1f%%" $cells $area [expr {100.0 * $area / ($core_width * $core_height)}]]
  foreach {tag count} $flavours {
    puts $file [format "vt %-2s %6d cells, %.1f%%" $tag $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
  }
  close $file
  report_design_area
}

proc report_stage_timing {} {
  global reports flow_stage
  set file $reports/${flow_stage}_timing.txt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  utl::info FLW 8 [format "%s: WNS %.1f ps, TNS %.1f ps" $flow_stage $worst $total]
}

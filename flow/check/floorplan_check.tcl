set level $::env(LEVEL)
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set setup_file [setting CHECK_SETUP flow/$level/setup.tcl]
set floorplan_file [setting CHECK_FLOORPLAN build/$level/2_floorplan.odb]
set placed_file [setting CHECK_PLACED build/$level/3_place.odb]

source flow/check/targets.tcl
set target [dict get $targets $level]
source $setup_file

# Macro orientations are a floorplan target: the west plane column and the u table mirrored to face
# the bank channel, the tiles with their operand edge west
if {![info exists macro_orientations] && [dict exists $target macro_orientations]} {
  set macro_orientations [dict get $target macro_orientations]
}

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

foreach file [list $floorplan_file $placed_file] {
  if {![file exists $file]} {
    puts "FAIL inputs: $file is missing"
    exit 1
  }
}

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
proc layer_index {layer} {
  return [lsearch -exact $::layer_order $layer]
}

# SETTINGS
lassign [dict get $target signal_layers] lowest highest
verdict settings/signal_layers [expr {$signal_layers eq [dict get $target signal_layers]}] "setup $signal_layers, target [dict get $target signal_layers]"
foreach {name span} [list route_layers $route_layers clock_route_layers $clock_route_layers] {
  lassign $span bottom top
  set inside [expr {[layer_index $bottom] >= [layer_index $lowest] && [layer_index $top] <= [layer_index $highest] && [layer_index $bottom] <= [layer_index $top]}]
  verdict settings/$name $inside "$span within $lowest to $highest"
}
if {[dict exists $target supply_pin_layer]} {
  verdict settings/supply_pin_layer [expr {$supply_pin_layer eq [dict get $target supply_pin_layer]}] "setup $supply_pin_layer, target [dict get $target supply_pin_layer]"
}
if {[dict exists $target utilization]} {
  verdict settings/utilization [expr {abs($core_utilization - [dict get $target utilization]) < 1e-6}] "setup $core_utilization, target [dict get $target utilization]"
}
verdict settings/scan_chains [expr {[llength $scan_chains] == [dict get $target scan_chains]}] "[llength $scan_chains] chains, target [dict get $target scan_chains]"

# STARTING UTILIZATION
proc cell_area {block} {
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

proc core_area {block} {
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $units / $units}]
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan [[$floorplan_db getChip] getBlock]
set starting [expr {[cell_area $floorplan] / [core_area $floorplan]}]
if {[dict exists $target utilization]} {
  set goal [dict get $target utilization]
  verdict floorplan/utilization [expr {abs($starting - $goal) <= 0.01}] [format "starting %.1f%%, target %.1f%%" [expr {100 * $starting}] [expr {100 * $goal}]]
} else {
  verdict floorplan/utilization 1 [format "starting %.1f%%" [expr {100 * $starting}]]
}

# PLACED DATABASE
read_db $placed_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set placed [expr {[cell_area $block] / [core_area $block]}]
verdict placement/utilization 1 [format "%.1f%% after placement" [expr {100 * $placed}]]

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict placement/placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Routing layers
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set inside [expr {[layer_index $bottom] >= [layer_index $lowest] && [layer_index $top] <= [layer_index $highest]}]
verdict layers/routing $inside "database routes $bottom to $top, target $lowest to $highest"

set outside {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} && [info exists supply_pin_layer] ? $supply_pin_layer : $highest}]
      if {[layer_index $layer] > [layer_index $limit] || [layer_index $layer] < [layer_index $lowest]} {
        lappend outside "[$bterm getName] on $layer"
      }
    }
  }
}
verdict layers/pins [expr {![llength $outside]}] "[llength $outside] pins outside their layers [lrange $outside 0 4]"

# Pin sides
proc pin_side {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] == [$die xMin]} { lappend sides west }
    if {[$box xMax] == [$die xMax]} { lappend sides east }
    if {[$box yMin] == [$die yMin]} { lappend sides south }
    if {[$box yMax] == [$die yMax]} { lappend sides north }
  }
  return $sides
}

dict for {side patterns} [dict get $target pin_sides] {
  foreach pattern $patterns {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr count
      if {$side ni [pin_side $bterm]} {
        lappend wrong [$bterm getName]
      }
    }
    verdict pins/$pattern [expr {$count > 0 && ![llength $wrong]}] "$count pins, [llength $wrong] off the $side edge [lrange $wrong 0 4]"
  }
}

# Macros: halo, keep-out and orientation
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] && !([info exists macro_halo_x] && [info exists macro_halo_y] && [info exists macro_orientations])} {
  verdict macros/settings 0 "the setup gives no macro_halo_x, macro_halo_y or macro_orientations"
} elseif {[llength $macros]} {
  set units [$block getDbUnitsPerMicron]
  set halo_x $macro_halo_x
  set halo_y $macro_halo_y
  set reach_x [expr {round($halo_x * $units)}]
  set reach_y [expr {round($halo_y * $units)}]
  set short {}
  set crowded {}
  set turned {}
  # A macro keeps its halo either by the placer's halo or by rows cut back around it
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set y1 [expr {[$box yMax] + $reach_y}]
    set halo [$macro getHalo]
    if {$halo eq "NULL" || [$halo xMin] < $reach_x || [$halo xMax] < $reach_x || [$halo yMin] < $reach_y || [$halo yMax] < $reach_y} {
      set cut 1
      foreach row [$block getRows] {
        set span [$row getBBox]
        if {[$span xMin] < $x1 && [$span xMax] > $x0 && [$span yMin] < $y1 && [$span yMax] > $y0} {
          set cut 0
          break
        }
      }
      if {!$cut} {
        lappend short [$macro getName]
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} continue
      set cell [$inst getBBox]
      if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        lappend crowded "[$inst getName] by [$macro getName]"
      }
    }
    set allowed {}
    foreach {pattern orientations} $macro_orientations {
      if {[string match $pattern [$macro getName]]} {
        set allowed $orientations
        break
      }
    }
    if {[$macro getOrient] ni $allowed} {
      lappend turned "[$macro getName] [$macro getOrient]"
    }
  }
  verdict macros/halo [expr {![llength $short]}] "[llength $macros] macros, [llength $short] without a halo of $halo_x by $halo_y um [lrange $short 0 4]"
  verdict macros/keepout [expr {![llength $crowded]}] "[llength $crowded] cells inside a halo [lrange $crowded 0 4]"
  verdict macros/orientation [expr {![llength $turned]}] "[llength $turned] macros in another orientation [lrange $turned 0 4]"
} else {
  verdict macros/halo 1 "no macros at this level"
}

# SCAN CHAINS
# Each chain is traced from its input port through SI and QN to its output port, across buffers
# and inverters. Every scan flop must lie on exactly one chain.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc reached {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [list $pin $inst]
      } elseif {[is_repeater $inst]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}

set lengths {}
foreach ports $scan_chains {
  lassign $ports input output
  set fault ""
  set length 0
  set last ""
  set bterm [$block findBTerm $input]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "open after $length flops"
      break
    }
    set hits [reached $net]
    set next [lsearch -all -inline -index 0 $hits SI]
    set ends [lsearch -all -inline -exact $hits [list port $output]]
    if {[llength $ends] && ![llength $next]} break
    if {[llength $next] != 1} {
      set fault "[llength $next] SI pins follow after $length flops"
      break
    }
    set last [lindex $next 0 1]
    if {[dict get $scan_flops $last]} {
      set fault "[$last getName] is reached twice"
      break
    }
    dict set scan_flops $last 1
    incr length
    set net [[$last findITerm QN] getNet]
  }
  lappend lengths $length
  verdict scan/$input [expr {$fault eq ""}] "$length flops to $output $fault"
  if {$fault eq "" && $last ne ""} {
    set synchronizer 0
    foreach pattern $scan_sync_first {
      if {[string match $pattern [$last getName]]} {
        set synchronizer 1
      }
    }
    verdict scan/$input/end [expr {!$synchronizer}] "ends on [$last getName]"
  }
}

set missing [llength [lsearch -all [dict values $scan_flops] 0]]
verdict scan/coverage [expr {$missing == 0}] "[dict size $scan_flops] scan flops, $missing on no chain"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan/balance [expr {$spread <= 2}] "chain lengths $lengths"

# Scan enable reaches every SE pin
set enabled {}
foreach hit [reached [[$block findBTerm $scan_enable] getNet]] {
  if {[lindex $hit 0] eq "SE"} {
    dict set enabled [lindex $hit 1] 1
  }
}
set unenabled [expr {[dict size $scan_flops] - [dict size $enabled]}]
verdict scan/enable [expr {$unenabled == 0}] "$unenabled scan flops without $scan_enable on SE"

if {$failures} {
  puts "CHECK FAIL: $failures"
  exit 1
}
puts "CHECK PASS"

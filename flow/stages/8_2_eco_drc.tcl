source flow/lib/flow.tcl
flow_begin eco_round_drc

# ROUTING VIOLATIONS LEFT BY THE ROUND
# The router can stall on a few crowded spots: in run 61 it kept 194 markers through its last 40
# iterations, most of them at the clock delay cells beside the west edge's clock pin, which run 57
# had routed clean with the same placement. Every signal net named by a marker, and every net of an
# instance under one, loses its wires and is routed again from new guides, up to three times.
read_stage_db 8_2_eco
set report $reports/eco_round_drc.rpt
proc drc_markers {report} {
  if {![file exists $report]} {
    return {}
  }
  set file [open $report]
  set text [read $file]
  close $file
  set markers [regexp -all -inline {violation type: [^\n]+\n\tsrcs: [^\n]*\n\tbbox = \([^)]+\) - \([^)]+\) on Layer \S+} $text]
  if {[llength $markers] != [regexp -all {violation type} $text]} {
    utl::error FLW 150 "eco round drc: $report has markers that do not parse"
  }
  return $markers
}
set markers [drc_markers $report]
if {![llength $markers]} {
  utl::info FLW 151 "eco round drc: no routing violation, the database stands"
  exit
}

set ::clock_tree_built 1
read_flow_constraints
set_flow_routing_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc nets_at_markers {markers} {
  global block units
  set nets [dict create]
  set boxes {}
  foreach marker $markers {
    regexp {srcs: ([^\n]*)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $marker -> sources x0 y0 x1 y1
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $name $net
        }
      }
    }
    # Half a micron round the marker, in database units
    lappend boxes [list [expr {round(($x0 - 0.5) * $units)}] [expr {round(($y0 - 0.5) * $units)}] \
                       [expr {round(($x1 + 0.5) * $units)}] [expr {round(($y1 + 0.5) * $units)}]]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
  return $nets
}

for {set try 1} {$try <= 3} {incr try} {
  set nets [nets_at_markers $markers]
  global_route -start_incremental
  foreach {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_round_drc_congestion.rpt
  utl::info FLW 152 "eco round drc: try $try, [llength $markers] markers, [dict size $nets] nets routed again"
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    # A pin without an access point (DRT-1231): its instance's nets are routed again in the next try
    if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error $message
    }
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
    if {$inst eq "NULL"} {
      error "eco round drc: no instance for $pin after DRT-1231"
    }
    set box [$inst getBBox]
    lappend markers "violation type: access\n\tsrcs: \n\tbbox = ([expr {double([$box xMin]) / $units}], [expr {double([$box yMin]) / $units}]) - ([expr {double([$box xMax]) / $units}], [expr {double([$box yMax]) / $units}]) on Layer M1"
    utl::warn FLW 156 "eco round drc: no access point on $pin, its instance's nets are routed again"
    continue
  }
  set markers [drc_markers $report]
  if {![llength $markers]} break
}
if {[llength $markers]} {
  utl::warn FLW 153 "eco round drc: [llength $markers] routing violations are left, see $report"
} else {
  utl::info FLW 154 "eco round drc: no routing violation is left"
}
if {[check_antennas -report_file $reports/eco_round_antennas.txt]} {
  utl::error FLW 155 "antenna violations after the round's violations were routed again"
}

# FILL, DATABASE, NETLIST
set fillers {}
foreach vt $vt_repair {
  lappend fillers [kit_cell FILLER $vt] [kit_cell FILLERxp5 $vt]
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins
write_stage_db 8_2_eco
write_def $build/8_2_eco.def
write_verilog -remove_cells [concat $fillers [kit_cell TAPCELL $vt_base]] $build/8_2_eco.v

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
foreach block_name $block_views {
  lappend lefs build/$block_name/$block_name.lef
  lappend streams build/$block_name/6_final.gds
}
exec klayout -zz -r flow/stages/6_stream.py \
  -rd design=$design_top -rd def_file=$build/8_2_eco.def -rd lyt=$kit_dir/KLayout/asap7.lyt \
  -rd lefs=[join $lefs] -rd gds=[join $streams] -rd allow_empty=[join $empty |] \
  -rd out_file=$build/8_2_eco.gds >@ stdout 2>@ stderr

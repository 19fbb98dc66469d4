source flow/lib/flow.tcl
flow_begin leakage
source flow/$level/leakage.tcl

# CLOSED DATABASE
# Timed on its own extraction at each corner, as sign-off times it. The parasitics are read before
# the constraints, as flat timing and sign-off read them: the port budgets' reference register is the
# one nearest the mean clock arrival when the SDC is read, and without parasitics it is another one
# (run 69's first start read hold at FF as -3.9 ps where the swap stage, parasitics first, read +1.2 ps).
read_stage_db $leakage_start
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $build/$leakage_start.spef
}
read_flow_constraints
set_flow_routing_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc timing_summary {} {
  global slow fast
  set summary {}
  foreach {corner scene} [list slow $slow fast $fast] {
    dict set summary $corner setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set summary $corner tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    dict set summary $corner hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return $summary
}

proc summary_lines {summary} {
  set lines {}
  dict for {corner figures} $summary {
    lappend lines [format "%s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
      [dict get $figures setup] [dict get $figures tns] [dict get $figures hold]]
  }
  return $lines
}

proc write_summary {file summary} {
  set handle [open $file w]
  puts $handle [join [summary_lines $summary] "\n"]
  close $handle
}

set start [timing_summary]
write_summary $reports/leakage_before.txt $start
utl::info FLW 110 "leakage: $leakage_start, [join [summary_lines $start] {; }]"

# FLOORS
# Setup and hold never fall below the stage margins, nor below what the closed database already had
# where that was less
set setup_floor [expr {min([dict get $start slow setup], $setup_margin)}]
set tns_floor [expr {min([dict get $start slow tns], 0.0)}]
set hold_floor {}
foreach corner {slow fast} {
  dict set hold_floor $corner [expr {min([dict get $start $corner hold], $hold_margin)}]
}

# CELLS OF THE KIT
# A cell's name gives its function, drive and Vt flavour (NAND2x1p5_ASAP7_75t_SL). Cells of one
# function and flavour differ only in drive, and the flavours of one cell share a layout.
proc kit_name {name} {
  if {[regexp {^(.+?)x(\d+p\d+|p\d+|\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive fast tag]} {
    return [list $function x$drive$fast $tag]
  }
  return {}
}

# Drive as a number (x1p5 is 1.5, xp33 0.33), with the faster f variant just above its plain twin.
# Leakage rises with drive in every function of the kit's Liberty, and area does not always
# (XNOR2x2 is narrower than XNOR2x1).
proc drive_strength {drive} {
  regexp {^x(\d*)p?(\d*)(f?)$} $drive -> whole fraction fast
  return [expr {double("0$whole.${fraction}0") + ($fast eq "f" ? 0.1 : 0.0)}]
}

proc usable {name} {
  foreach pattern $::kit_dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return [expr {[llength [get_lib_cells -quiet */$name]] == 2}]
}

set family {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    set parts [kit_name $name]
    if {![llength $parts] || ![usable $name]} continue
    lassign $parts function drive tag
    dict lappend family $function/$tag [list $name [drive_strength $drive] [$master getWidth]]
  }
}

# CLOCK NETWORK
# Tree buffers, inverters and clock gates stay as the tree stage left them
set block [ord::get_db_block]
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
}
set seen {}
set clock_cells {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
utl::info FLW 111 "leakage: [dict size $clock_cells] clock tree cells are left as they are"

# PORT PATHS
# Cells from an input port to its first register and from the last register to an output port stay
# as closed, so the level's timing views and the port budgets shared with the level above still hold.
# Input and output paths are also where the flow's timing is furthest from sign-off's: with both
# corners in one session the port delays count from one reference register, whose arrival at FF was
# 3.5 ps off sign-off's own on the tile, so that a downsized input buffer cost hold there unseen.
# The walk goes from each port through combinational cells and stops at a register, clock gate or
# macro, which it counts too
proc port_path_cells {direction} {
  global block clock_cells
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getIoType] eq [expr {$direction eq "forward" ? "INPUT" : "OUTPUT"}]} {
      lappend nets $net
    }
  }
  set seen {}
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $found $name] || [dict exists $clock_cells $name]} continue
      dict set found $name 1
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      foreach other [$inst getITerms] {
        if {($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}
set port_cells [dict merge [port_path_cells forward] [port_path_cells backward]]
utl::info FLW 122 "leakage: [dict size $port_cells] cells on port paths are left as they are"

# ONE CHANGE AT A TIME
# A change stands if the paths through the cell keep their floor, the cell's nets keep their slew
# and load limits, and the whole design keeps its setup and TNS at SS and its hold at SS and FF.
# Otherwise it is taken back. Hold is checked after every change because a weaker cell loads its
# driver less, which speeds up the driver's other paths.
proc worst_through {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slew and load limits on the cell's own nets, which are the only ones whose limits a resize moves
proc electrical_misses {inst} {
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -net $net -violators
    if {[string trim [sta::redirect_string_end]] ne ""} {
      return 1
    }
  }
  return 0
}

proc holds {inst floor} {
  global slow fast hold_floor setup_floor tns_floor
  if {[worst_through $inst] < $floor || [electrical_misses $inst]} {
    return 0
  }
  if {[sta::time_sta_ui [sta::worst_slack_scene $slow max]] < $setup_floor} {
    return 0
  }
  if {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] < $tns_floor - 0.05} {
    return 0
  }
  foreach {corner scene} [list fast $fast slow $slow] {
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < [dict get $hold_floor $corner]} {
      return 0
    }
  }
  return 1
}

# Tries each candidate master in turn and keeps the first that holds. A slower or smaller cell
# only lowers the slack through it, so a cell already below the floor is left alone.
proc try_masters {inst candidates floor} {
  set was [get_property $inst ref_name]
  if {[worst_through $inst] < $floor} {
    return ""
  }
  foreach candidate $candidates {
    replace_cell $inst $candidate
    if {[holds $inst $floor]} {
      return $candidate
    }
  }
  replace_cell $inst $was
  return ""
}

# Cells with a function, outside the clock tree and the port paths, whose function has a usable
# master in the flavour
set cells {}
set before {}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set master [$db_inst getMaster]
  set parts [kit_name [$master getName]]
  if {[dict exists $clock_cells $name] || [dict exists $port_cells $name] || ![llength $parts]} continue
  if {![dict exists $family [lindex $parts 0]/[lindex $parts 2]]} continue
  if {[$db_inst isDoNotTouch] || [$master getType] ne "CORE"} continue
  lappend cells $inst
  dict set before $name [$master getName]
}

# VT SWAPS IN PLACE
# Each cell of a faster flavour goes to the slowest flavour that its paths allow. The swap keeps the
# layout, so no wire moves and its paths need no more than the setup margin. The swaps are made before
# the incremental global route starts: inside it, the global router took the nets of every swapped
# cell as changed and dropped their wires at its end, and with no resized cell the detailed router
# did not run, which left 3,426 nets of the top open (run 58).
set order {R L SL}
set swaps 0
foreach inst $cells {
  lassign [kit_name [get_property $inst ref_name]] function drive tag
  set rank [lsearch $order $tag]
  if {$rank <= 0} continue
  set candidates {}
  foreach slower [lrange $order 0 [expr {$rank - 1}]] {
    set name ${function}${drive}_ASAP7_75t_$slower
    if {[usable $name]} {
      lappend candidates $name
    }
  }
  if {[llength $candidates] && [try_masters $inst $candidates $setup_margin] ne ""} {
    incr swaps
  }
}
utl::info FLW 112 "leakage: $swaps cells swapped to a slower flavour"

global_route -start_incremental

# DOWNSIZING
# Each cell is tried at every weaker drive of its function and flavour, weakest first, strongest
# cells first. A resized cell keeps its origin, so only masters no wider than its own fit, and its
# nets are routed again, so its paths keep the level's routing allowance above the setup margin.
set downsized 0
if {$leakage_downsize} {
  set sized {}
  foreach inst $cells {
    set master [get_property $inst ref_name]
    lassign [kit_name $master] function drive tag
    set strength [drive_strength $drive]
    set width [[[ord::get_db] findMaster $master] getWidth]
    set weaker {}
    foreach entry [lsort -real -index 1 [dict get $family $function/$tag]] {
      lassign $entry name other_strength other_width
      if {$other_strength < $strength && $other_width <= $width} {
        lappend weaker $name
      }
    }
    if {[llength $weaker]} {
      lappend sized [list $inst $strength $weaker]
    }
  }
  set tried 0
  foreach entry [lsort -real -decreasing -index 1 $sized] {
    lassign $entry inst strength weaker
    if {[try_masters $inst $weaker [expr {$setup_margin + $leakage_route_allowance}]] ne ""} {
      incr downsized
    }
    if {[incr tried] % 1000 == 0} {
      utl::info FLW 121 "leakage: $tried of [llength $sized] cells tried, $downsized downsized"
    }
  }
}
utl::info FLW 113 "leakage: $downsized cells downsized"

# CHANGED CELLS
# A swap between flavours keeps every wire. A resized cell keeps its origin but not its pins, so its
# nets lose their wires and are routed again.
set changes [open $reports/leakage_changes.tsv w]
puts $changes "instance\tbefore\tafter\tchange"
set touched {}
set counted {swap 0 resize 0}
dict for {name was} $before {
  set db_inst [$block findInst $name]
  set now [[$db_inst getMaster] getName]
  if {$now eq $was} continue
  set change [expr {[lrange [kit_name $now] 0 1] eq [lrange [kit_name $was] 0 1] ? "swap" : "resize"}]
  dict incr counted $change
  puts $changes "[string map {\\ {}} $name]\t$was\t$now\t$change"
  if {$change eq "swap"} continue
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
close $changes
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 114 "leakage: [dict get $counted swap] Vt swaps, [dict get $counted resize] resized cells, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/leakage_congestion.rpt

# Signal nets with two pins or more and no wire
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
# Any net that lost its wires beyond those destroyed above is routed too, and named in the log
set lost 0
foreach net [unrouted_nets] {
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] $net
    incr lost
  }
}
if {$lost} {
  utl::warn FLW 124 "leakage: $lost nets without wires that no resize touched are routed again"
}

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net that no change touched;
# that instance's nets lose their wires too and the router runs again
proc leakage_detailed_route {} {
  global reports block
  for {set try 1} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/leakage_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    if {$try > 6 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error $message
    }
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "leakage: no instance for $pin after DRT-1231"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::warn FLW 115 "leakage: no access point on $pin, its instance's nets are routed again (try $try)"
  }
}

if {[dict size $touched]} {
  leakage_detailed_route
  set markers [regexp -all {violation type} [read [open $reports/leakage_drc.rpt]]]
  if {$markers > 0} {
    utl::error FLW 116 "detailed route leaves $markers violations, see $reports/leakage_drc.rpt"
  }
} else {
  file delete $reports/leakage_drc.rpt
  utl::info FLW 117 "leakage: no net lost its wires, detailed routing is not run"
}
set open [llength [unrouted_nets]]
if {$open} {
  utl::error FLW 125 "leakage: $open signal nets have no wires after routing"
}
if {[check_antennas -report_file $reports/leakage_antennas.txt]} {
  utl::error FLW 118 "antenna violations after the leakage ECO's detailed route"
}

# FILL, DATABASE, NETLIST
# Fill is placed afresh with every flavour's fillers, since the filler beside a cell follows its
# flavour. Fill holds no wire, so the router's work stands.
set fillers {}
foreach vt $vt_repair {
  lappend fillers [kit_cell FILLER $vt] [kit_cell FILLERxp5 $vt]
}
remove_fillers
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins
write_stage_db 9_leakage
write_def $build/9_leakage.def
write_verilog -remove_cells [concat $fillers [kit_cell TAPCELL $vt_base]] $build/9_leakage.v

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
  -rd design=$design_top -rd def_file=$build/9_leakage.def -rd lyt=$kit_dir/KLayout/asap7.lyt \
  -rd lefs=[join $lefs] -rd gds=[join $streams] -rd allow_empty=[join $empty |] \
  -rd out_file=$build/9_leakage.gds >@ stdout 2>@ stderr

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/9_leakage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/9_leakage.spef
}

set end [timing_summary]
write_summary $reports/leakage_after.txt $end
utl::info FLW 119 "leakage: 9_leakage, [join [summary_lines $end] {; }]"
report_stage
report_stage_timing

# The new wires are judged against the same floors as the changes were
set misses {}
if {[dict get $end slow setup] < $setup_floor} {
  lappend misses [format "setup %.1f ps at SS, floor %.1f ps" [dict get $end slow setup] $setup_floor]
}
if {[dict get $end slow tns] < $tns_floor - 0.05} {
  lappend misses [format "TNS %.1f ps at SS, floor %.1f ps" [dict get $end slow tns] $tns_floor]
}
foreach corner {slow fast} {
  if {[dict get $end $corner hold] < [dict get $hold_floor $corner]} {
    lappend misses [format "hold %.1f ps at %s, floor %.1f ps" [dict get $end $corner hold] $corner [dict get $hold_floor $corner]]
  }
}
# Where no wire moved, only a SPEF that was not extracted from the closed database itself can make
# the fresh extraction disagree with the checks made change by change
if {[llength $misses] && [dict size $touched]} {
  utl::error FLW 120 "leakage ECO below its floors after extraction: [join $misses {; }]"
} elseif {[llength $misses]} {
  utl::warn FLW 123 "no wire moved, yet the extraction reads below the floors ([join $misses {; }]): $build/$leakage_start.spef is not this database's own extraction"
}

source flow/lib/flow.tcl
flow_begin swap

# CLOSED DATABASE
# The second ECO round's routed database on its own extraction, at both corners
read_stage_db 8_2_eco
set ::clock_tree_built 1
read_flow_constraints
allow_faster_flavours
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_2_eco.spef
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
level_hook swap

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

set start [timing_summary]
set file [open $reports/swap_before.txt w]
puts $file [join [summary_lines $start] "\n"]
close $file
utl::info FLW 160 "swap: 8_2_eco, [join [summary_lines $start] {; }]"

# FLAVOURS
# The kit's flavours of a cell share one layout, so a swap keeps every wire and needs no routing
set order {R L SL}
proc flavour_of {master} {
  if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> footprint tag]} {
    return [list $footprint $tag]
  }
  return {}
}

proc usable {name} {
  foreach pattern $::kit_dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return [expr {[llength [get_lib_cells -quiet */$name]] == 2}]
}

# The path's pins run from its endpoint back through the launch clock's tree. The data part ends at
# an input port or at the pin of the launching register or block.
proc data_pins {all} {
  set pins [lrange $all 0 0]
  foreach pin [lrange $all 1 end] {
    lappend pins $pin
    if {[get_property $pin is_port]} break
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} break
  }
  return $pins
}

# Endpoint, slack and data pins of each path end. Path objects are read here and nowhere else: a
# timing query after this (an arrival, a swap) may rebuild the paths that they point to.
proc path_records {ends} {
  set records {}
  foreach end $ends {
    lappend records [list [$end pin] [sta::time_sta_ui [$end slack]] [data_pins [[$end path] pins]]]
  }
  return $records
}

proc latest_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Combinational cells of this level among a path's data pins, each once, slowest first
proc path_cells {pins} {
  set delays {}
  for {set index 0} {$index < [llength $pins] - 1} {incr index} {
    set pin [lindex $pins $index]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock] || [$master isSequential] || ![llength [flavour_of [$master getName]]]} continue
    set driver_input [lindex $pins [expr {$index + 1}]]
    dict set delays $inst [expr {[latest_arrival $pin] - [latest_arrival $driver_input]}]
  }
  return [dict keys [lsort -real -decreasing -stride 2 -index 1 $delays]]
}

# Slew and load limits on the cell's own nets, which are the only ones whose limits a swap moves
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

proc endpoint_slack {pin min_max} {
  return [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
}

# FLOORS
# No swap may take hold below what the closed database had, or below the stage margin where that is
# less; nor setup, at the endpoints not being mended, below their start or the target
set hold_floor {}
foreach corner {slow fast} {
  dict set hold_floor $corner [expr {min([dict get $start $corner hold], $hold_margin)}]
}

proc holds_hold {} {
  global slow fast hold_floor
  foreach {corner scene} [list fast $fast slow $slow] {
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < [dict get $hold_floor $corner]} {
      return 0
    }
  }
  return 1
}

set changes [open $reports/swap_changes.tsv w]
puts $changes "instance\tbefore\tafter\tendpoint\tcheck"

# SETUP
# Each endpoint below its target gets the cells of its worst path one flavour faster, slowest cell
# first, until it meets the target. A swap stands if the endpoint gains, setup elsewhere stays at or
# above the smaller of its start and the target, hold keeps its floors and the cell's nets keep their
# limits. Paths that start at an input port have a later target: see flow/LEVEL/swap.tcl.
set setup_target_max [expr {$swap_setup_target + $swap_input_allowance}]
set faster 0
set missed {}
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set records [path_records [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $setup_target_max -sort_by_slack -scenes slow]]
  set work {}
  foreach record $records {
    lassign $record pin slack pins
    set target [expr {[get_property [lindex $pins end] is_port] ? $setup_target_max : $swap_setup_target}]
    if {$slack < $target} {
      lappend work [list $pin $target [path_cells $pins]]
    }
  }
  utl::info FLW 165 "swap: round $round, [llength $work] endpoints below their setup target"
  set progress 0
  set missed {}
  set done 0
  foreach item $work {
    if {[incr done] % 25 == 0} {
      utl::info FLW 166 "swap: round $round, $done of [llength $work] endpoints, $progress swaps"
      flush $changes
    }
    lassign $item pin target cells
    set name [get_full_name $pin]
    set slack [endpoint_slack $pin max]
    if {$slack >= $target} continue
    set floor [expr {min([sta::time_sta_ui [sta::worst_slack_scene $slow max]], $swap_setup_target)}]
    foreach inst $cells {
      set master [get_property $inst ref_name]
      lassign [flavour_of $master] footprint tag
      set rank [lsearch $order $tag]
      if {$rank < 0 || $rank == [llength $order] - 1} continue
      set candidate ${footprint}_ASAP7_75t_[lindex $order [expr {$rank + 1}]]
      if {![usable $candidate]} continue
      replace_cell $inst $candidate
      set now [endpoint_slack $pin max]
      if {$now > $slack && [holds_hold] && ![electrical_misses $inst]
          && [sta::time_sta_ui [sta::worst_slack_scene $slow max]] >= min($floor, $now)} {
        puts $changes "[get_full_name $inst]\t$master\t$candidate\t$name\tsetup"
        incr faster
        incr progress
        set slack $now
        if {$slack >= $target} break
      } else {
        replace_cell $inst $master
      }
    }
    if {$slack < $target} {
      lappend missed [format "%s %.1f ps, target %.1f ps" $name $slack $target]
    }
  }
  utl::info FLW 161 "swap: round $round, $progress cells one flavour faster, [llength $missed] endpoints below target"
  if {!$progress || ![llength $missed]} break
}
foreach line $missed {
  utl::warn FLW 162 "swap: setup below target at $line"
}

# HOLD
# Each endpoint below zero hold gets the cells of its earliest path one flavour slower, while every
# path through the cell keeps the larger setup target
set slower 0
foreach corner {fast slow} {
  set records [path_records [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack -scenes $corner]]
  set work {}
  foreach record $records {
    lassign $record pin slack pins
    lappend work [list $pin [path_cells $pins]]
  }
  foreach item $work {
    lassign $item pin cells
    set name [get_full_name $pin]
    set slack [endpoint_slack $pin min]
    if {$slack >= 0} continue
    foreach inst $cells {
      set master [get_property $inst ref_name]
      lassign [flavour_of $master] footprint tag
      set rank [lsearch $order $tag]
      if {$rank <= 0} continue
      set candidate ${footprint}_ASAP7_75t_[lindex $order [expr {$rank - 1}]]
      if {![usable $candidate]} continue
      replace_cell $inst $candidate
      set now [endpoint_slack $pin min]
      if {$now > $slack && [holds_hold] && ![electrical_misses $inst] && [worst_through $inst] >= $setup_target_max} {
        puts $changes "[get_full_name $inst]\t$master\t$candidate\t$name\thold"
        incr slower
        set slack $now
        if {$slack >= 0} break
      } else {
        replace_cell $inst $master
      }
    }
  }
}
close $changes
utl::info FLW 163 "swap: $faster swaps to a faster flavour, $slower to a slower one"

# FILL, DATABASE, NETLIST
# Fill is placed afresh, since the filler beside a cell follows its flavour. Fill holds no wire.
set fillers {}
foreach vt $vt_repair {
  lappend fillers [kit_cell FILLER $vt] [kit_cell FILLERxp5 $vt]
}
remove_fillers
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins
write_stage_db 8_3_swap
write_def $build/8_3_swap.def
write_verilog -remove_cells [concat $fillers [kit_cell TAPCELL $vt_base]] $build/8_3_swap.v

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
  -rd design=$design_top -rd def_file=$build/8_3_swap.def -rd lyt=$kit_dir/KLayout/asap7.lyt \
  -rd lefs=[join $lefs] -rd gds=[join $streams] -rd allow_empty=[join $empty |] \
  -rd out_file=$build/8_3_swap.gds >@ stdout 2>@ stderr

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/8_3_swap.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_3_swap.spef
}
set end [timing_summary]
set file [open $reports/swap_after.txt w]
puts $file [join [summary_lines $end] "\n"]
close $file
utl::info FLW 164 "swap: 8_3_swap, [join [summary_lines $end] {; }]"
report_stage
report_stage_timing

source flow/lib/flow.tcl
source flow/stages/pin_fit.tcl
flow_begin swap

# CLOSED DATABASE
# The slew repair's routed database on its own extraction, at both corners
# The parasitics are read before the constraints, as flat timing and sign-off read them: the port
# budgets' reference register is the one nearest the mean clock arrival when the SDC is read, and
# without parasitics that is another register (a few ps apart at FF)
read_stage_db 8_3_slew
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_3_slew.spef
}
read_flow_constraints
allow_faster_flavours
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
utl::info FLW 160 "swap: 8_3_slew, [join [summary_lines $start] {; }]"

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
# Each endpoint below the hold aim gets the cells of its earliest path one flavour slower, while every
# path through the cell keeps the larger setup target. Where that is not enough, a buffer of the path
# becomes the kit's hold buffer of the same outline and flavour (flow/LEVEL/swap.tcl names the pairs),
# if the routed wires land on the hold buffer's pins as they do on the buffer's (flow/stages/pin_fit.tcl),
# so that no wire changes.
set slower 0
set hold_cells 0
proc hold_swap {inst candidate pin name slack kind} {
  global changes
  set master [get_property $inst ref_name]
  replace_cell $inst $candidate
  set now [endpoint_slack $pin min]
  set why {}
  if {$now <= $slack} { lappend why [format "endpoint %.2f ps" $now] }
  if {![holds_hold]} { lappend why "hold below its floor" }
  if {[electrical_misses $inst]} { lappend why "slew or load" }
  set through [worst_through $inst]
  if {$through < $::setup_target_max} { lappend why [format "setup through the cell %.1f ps" $through] }
  if {![llength $why]} {
    puts $changes "[get_full_name $inst]\t$master\t$candidate\t$name\t$kind"
    return $now
  }
  replace_cell $inst $master
  set ::hold_swap_why [join $why ", "]
  return ""
}
foreach corner {fast slow} {
  set records [path_records [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $swap_hold_target -sort_by_slack -scenes $corner]]
  set work {}
  foreach record $records {
    lassign $record pin slack pins
    lappend work [list $pin [path_cells $pins]]
  }
  foreach item $work {
    lassign $item pin cells
    set name [get_full_name $pin]
    set slack [endpoint_slack $pin min]
    if {$slack >= $swap_hold_target} continue
    foreach inst $cells {
      set master [get_property $inst ref_name]
      lassign [flavour_of $master] footprint tag
      set rank [lsearch $order $tag]
      if {$rank <= 0} continue
      set candidate ${footprint}_ASAP7_75t_[lindex $order [expr {$rank - 1}]]
      if {![usable $candidate]} continue
      set now [hold_swap $inst $candidate $pin $name $slack hold]
      if {$now ne ""} {
        incr slower
        set slack $now
        if {$slack >= $swap_hold_target} break
      }
    }
    if {$slack >= $swap_hold_target} continue
    foreach inst $cells {
      set master [get_property $inst ref_name]
      lassign [flavour_of $master] footprint tag
      if {![dict exists $swap_hold_cells $footprint]} continue
      set candidate [dict get $swap_hold_cells $footprint]_ASAP7_75t_$tag
      if {[llength [get_lib_cells -quiet */$candidate]] != 2} continue
      if {![pin_fit [sta::sta_to_db_inst $inst] $candidate $swap_m1_spacing]} {
        utl::info FLW 185 "swap: [get_full_name $inst] ($master) for $name: the wires do not land on $candidate's pins as they are"
        continue
      }
      set now [hold_swap $inst $candidate $pin $name $slack "hold buffer"]
      utl::info FLW 186 [format "swap: %s %s to %s for %s: hold %.2f ps to %s" [get_full_name $inst] $master $candidate \
        $name $slack [expr {$now eq "" ? "undone ($::hold_swap_why)" : [format "%.2f ps" $now]}]]
      if {$now ne ""} {
        incr hold_cells
        set slack $now
        if {$slack >= $swap_hold_target} break
      }
    }
  }
}
utl::info FLW 187 "swap: $slower cells one flavour slower and $hold_cells buffers made hold buffers for hold"
# PORT REGISTER CLOCKS
# Every register on a port path must see the clock within 5% of the period of the mean register
# arrival at every corner. On run 63 ten plane load registers at the west strip were up to 0.5 ps
# beyond that at FF. A register past the target gets its leaf clock buffer one flavour faster (late)
# or slower (early), if every port register on that buffer stays inside the target at both corners
# and setup and hold keep their floors. The arrivals come from the port budgets' own measure, which
# the SDC sources.
if {[info commands ::clock_arrival::latencies] eq ""} {
  utl::error FLW 167 "swap: the SDC did not source the clock arrival measure"
}
set skew_bound [expr {0.05 * [get_property [get_clocks clk] period]}]
set skew_target [expr {$skew_bound - $swap_skew_margin}]
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
}
# Registers reached from an input port, or reaching an output port, through combinational cells only.
# Inputs that every mode holds constant start no port path.
proc port_register_insts {direction} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $::swap_constant_inputs} continue
    if {[$bterm getIoType] eq [expr {$direction eq "forward" ? "INPUT" : "OUTPUT"}]} {
      lappend nets $net
    }
  }
  set seen {}
  set found {}
  set registers {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $found $inst]} continue
      dict set found $inst 1
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        lappend registers $inst
        continue
      }
      foreach other [$inst getITerms] {
        if {($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $registers
}
set port_registers {}
foreach db_inst [concat [port_register_insts forward] [port_register_insts backward]] {
  set name [$db_inst getName]
  if {[dict exists $clock_pins $name]} {
    set clock_pin [dict get $clock_pins $name]
    dict set port_registers [get_full_name $clock_pin] $clock_pin
  }
}

# {corner {clock pin {offset from the mean, ps}}} over the port registers, the mean over every
# register outside the hardened blocks and macros, midway between early and late, as the budgets take it
proc port_offsets {} {
  global port_registers
  set all [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set offsets {}
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $all {
      lappend times [dict get $corners $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict for {pin corners} $all {
      set name [get_full_name $pin]
      if {[dict exists $port_registers $name]} {
        dict set offsets $corner $name [sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}]]
      }
    }
  }
  return $offsets
}

proc worst_offset {offsets names} {
  set worst 0.0
  foreach corner {slow fast} {
    foreach name $names {
      if {[dict exists $offsets $corner $name]} {
        set worst [expr {max($worst, abs([dict get $offsets $corner $name]))}]
      }
    }
  }
  return $worst
}

set offsets [port_offsets]
set start_skew [worst_offset $offsets [dict keys $port_registers]]
utl::info FLW 168 [format "swap: %d port registers, worst %.1f ps from the mean, target %.1f ps" \
  [dict size $port_registers] $start_skew $skew_target]

# The cell that drives a clock cell's clock input
proc clock_driver_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} continue
    foreach other [get_pins -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        return [get_cells -of_objects $other]
      }
    }
  }
  return ""
}

# The leaf net of each register past the target, with the side it lies on
set leaves {}
foreach corner {slow fast} {
  dict for {name offset} [dict get $offsets $corner] {
    if {abs($offset) <= $skew_target} continue
    set net [get_nets -of_objects [dict get $port_registers $name]]
    dict set leaves [get_full_name $net] [list $net [expr {$offset > 0 ? 1 : -1}]]
  }
}
set setup_floor [expr {min($swap_setup_target, [sta::time_sta_ui [sta::worst_slack_scene $slow max]])}]
set clock_swaps 0
dict for {leaf entry} $leaves {
  lassign $entry net direction
  set sinks {}
  set inst ""
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set inst [get_cells -of_objects $pin]
    } elseif {[dict exists $port_registers [get_full_name $pin]]} {
      lappend sinks [get_full_name $pin]
    }
  }
  if {$inst eq ""} continue
  # A clock gate has no faster flavour in the kit's usable cells: the buffer that drives it is tried next
  set tried 0
  while {$inst ne "" && $tried < 2} {
    incr tried
    set master [get_property $inst ref_name]
    lassign [flavour_of $master] footprint tag
    set rank [expr {[lsearch $order $tag] + $direction}]
    set candidate ${footprint}_ASAP7_75t_[lindex $order $rank]
    if {$tag eq "" || $rank < 0 || $rank >= [llength $order] || ![usable $candidate]} {
      utl::info FLW 181 "swap: [get_full_name $inst] ($master) on $leaf has no flavour [expr {$direction > 0 ? "faster" : "slower"}] to take"
      set inst [clock_driver_of $inst]
      continue
    }
    set was [worst_offset $offsets $sinks]
    replace_cell $inst $candidate
    set trial [port_offsets]
    set now [worst_offset $trial $sinks]
    set all [worst_offset $trial [dict keys $port_registers]]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
    set hold_ok [holds_hold]
    utl::info FLW 180 [format "swap: %s %s to %s, port registers on %s %.1f to %.1f ps from the mean, all %.1f ps, setup %.1f ps, hold %s" \
      [get_full_name $inst] $master $candidate $leaf $was $now $all $setup [expr {$hold_ok ? "kept" : "below its floor"}]]
    if {$now < $was && $all <= max($start_skew, $skew_target) && $hold_ok && $setup >= $setup_floor} {
      puts $changes "[get_full_name $inst]\t$master\t$candidate\t[llength $sinks] port registers on $leaf\tport clock"
      set offsets $trial
      incr clock_swaps
    } else {
      replace_cell $inst $master
    }
    break
  }
}
utl::info FLW 169 [format "swap: %d leaf clock drivers swapped, worst port register %.1f ps from the mean" \
  $clock_swaps [worst_offset $offsets [dict keys $port_registers]]]

# HOLD AT THE CLOCK
# A hold miss with no cell of this level on its data path (a scan shift hop from one register's output
# straight to the next one's scan input), or whose hold buffers are already the slowest flavour, can
# only be mended on the clock: a cell of the capture register's clock branch one flavour faster, or of
# the launch register's one flavour slower. Only the cells that the two branches do not share are
# tried, nearest the registers first, the two branches in turn; clock gates are tried too (the kit's
# flavours of a clock gate share one layout: they are kept from repair's own choice of cells, not from
# a swap in place). A swap stands if the endpoint gains; at each corner the total of the hold misses
# does not grow and the worst hold stays at or above the smaller of its worst before and zero; setup
# keeps its floor, and the registers that the cell clocks keep the larger setup target or their slack
# before; every port register stays within the larger of the worst offset before and the skew bound
# less a margin; and the cell's nets keep their limits. A cell that clocks a hardened block, or more
# registers than a bound, is not tried.
proc gate_or_usable {master candidate} {
  if {[string match ICG* $master]} {
    return [expr {[llength [get_lib_cells -quiet */$candidate]] == 2}]
  }
  return [usable $candidate]
}

# Cells of a register's clock branch, nearest the register first, by the database's nets from the
# register's clock pin back to the clock port: the drivers of each clock input (a buffer's A, a clock
# gate's CLK). Path objects are not used for this: their clock paths are not safe to read.
proc clock_branch_of {db_inst} {
  set cells {}
  set current $db_inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set input ""
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set input $iterm
        break
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} break
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} break
    lappend cells [$driver getName]
    set current $driver
  }
  return $cells
}

# Endpoint, slack, and the launch and capture branches' own cells of each path end, read at once
proc clock_hold_records {ends} {
  set records {}
  foreach end $ends {
    set data [data_pins [[$end path] pins]]
    lappend records [list [$end pin] [sta::time_sta_ui [$end slack]] [lindex $data end]]
  }
  set result {}
  foreach record $records {
    lassign $record pin slack start
    set launch {}
    if {![get_property $start is_port]} {
      set db_inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
      if {![[$db_inst getMaster] isBlock]} {
        set launch [clock_branch_of $db_inst]
      }
    }
    set end_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$end_inst getMaster] isBlock]} continue
    set capture [clock_branch_of $end_inst]
    set own_launch {}
    foreach cell $launch {
      if {$cell ni $capture} { lappend own_launch $cell }
    }
    set own_capture {}
    foreach cell $capture {
      if {$cell ni $launch} { lappend own_capture $cell }
    }
    lappend result [list $pin $slack $own_launch $own_capture]
  }
  return $result
}

# Registers that a clock cell clocks, through buffers and clock gates; empty if a block is among them
proc clocked_registers {name} {
  set db_inst [sta::sta_to_db_inst [get_cells $name]]
  set nets {}
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set seen {}
  set registers {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} { return {} }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers [$inst getName]
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
      }
    }
  }
  return $registers
}

proc registers_setup {names} {
  set worst 1e30
  foreach name $names {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[get_property $pin is_register_clock]} continue
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# The worst setup slack read from a path, since the worst-slack query gave values near -1,000 ps
# after a clock cell's swap in this pass while the paths read +10.4 ps (run 68, first form)
proc worst_setup_by_paths {} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack -scenes slow]
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc hold_totals {} {
  global slow fast
  set totals {}
  foreach {corner scene} [list fast $fast slow $slow] {
    dict set totals $corner [list [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  return $totals
}

proc holds_kept {before after} {
  foreach corner {fast slow} {
    lassign [dict get $before $corner] worst total
    lassign [dict get $after $corner] now_worst now_total
    if {$now_total < $total - 0.001 || $now_worst < min($worst, 0.0) - 0.001} { return 0 }
  }
  return 1
}

set clock_hold_skew [expr {$skew_bound - $swap_clock_hold_skew_margin}]
set clock_hold_swaps 0
set clock_hold_missed {}
foreach corner {fast slow} {
  set records [clock_hold_records [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $swap_hold_target -sort_by_slack -scenes $corner]]
  foreach record $records {
    lassign $record pin slack launch capture
    set name [get_full_name $pin]
    set slack [endpoint_slack $pin min]
    if {$slack >= $swap_hold_target} continue
    # The two branches in turn, nearest the registers first
    set tries {}
    for {set index 0} {$index < max([llength $launch], [llength $capture])} {incr index} {
      if {$index < [llength $capture]} { lappend tries [list [lindex $capture $index] 1] }
      if {$index < [llength $launch]} { lappend tries [list [lindex $launch $index] -1] }
    }
    foreach try $tries {
      lassign $try cell direction
      set inst [get_cells $cell]
      set master [get_property $inst ref_name]
      lassign [flavour_of $master] footprint tag
      set rank [expr {[lsearch $order $tag] + $direction}]
      if {$tag eq "" || $rank < 0 || $rank >= [llength $order]} continue
      set candidate ${footprint}_ASAP7_75t_[lindex $order $rank]
      if {![gate_or_usable $master $candidate]} continue
      set registers [clocked_registers $cell]
      if {![llength $registers] || [llength $registers] > $swap_clock_hold_registers} continue
      set setup_before [registers_setup $registers]
      set holds_before [hold_totals]
      replace_cell $inst $candidate
      set now [endpoint_slack $pin min]
      set setup_after [registers_setup $registers]
      set setup [worst_setup_by_paths]
      set trial [port_offsets]
      set skew [worst_offset $trial [dict keys $port_registers]]
      set limit [expr {max([worst_offset $offsets [dict keys $port_registers]], $clock_hold_skew)}]
      if {$setup < -100} {
        report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
      }
      set kept [expr {$now > $slack && [holds_kept $holds_before [hold_totals]] && $setup >= $setup_floor
        && $setup_after >= min($setup_before, $setup_target_max) && $skew <= $limit
        && ![electrical_misses $inst]}]
      utl::info FLW 182 [format "swap: %s %s to %s (%s clock, %d registers) for %s: hold %.2f to %.2f ps, their setup %.1f to %.1f ps, setup %.1f ps, port registers %.2f ps, %s" \
        $cell $master $candidate [expr {$direction > 0 ? "capture" : "launch"}] [llength $registers] $name \
        $slack $now $setup_before $setup_after \
        $setup $skew [expr {$kept ? "kept" : "undone"}]]
      if {$kept} {
        puts $changes "$cell\t$master\t$candidate\t$name\tclock hold"
        set offsets $trial
        incr clock_hold_swaps
        set slack $now
        if {$slack >= $swap_hold_target} break
      } else {
        replace_cell $inst $master
      }
    }
    if {$slack < $swap_hold_target} {
      lappend clock_hold_missed [format "%s %.2f ps" $name $slack]
    }
  }
}
foreach line $clock_hold_missed {
  utl::warn FLW 183 "swap: hold below [format %.1f $swap_hold_target] ps at $line"
}
utl::info FLW 184 [format "swap: %d clock cells swapped for hold, worst port register %.1f ps from the mean" \
  $clock_hold_swaps [worst_offset $offsets [dict keys $port_registers]]]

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
write_stage_db 8_4_swap
write_def $build/8_4_swap.def
write_verilog -remove_cells [concat $fillers [kit_cell TAPCELL $vt_base]] $build/8_4_swap.v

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
  -rd design=$design_top -rd def_file=$build/8_4_swap.def -rd lyt=$kit_dir/KLayout/asap7.lyt \
  -rd lefs=[join $lefs] -rd gds=[join $streams] -rd allow_empty=[join $empty |] \
  -rd out_file=$build/8_4_swap.gds >@ stdout 2>@ stderr

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/8_4_swap.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_4_swap.spef
}
set end [timing_summary]
set file [open $reports/swap_after.txt w]
puts $file [join [summary_lines $end] "\n"]
close $file
utl::info FLW 164 "swap: 8_4_swap, [join [summary_lines $end] {; }]"
report_stage
report_stage_timing

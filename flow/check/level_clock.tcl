source flow/check/final_targets_targets.tcl
set summary build/dgr_top/reports/flat_timing/flat_clock.txt
if {[info exists ::env(LEVEL_CLOCK_SUMMARY)] && $::env(LEVEL_CLOCK_SUMMARY) ne ""} {
  set summary $::env(LEVEL_CLOCK_SUMMARY)
}

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name $detail"
  } else {
    puts "FAIL $name $detail"
    incr ::failures
  }
}

proc finish {} {
  puts [expr {$::failures ? "TARGETS FAIL" : "TARGETS PASS"}]
  exit [expr {$::failures ? 1 : 0}]
}

proc stop {name detail} {
  verdict $name 0 $detail
  finish
}

proc read_text {file} {
  if {![file exists $file]} {
    stop inputs "$file is missing"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# PERIODS
# The clock entries of the locked limits, as {mode period_ps}
set limits_file [dict get $level_clock limits]
set clock_name [dict get $level_clock clock]
set periods {}
set main_mode ""
proc keep_entry {entry} {
  global periods main_mode clock_name
  if {![dict exists $entry name] || [dict get $entry name] ne $clock_name || ![dict exists $entry period_ns]} return
  foreach mode [dict get $entry modes] {
    dict set periods $mode [expr {1000.0 * [dict get $entry period_ns]}]
    if {$main_mode eq ""} {
      set main_mode $mode
    }
  }
}

set entry {}
foreach line [split [read_text $limits_file] "\n"] {
  set line [string trim $line]
  if {[string match {\[*} $line]} {
    keep_entry $entry
    set entry [expr {$line eq {[[timing.clock]]} ? {modes {}} : {}}]
  } elseif {[llength $entry] && [regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
    switch $key {
      name { dict set entry name [string trim $value {"}] }
      modes { dict set entry modes [regexp -all -inline {[\w-]+} $value] }
      period_ns { dict set entry period_ns $value }
    }
  }
}
keep_entry $entry
if {![dict size $periods]} {
  stop limits "no period for $clock_name in $limits_file"
}

# ARRIVALS
# One line for each corner, mode and group: CORNER MODE GROUP MIN MAX MEAN, in ps, with the count of
# pins after it where the summary gives one. Memories are read but not judged, because their clock
# leads the registers on purpose.
set arrivals {}
set number 0
foreach line [split [read_text $summary] "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields corner mode group low high mean count
  set numeric [expr {[llength $fields] in {6 7} && [string is double -strict $low] && [string is double -strict $high] && [string is double -strict $mean]}]
  if {$numeric && [llength $fields] == 7} {
    set numeric [expr {[string is integer -strict $count] && $count > 0}]
  }
  if {!$numeric || $group ni {top_registers tile_registers top_memories}} {
    stop parse "$summary line $number is not CORNER MODE GROUP MIN MAX MEAN \[COUNT\]: $line"
  }
  if {[dict exists $arrivals [list $corner $mode] $group]} {
    stop parse "$summary line $number repeats $corner $mode $group"
  }
  dict set arrivals [list $corner $mode] $group [list $low $high $mean]
}
if {![dict size $arrivals]} {
  stop parse "$summary holds no arrivals"
}

set modes [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 1}]]
verdict level_clock/modes [expr {$main_mode in $modes}] "modes [join $modes {, }] read, main mode $main_mode"

# TILE AGAINST TOP
# The tile registers' mean arrival must lie within the bar of the top registers' mean. The spread
# over both levels is given beside it.
dict for {key groups} $arrivals {
  lassign $key corner mode
  set name level_clock/$corner/$mode
  set missing {}
  foreach group {top_registers tile_registers} {
    if {![dict exists $groups $group]} {
      lappend missing $group
    }
  }
  if {[llength $missing]} {
    verdict $name 0 "no [join $missing { or }] line"
    continue
  }
  lassign [dict get $groups top_registers] top_low top_high top_mean
  lassign [dict get $groups tile_registers] tile_low tile_high tile_mean
  if {!($top_low <= $top_mean && $top_mean <= $top_high && $tile_low <= $tile_mean && $tile_mean <= $tile_high)} {
    verdict $name 0 "a mean lies outside its own range"
    continue
  }
  if {![dict exists $periods $mode]} {
    verdict $name 0 "no period for mode $mode in $limits_file"
    continue
  }
  set bar [expr {max([dict get $level_clock period_share] * [dict get $periods $mode], [dict get $level_clock least_ps])}]
  set offset [expr {$tile_mean - $top_mean}]
  set spread [expr {max($top_high, $tile_high) - min($top_low, $tile_low)}]
  set memories ""
  if {[dict exists $groups top_memories]} {
    set memories [format ", memories %+.1f ps" [expr {[lindex [dict get $groups top_memories] 2] - $top_mean}]]
  }
  verdict $name [expr {abs($offset) <= $bar}] [format "tile mean %.1f ps against top mean %.1f ps, offset %+.1f ps, at most %.1f ps; top %.1f to %.1f ps, tile %.1f to %.1f ps, spread %.1f ps%s" \
    $tile_mean $top_mean $offset $bar $top_low $top_high $tile_low $tile_high $spread $memories]
}

finish

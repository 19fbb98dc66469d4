set level $::env(LEVEL)
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set final_file [setting FINAL_TARGETS_DB build/$level/6_final.odb]
set floorplan_file [setting FINAL_TARGETS_FLOORPLAN build/$level/2_floorplan.odb]
set spef_file [setting FINAL_TARGETS_SPEF [file rootname $final_file].spef]
set sdc_files [setting FINAL_TARGETS_SDC [lsort [glob -nocomplain constraints/${level}_*.sdc]]]
set work [setting FINAL_TARGETS_WORK build/final_targets/$level]

source flow/check/targets.tcl
source flow/check/final_targets_targets.tcl
source flow/lib/kit.tcl
source flow/$level/setup.tcl
set target [dict merge [dict get $targets $level] [dict get $final_targets $level]]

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
  if {$::failures} {
    puts "TARGETS FAIL"
    exit 1
  }
  puts "TARGETS PASS"
  exit 0
}

proc first_few {items} {
  if {![llength $items]} {
    return ""
  }
  return " ([join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}])"
}

proc stop {name detail} {
  verdict $name 0 $detail
  finish
}

# CLOCK SLEW OF ONE MODE AND CORNER
# The script runs itself once for each mode and corner, with one corner's Liberty loaded, because
# the constraints of one mode cannot be taken back out of a session.
if {[info exists ::env(FINAL_TARGETS_SLEW)]} {
  lassign $::env(FINAL_TARGETS_SLEW) mode corner sdc_file
  set name clock_slew/$mode/$corner
  foreach file [list $final_file $spef_file $sdc_file] {
    if {![file exists $file]} {
      stop $name "$file is missing"
    }
  }
  foreach vt $vt_repair {
    foreach file [kit_liberty $corner $vt] {
      read_liberty $file
    }
  }
  foreach macro $macro_names {
    read_liberty [kit_macro_liberty $macro]
  }
  foreach block $block_views {
    read_liberty build/$block/${block}_$corner.lib
  }
  read_db $final_file
  read_spef $spef_file

  # Every clock-path limit that the SDC sets is kept as it is read
  set clock_limits {}
  rename set_max_transition sdc_set_max_transition
  proc set_max_transition {args} {
    if {"-clock_path" in $args} {
      foreach word $args {
        if {[string is double -strict $word]} {
          lappend ::clock_limits $word
          break
        }
      }
    }
    sdc_set_max_transition {*}$args
  }
  read_sdc $sdc_file
  if {![llength $clock_limits]} {
    stop $name "$sdc_file sets no clock-path limit in this session"
  }
  set limit [tcl::mathfunc::min {*}$clock_limits]
  set_propagated_clock [all_clocks]

  # Clock tree pins: from each clock port through buffers, inverters and clock gates to the clock
  # pins of registers and macros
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
  set tree_pins {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend tree_pins [get_ports [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      lappend tree_pins [get_pins [$iterm getName]]
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {![llength $tree_pins]} {
    stop $name "no clock tree found from the clock ports"
  }

  set worst 0.0
  set worst_pin ""
  set over {}
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend over [get_full_name $pin]
    }
  }
  verdict $name [expr {![llength $over]}] [format "%d pins on %d nets, worst %.1f ps at %s, limit %.1f ps, %d over%s" \
    [llength $tree_pins] [dict size $seen] $worst $worst_pin $limit [llength $over] [first_few $over]]
  finish
}

# FINAL DATABASE
set inputs [list $final_file]
if {[dict exists $target utilization]} {
  lappend inputs $floorplan_file
}
foreach file $inputs {
  if {![file exists $file]} {
    stop inputs "$file is missing"
  }
}
read_db $final_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "NOTE database $final_file"

proc micron {value} {
  return [expr {double($value) / $::units}]
}

# OUTLINE AND UTILIZATION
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

if {[dict exists $target outline]} {
  set rectangle [[$block getDieAreaPolygon] isRect]
  verdict outline $rectangle [format "die %.3f x %.3f um, %s" [micron [$die dx]] [micron [$die dy]] [expr {$rectangle ? "a rectangle" : "not a rectangle"}]]
}

# The starting utilization may lie within one point of its target, as in the floorplan check
if {[dict exists $target utilization]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_file
  set floorplan [[$floorplan_db getChip] getBlock]
  set starting [expr {[cell_area $floorplan] / [core_area $floorplan]}]
  set final [expr {[cell_area $block] / [core_area $block]}]
  set goal [dict get $target utilization]
  verdict utilization [expr {abs($starting - $goal) <= 0.01}] [format "starting %.1f%% in %s, target %.1f%%, final %.1f%%" \
    [expr {100 * $starting}] $floorplan_file [expr {100 * $goal}] [expr {100 * $final}]]
}

# PIN SIDES
# Every shape of each pin touches the die edge of its side
proc on_side {bterm side} {
  global die
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    return 0
  }
  foreach bpin $bpins {
    set box [$bpin getBBox]
    set touches [dict create \
      west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
      south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
    if {![dict get $touches $side]} {
      return 0
    }
  }
  return 1
}

dict for {side patterns} [dict get $target pin_sides] {
  foreach pattern $patterns {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr count
      if {![on_side $bterm $side]} {
        lappend wrong [$bterm getName]
      }
    }
    verdict pins/$pattern [expr {$count > 0 && ![llength $wrong]}] "$count pins, [llength $wrong] off the $side edge[first_few $wrong]"
  }
}

# CHANNELS BETWEEN TILES
# Two tiles face each other where their outlines overlap along one axis and no third tile stands
# between them. The channel is the plain gap between the two outlines.
if {[dict exists $target channel_limit]} {
  set tile_master [dict get $target tile_master]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [$inst isPlaced]} {
      lappend tiles $inst
    }
  }
  set wanted [dict get $target tile_count]
  verdict channels/tiles [expr {[llength $tiles] == $wanted}] "[llength $tiles] placed $tile_master instances, target $wanted"

  proc facing {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      return [list overlap 0 {}]
    }
    if {$overlap_y > 0} {
      set gap [expr {-$overlap_x}]
      set band [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
      return [list east-west $gap $band]
    }
    if {$overlap_x > 0} {
      set gap [expr {-$overlap_y}]
      set band [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
      return [list north-south $gap $band]
    }
    return [list apart 0 {}]
  }

  proc blocked {band others} {
    lassign $band x0 y0 x1 y1
    foreach inst $others {
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        return 1
      }
    }
    return 0
  }

  proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
  }

  set limit [dict get $target channel_limit]
  set channels {}
  set overlaps {}
  set neighbours {}
  for {set i 0} {$i < [llength $tiles]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $tiles]} {incr j} {
      set first [lindex $tiles $i]
      set second [lindex $tiles $j]
      lassign [facing $first $second] kind gap band
      if {$kind eq "overlap"} {
        lappend overlaps "[plain_name $first] [plain_name $second]"
        continue
      }
      if {$kind eq "apart"} continue
      set others [lsearch -all -inline -not -exact $tiles $first]
      set others [lsearch -all -inline -not -exact $others $second]
      if {[blocked $band $others]} continue
      lappend channels [list [micron $gap] $kind [plain_name $first] [plain_name $second]]
      dict lappend neighbours $first $second
      dict lappend neighbours $second $first
    }
  }
  verdict channels/overlap [expr {![llength $overlaps]}] "[llength $overlaps] tile pairs overlap[first_few $overlaps]"

  set lonely {}
  foreach inst $tiles {
    if {![dict exists $neighbours $inst]} {
      lappend lonely [plain_name $inst]
    }
  }
  if {[llength $tiles] > 1} {
    verdict channels/neighbours [expr {![llength $lonely]}] "[llength $lonely] tiles face no other tile[first_few $lonely]"
  }

  foreach channel [lsort -real -index 0 $channels] {
    lassign $channel width kind first second
    verdict channels/$first/$second [expr {$width <= $limit + 1e-9}] [format "%s channel %.3f um, at most %.1f um" $kind $width $limit]
  }
  if {[llength $tiles] > 1 && ![llength $channels]} {
    verdict channels/found 0 "no channel between any two tiles"
  }
}

# VT MIX
# Every standard cell with a function is counted, ties included. Fillers, decaps, taps, other
# physical cells, SRAMs and hardened blocks are left out.
set counted 0
set left_out {}
set flavours {}
foreach tag [dict values $kit_vt_tags] {
  dict set flavours $tag 0
}
set untagged {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set kind [string map {CORE_SPACER {fillers and decaps} CORE_WELLTAP taps} $type]
    dict incr left_out [expr {[$master isBlock] ? "macros" : $kind}]
    continue
  }
  incr counted
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag] && [dict exists $flavours $tag]} {
    dict incr flavours $tag
  } else {
    lappend untagged [$master getName]
  }
}
set excluded [join [lmap {kind count} $left_out {string cat "$kind $count"}] ", "]
if {!$counted} {
  stop vt/cells "no standard cells counted in $final_file"
}
verdict vt/cells [expr {![llength $untagged]}] "$counted cells counted, [llength $untagged] without a Vt tag[first_few [lsort -unique $untagged]], left out [expr {$excluded eq "" ? "none" : $excluded}]"
set mix [join [lmap {tag count} $flavours {format "%s %d (%.1f%%)" $tag $count [expr {100.0 * $count / $counted}]}] ", "]
foreach {bound text} {vt_floor "at least" vt_ceiling "at most"} {
  lassign [dict get $target $bound] vt share
  set found [expr {double([dict get $flavours [dict get $kit_vt_tags $vt]]) / $counted}]
  set ok [expr {$bound eq "vt_floor" ? $found >= $share : $found <= $share}]
  verdict vt/$vt $ok [format "%.1f%% of cells, %s %.0f%%; %s" [expr {100 * $found}] $text [expr {100 * $share}] $mix]
}

# CLOCK SLEW
# The item applies only where an SDC of the level sets a clock-path transition limit. Each mode and
# corner is then measured in a session of its own.
# An SDC's own lines and the project files that it sources are searched
proc sets_clock_limit {file} {
  if {![file exists $file]} {
    stop clock_slew "$file is missing"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^set_max_transition\M.*-clock_path\M} $line]} {
      return 1
    }
    if {[regexp {^source\s+(\S+)$} $line -> sourced]} {
      set sourced [string map [list {$::env(LEVEL)} $::level {${::env(LEVEL)}} $::level] $sourced]
      if {[file pathtype $sourced] eq "relative" && [sets_clock_limit $sourced]} {
        return 1
      }
    }
  }
  return 0
}

if {![llength $sdc_files]} {
  stop clock_slew "no SDC found for $level"
}
set limited {}
foreach file $sdc_files {
  if {[sets_clock_limit $file]} {
    lappend limited $file
  }
}
if {![llength $limited]} {
  puts "N/A clock_slew not applicable: no clock-path transition limit in the SDC ([join $sdc_files {, }])"
} else {
  file mkdir $work
  foreach file $limited {
    set mode [regsub "^${level}_" [file rootname [file tail $file]] {}]
    foreach corner [setting FINAL_TARGETS_CORNERS $slew_corners] {
      set ::env(FINAL_TARGETS_SLEW) [list $mode $corner $file]
      set log $work/clock_slew_${mode}_$corner.log
      set status [catch {exec openroad -exit -no_init -threads 1 [info script] > $log 2>@1}]
      unset ::env(FINAL_TARGETS_SLEW)
      set handle [open $log]
      set lines [split [read $handle] "\n"]
      close $handle
      set reported [lsearch -all -inline -regexp $lines {^(PASS|FAIL) }]
      foreach line $reported {
        puts $line
        if {[string match FAIL* $line]} {
          incr failures
        }
      }
      if {$status && ![llength [lsearch -all -inline $reported FAIL*]]} {
        verdict clock_slew/$mode/$corner 0 "the measurement stopped, see $log"
      } elseif {![llength $reported]} {
        verdict clock_slew/$mode/$corner 0 "the measurement reported nothing, see $log"
      }
    }
  }
}

finish

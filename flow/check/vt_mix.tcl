set level $::env(LEVEL)
set database $::env(VT_MIX_DB)

source flow/lib/kit.tcl
source flow/check/final_targets_targets.tcl
set target [dict get $final_targets $level]

set failures 0
proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts [expr {$::failures ? "VT MIX FAIL" : "VT MIX PASS"}]
  exit [expr {$::failures ? 1 : 0}]
}

if {![file exists $database]} {
  verdict inputs 0 "$database is missing"
  finish
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "NOTE database $database"

# COUNT AND AREA BY FLAVOUR
# Every standard cell with a function is counted, ties included, as in the final target check.
# Fillers, decaps, taps, SRAMs and hardened blocks are left out.
set count 0
set area 0.0
set flavours {}
foreach tag [dict values $kit_vt_tags] {
  dict set flavours $tag {0 0.0}
}
set untagged {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  incr count
  set area [expr {$area + $cell_area}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag] && [dict exists $flavours $tag]} {
    lassign [dict get $flavours $tag] cells cells_area
    dict set flavours $tag [list [incr cells] [expr {$cells_area + $cell_area}]]
  } else {
    lappend untagged [$master getName]
  }
}
if {!$count} {
  verdict vt/cells 0 "no standard cells in $database"
  finish
}
set odd [expr {[llength $untagged] ? " ([join [lrange [lsort -unique $untagged] 0 4] {, }])" : ""}]
verdict vt/cells [expr {![llength $untagged]}] [format "%d cells, %.1f um2, %d without a flavour%s" \
  $count $area [llength $untagged] $odd]

dict for {vt tag} $kit_vt_tags {
  lassign [dict get $flavours $tag] cells cells_area
  puts [format "MIX %-4s %6d cells %5.1f%%  %9.1f um2 %5.1f%%" $vt $cells [expr {100.0 * $cells / $count}] \
    $cells_area [expr {100.0 * $cells_area / $area}]]
}

# TARGETS
# The floor and the ceiling are shares of the cell count. The area shares are reported only.
foreach {bound text} {vt_floor "at least" vt_ceiling "at most"} {
  lassign [dict get $target $bound] vt share
  set found [expr {double([lindex [dict get $flavours [dict get $kit_vt_tags $vt]] 0]) / $count}]
  set ok [expr {$bound eq "vt_floor" ? $found >= $share : $found <= $share}]
  verdict vt/$vt $ok [format "%.1f%% of cells, %s %.0f%%" [expr {100 * $found}] $text [expr {100 * $share}]]
}
finish

# Deliberately bad database for the floorplan check's self-test: one west pin moved to the east edge,
# one scan flop cut out of its chain, and at a level with macros one macro turned and a row laid
# across another's halo
source flow/check/targets.tcl
set level $::env(LEVEL)
read_db build/$level/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]

set pattern [lindex [dict get [dict get $targets $level] pin_sides] 1 0]
foreach bterm [$block getBTerms] {
  if {[string match $pattern [$bterm getName]]} {
    place_pin -pin_name [$bterm getName] -layer M4 -location [list [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units / 2}]] -pin_size {0.2 0.024} -force_to_die_boundary
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] >= 2} {
  [lindex $macros 0] setPlacementStatus PLACED
  [lindex $macros 0] setOrient R180
  set box [[lindex $macros 1] getBBox]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  odb::dbRow_create $block bad_row $site [$box xMin] [$box yMin] R0 HORIZONTAL 10 [$site getWidth]
}

file mkdir build/$level/check_selftest
write_db build/$level/check_selftest/bad_place.odb

# Deliberately bad database for the floorplan check's self-test: one west pin moved to the east edge
# and one scan flop cut out of its chain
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

file mkdir build/$level/check_selftest
write_db build/$level/check_selftest/bad_place.odb

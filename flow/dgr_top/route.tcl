# FIRST PASS
# The clock tree stage can leave setup misses on input paths from the east edge (the merger's
# slot_release, -62.6 ps in run 25). The first full pass still routes, streams and signs off the
# top so that every later step has run once on it; the stage's gate on global-route slack is
# lowered for that, and the misses stay in the stage's report and in sign-off's.
set route_slack_floor -200

# INPUT STRIP
# Global routing of run 23 overflowed only in the input strip, the 10.8 um between the west core
# edge and the west memory column, between y = 240 and 300 um, beside the load port's 269 pins
# (878 overflowed edges after 50 extra iterations and two hours). The clock tree stage had put
# 3,904 cells there, 1,704 to 1,831 of them hold buffers on the load port's inputs. Moving the
# strip's cells east past the column only moved the overflow into the bank channel (3,109 edges,
# run 27, a scratch global route of three iterations). Spreading the crowded part of the strip to
# twice its height about its middle, with its hold buffers taken out and repaired again afterwards,
# left no overflow in the strip (run 28, the same scratch route) at the same setup slack (-56 ps at
# placement).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plane_memory_master} continue
  set west [expr {[[$inst getBBox] xMin] - round($macro_halo_x * $dbu)}]
  if {$strip_east eq "" || $west < $strip_east} {
    set strip_east $west
  }
}
set crowd_bottom [expr {round(230 * $dbu)}]
set crowd_top [expr {round(310 * $dbu)}]
set crowd_middle [expr {($crowd_bottom + $crowd_top) / 2}]
set spread 2.0
proc in_crowd {inst} {
  global strip_east crowd_bottom crowd_top
  lassign [$inst getLocation] x y
  return [expr {$x < $strip_east && $y >= $crowd_bottom && $y <= $crowd_top}]
}

set names {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [in_crowd $inst]} {
    lappend names [$inst getName]
  }
}
# remove_buffers with no names would take every buffer, the clock tree's too
if {[llength $names]} {
  remove_buffers {*}$names
}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![in_crowd $inst]} continue
  # The clock's root buffer and the macro branches that start at the clock pin stay by the pin
  if {[regexp {^(clock_root|clock_delay_|macro_clock_)} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {round($crowd_middle + ($y - $crowd_middle) * $spread)}]
  incr moved
}
utl::info FLW 93 "input strip: [llength $names] hold buffers removed, $moved cells spread to twice the height"
detailed_placement -max_displacement {80 80}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
utl::info FLW 94 "[llength [get_cells -quiet hold*]] hold buffers after the strip's repair"
detailed_placement
check_placement -verbose
global_connect

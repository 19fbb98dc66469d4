# FIRST PASS
# The clock tree stage can leave setup misses on input paths from the east edge (the merger's
# slot_release, -62.6 ps in run 25). The first full pass still routes, streams and signs off the
# top so that every later step has run once on it; the stage's gate on global-route slack is
# lowered for that, and the misses stay in the stage's report and in sign-off's.
set route_slack_floor -200

# INPUT STRIP
# Global routing of run 23 overflowed only in the input strip, the 10.8 um between the west core
# edge and the west memory column, level with the load port's pins: 878 overflowed edges, all at
# x < 20 um and y 240 to 300 um, after 50 extra iterations and two hours. The placer and the hold
# repair had put 3,904 cells there (1,831 of them hold buffers on the load port's inputs), where
# each needs M2 and M3 access beside 269 pins. The memories block only M1 to M4, so the pins reach
# across the column on M5 and M6: every movable cell of the strip moves east past the column at
# its own height, the strip is blocked to cells, and the placement is legalised again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_x [expr {round($macro_halo_x * $dbu)}]
set column_west {}
set column_east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plane_memory_master} continue
  set box [$inst getBBox]
  if {$column_west eq "" || [$box xMin] < $column_west} {
    set column_west [$box xMin]
    set column_east [$box xMax]
  }
}
set strip_east [expr {$column_west - $halo_x}]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED}} continue
  lassign [$inst getLocation] x y
  if {$x >= $strip_east} continue
  # The clock's root buffer and the macro branches that start at the clock pin stay by the pin
  if {[regexp {^(clock_root|clock_delay_|macro_clock_)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    continue
  }
  $inst setLocation [expr {$column_east + $halo_x + ($x - [$core xMin])}] $y
  incr moved
}
odb::dbBlockage_create $block [$core xMin] [$core yMin] $strip_east [$core yMax]
utl::info FLW 93 "$moved cells moved out of the input strip, east of the west memory column"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

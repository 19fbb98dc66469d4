source flow/check/targets.tcl
source flow/check/final_targets_targets.tcl
set level $::env(LEVEL)
set defect $::env(FINAL_TARGETS_DEFECT)
read_db $::env(FINAL_TARGETS_GOOD)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set target [dict merge [dict get $targets $level] [dict get $final_targets $level]]

switch $defect {
  pins {
    # One west pin moved to the east edge
    set pattern [lindex [dict get $target pin_sides] 1 0]
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set x [expr {double([$die xMax]) / $units}]
        set y [expr {double([$die yMax]) / $units / 2}]
        place_pin -pin_name [$bterm getName] -layer M4 -location [list $x $y] -pin_size {0.2 0.024} -force_to_die_boundary
        break
      }
    }
  }
  vt {
    # Four cells in five swapped from RVT to SLVT
    set count 0
    foreach inst [$block getInsts] {
      if {![regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_SL swapped]} continue
      if {[incr count] % 5 == 0} continue
      set master [[ord::get_db] findMaster $swapped]
      if {$master ne "NULL"} {
        $inst swapMaster $master
      }
    }
  }
  channel {
    # The northmost tile moved 4 um further north
    set last ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne [dict get $target tile_master]} continue
      if {$last eq "" || [[$inst getBBox] yMin] > [[$last getBBox] yMin]} {
        set last $inst
      }
    }
    lassign [$last getLocation] x y
    $last setPlacementStatus PLACED
    $last setLocation $x [expr {$y + 4 * $units}]
  }
  outline {
    # An octagon with the same bounding box as the die
    set half [expr {[$die dy] / 2}]
    set start [odb::Point start [expr {[$die xMin] + $half}] [expr {[$die yMin] + $half}]]
    set end [odb::Point end [expr {[$die xMax] - $half}] [expr {[$die yMin] + $half}]]
    $block setDieArea [odb::Polygon octagon [odb::Oct outline $start $end [$die dy]]]
  }
  empty {
    # Every standard cell removed
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  default {
    error "unknown defect $defect"
  }
}

write_db $::env(FINAL_TARGETS_BAD)

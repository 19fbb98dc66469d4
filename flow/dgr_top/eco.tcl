# TIMING CLOSURE ON THE ROUTED TOP
# The route stage's repair works on the global route's estimate, and the extracted parasitics of the
# routed top move setup and hold on the clock's long wires (runs/07_top_route.rst, runs 30 and 33).
# The repair below takes what is left with the stages' margins. Setup repair only changes cells in
# place, to a faster flavour or a size of the same footprint, with no buffers, clones or pin swaps,
# so that it moves no instance and no wire; hold repair inserts buffers, whose nets and neighbours'
# nets the stage routes again.
#
# Slew and load are repaired first, on the extracted wires: the route stage repairs them on the global
# route's estimate, and run 36's routed top had 34 pins over 0.32 ns at SS (worst wire16872/A 0.65 ns).
#
# In run 35 the repair changed 1,965 instances and 3,428 nets, and the detailed routing of those nets grew
# to 38.5 GB beside a sign-off run and was stopped by the kernel (runs/08_eco.rst): the stage needs the
# machine to itself, about an hour at the top.
#
# CLOCK REPEATERS
# The H-tree's last buffers reach sinks up to 174 um away, and on run 49's routed top the net
# clknet_7_40_0 (a BUFx16f at mid-height driving the head gates of tiles 0 and 1 down to the die's
# bottom) gave 0.42 ns of slew at the clock pins of tile 0's gates, against 0.32 ns. The repair below
# does not touch clock nets. On each clock net with a sink over clock_repeater_slew at either corner,
# the sinks beyond half the net's reach from its driver move to a repeater of the tree's cell, placed
# halfway between the driver and their centre, which splits the wire's RC in two.
set clock_repeater_slew 280.0
set clock_repeater_master [kit_cell BUFx12f LVT]
proc eco_clock_repeaters {} {
  global block clock_repeater_slew clock_repeater_master
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      # The property is in the user's time unit, ps
      set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
      if {![string is double -strict $slew] || $slew < 0 || $slew > 5000} {
        utl::error FLW 132 "eco: slew of [$iterm getName] reads '$slew', not a time in ps"
      }
      set worst [expr {max($worst, $slew)}]
      lappend sinks $iterm
    }
    if {$driver eq "NULL" || $worst <= $clock_repeater_slew || [llength $sinks] < 2} continue
    lassign [[$driver getInst] getLocation] x0 y0
    set reach 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
    }
    set far {}
    set xs 0
    set ys 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $x0) + abs($y - $y0) > $reach / 2} {
        lappend far [sta::find_pin [$iterm getName]]
        incr xs $x
        incr ys $y
      }
    }
    set x [expr {($x0 + double($xs) / [llength $far]) / 2 / $dbu}]
    set y [expr {($y0 + double($ys) / [llength $far]) / 2 / $dbu}]
    set name clock_repeater_$count
    insert_buffer -buffer_cell $clock_repeater_master -load_pins $far -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    utl::info FLW 130 [format "eco: %s, worst sink slew %.0f ps, %d of %d sinks %.0f um away on a repeater at (%.1f, %.1f)" \
      [$net getName] $worst [llength $far] [llength $sinks] [expr {double($reach) / $dbu}] $x $y]
    incr count
    # A handful of the H-tree's longest nets are expected (run 49: one); more means the reading is wrong
    if {$count > 40} {
      utl::error FLW 133 "eco: over 40 clock nets above $clock_repeater_slew ps of sink slew"
    }
  }
  return $count
}

set eco_repair 1
if {$eco_repair} {
  utl::info FLW 131 "eco: [eco_clock_repeaters] clock repeaters"
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
  # What sizing in place leaves is buffered: on run 49's routed top, 45 endpoints from the spine's
  # select registers into the row data registers, about 200 um apart, missed by up to 32.3 ps
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  utl::info FLW 97 "eco: [llength [get_cells -quiet hold*]] hold buffers"
}

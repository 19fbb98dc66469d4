set db [ord::get_db]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set clock_pin_location [[lindex [[$block findBTerm clk] getBPins] 0] getLocation]

# MACRO CLOCK PINS
# The tree builder would put the memories and tiles on a macro tree of its own, ahead of or behind
# the registers by whatever it finds. Their clock pins come off the clock net here and get branches
# of their own once the register tree stands.
set memory_pins {}
set tile_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {$master eq $plane_memory_master || $master eq $kernel_memory_master} {
    lappend memory_pins $iterm
  } elseif {$master eq $tile_master} {
    lappend tile_pins $iterm
  }
}
if {[llength $memory_pins] != 18 || [llength $tile_pins] != 8} {
  utl::error FLW 80 "the clock reaches [llength $memory_pins] memories and [llength $tile_pins] tiles, not 18 and 8"
}
foreach iterm [concat $memory_pins $tile_pins] {
  $iterm disconnect
}

# REGISTER TREE
# Each synthesized clock gate is copied once for every group of nearby registers, and registers
# without a gate get a leaf buffer per group. Gates and leaf buffers then form one level right above
# the registers, and the tree is built on the clock port's net alone, balanced at that level.
set leaf_group_size 16
set gate_master [$db findMaster [kit_cell ICGx4 $vt_base]]
set leaf_master [$db findMaster [kit_cell BUFx6f $vt_base]]
set tree_buffers [list [kit_cell BUFx12f $vt_base] [kit_cell BUFx16f $vt_base]]
set root_buffer [kit_cell BUFx16f $vt_base]

# Groups of at most size sinks, split at the median of the longer side
proc sink_groups {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set groups [expr {([llength $sinks] + $size - 1) / $size}]
  set first [expr {(($groups + 1) / 2) * [llength $sinks] / $groups}]
  return [concat \
    [sink_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [sink_groups [lrange $sorted $first end] $size]]
}

# Register clock pins on a net, each with its instance's location
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

proc place_at_centre {inst group} {
  set x 0
  set y 0
  foreach sink $group {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $inst setPlacementStatus PLACED
}

# A new cell at the group's centre drives the group's sinks on a net of its own
proc drive_group {group master name inputs} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  place_at_centre $inst $group
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

repair_clock_inverters

set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set inputs {}
  foreach pin {CLK ENA SE} {
    dict set inputs $pin [[$gate findITerm $pin] getNet]
  }
  set groups [sink_groups [net_sinks [[$gate findITerm GCLK] getNet]] $leaf_group_size]
  $gate swapMaster $gate_master
  place_at_centre $gate [lindex $groups 0]
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    drive_group $group $gate_master "[$gate getName]_$copy" $inputs
  }
  incr gate_copies $copy
}

set leaf 0
foreach group [sink_groups [net_sinks $clock_net] $leaf_group_size] {
  drive_group $group $leaf_master clock_leaf_$leaf [dict create A $clock_net]
  incr leaf
}
utl::info FLW 81 "$gate_copies clock gate copies and $leaf leaf buffers for groups of $leaf_group_size registers"

estimate_parasitics -placement
repair_design
detailed_placement

clock_tree_synthesis -clk_nets clk -root_buf $root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40

# MACRO BRANCHES
# Each branch starts at a buffer beside the clock pin, on the port's net next to the register
# tree's root. The tree builder balances the branch below that buffer.
proc start_branch {name pins} {
  global db block clock_net clock_pin_location root_buffer
  set inst [odb::dbInst_create $block [$db findMaster $root_buffer] ${name}_root]
  [$inst findITerm A] connect $clock_net
  set net [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$clock_pin_location
  $inst setPlacementStatus PLACED
  foreach iterm $pins {
    $iterm connect $net
  }
  return $inst
}

set memory_root [start_branch memory_clock $memory_pins]
set tile_root [start_branch tile_clock $tile_pins]
detailed_placement
clock_tree_synthesis -clk_nets {memory_clock tile_clock} -buf_list $tree_buffers -no_insertion_delay

# BRANCH TIMING
# At the slow corner the memories' clock pins lead the registers' mean arrival by
# memory_clock_lead, and the tiles' clock pins lead it by the tile's own mean register arrival, so
# that the registers of both levels see the clock together. The register tree's root, or a
# branch's root, takes one buffer at a time until both branches are within branch_tolerance.
set tile_clock_latency {}
foreach line [split [read [open $tile_clock_report]] "\n"] {
  if {[regexp {^(\w+): mean register arrival ([\d.]+) ps} $line -> corner latency]} {
    dict set tile_clock_latency $corner $latency
  }
}
if {![dict exists $tile_clock_latency slow] || ![dict exists $tile_clock_latency fast]} {
  utl::error FLW 82 "$tile_clock_report gives no tile clock latency at both corners"
}

set_propagated_clock [all_clocks]
set delay_master [kit_cell BUFx4f $vt_base]

proc pin_arrival {iterm corner} {
  set pin [sta::find_pin [$iterm getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc mean_pin_arrival {pins corner} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [pin_arrival $iterm $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Mean arrivals of the registers, memories and tiles, and each branch's offset from its target in
# ps, positive when late
proc branch_timing {corner} {
  global memory_pins tile_pins memory_clock_lead tile_clock_latency
  set registers [mean_clock_arrival clk $corner]
  set memory [mean_pin_arrival $memory_pins $corner]
  set tile [mean_pin_arrival $tile_pins $corner]
  set memory_offset [expr {$memory - ($registers - $memory_clock_lead)}]
  set tile_offset [expr {$tile - ($registers - [dict get $tile_clock_latency $corner])}]
  return [list $registers $memory $tile $memory_offset $tile_offset]
}

# A buffer beside the clock pin, ahead of the given input pins of one net; returns its input
set delay_count 0
proc delay_ahead_of {iterms} {
  global block delay_master delay_count clock_pin_location dbu
  set name clock_delay_$delay_count
  incr delay_count
  set net [sta::find_net [[[lindex $iterms 0] getNet] getName]]
  insert_buffer -buffer_cell $delay_master -net $net \
    -load_pins [lmap iterm $iterms {sta::find_pin [$iterm getName]}] \
    -location [lmap value $clock_pin_location {expr {double($value) / $dbu}}] \
    -buffer_name $name -net_name $name
  return [list [[$block findInst $name] findITerm A]]
}

set dbu [$block getDbUnitsPerMicron]
set register_inputs {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $memory_root && $inst ne $tile_root} {
    lappend register_inputs $iterm
  }
}
set memory_inputs [list [$memory_root findITerm A]]
set tile_inputs [list [$tile_root findITerm A]]

for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  lassign [branch_timing slow] registers memory tile memory_offset tile_offset
  if {max($memory_offset, $tile_offset) > $branch_tolerance} {
    set register_inputs [delay_ahead_of $register_inputs]
  } elseif {$memory_offset < -$branch_tolerance} {
    set memory_inputs [delay_ahead_of $memory_inputs]
  } elseif {$tile_offset < -$branch_tolerance} {
    set tile_inputs [delay_ahead_of $tile_inputs]
  } else {
    break
  }
}

# The fast corner is reported only: the tile's latency there is its own, and the memories' lead
# shrinks with the tree's delay
foreach corner {slow fast} {
  lassign [branch_timing $corner] registers memory tile memory_offset tile_offset
  utl::info FLW 83 [format "%s: registers at %.1f ps, memories at %.1f ps (%.1f ps ahead), tiles at %.1f ps (%+.1f ps from the target)" \
    $corner $registers $memory [expr {$registers - $memory}] $tile $tile_offset]
}
utl::info FLW 84 "$delay_count delay buffers on the clock roots"
lassign [branch_timing slow] registers memory tile memory_offset tile_offset
if {abs($memory_offset) > $branch_tolerance || abs($tile_offset) > $branch_tolerance} {
  utl::error FLW 85 "the memory and tile branches did not settle within $branch_tolerance ps of their targets"
}

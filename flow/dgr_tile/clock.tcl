# CLOCK TREE
# Synthesis gives each enable one clock gate, whose registers can span the whole tile, and the tree
# builder then hangs a tree of three or four levels below every gate. Here each gate is copied once
# for every group of nearby registers, and the registers without a gate get a leaf buffer per group,
# so that gates and leaf buffers form one level that drives the registers directly. The tree is then
# built on the clock port's net alone, balanced at the inputs of that level.
set leaf_group_size 16
set gate_master [kit_cell ICGx4 $vt_base]
set leaf_master [kit_cell BUFx6f $vt_base]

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

# Register clock pins of a net, each with its instance's location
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

# Moves a group of sinks to a new net driven by a new cell at the group's centre. The net's name
# differs from the cell's, since SPEF cannot tell a net's node from a cell's pin of the same name.
proc drive_group {group master name net_name input_pins} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $input_pins {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm [lindex [output_pins $master] 0]] connect $net
  place_at_centre $inst $group
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc output_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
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

# Inverters on the clock are cloned next to their registers first
repair_clock_inverters

# CLOCK GATE COPIES
# The first group stays on the synthesized gate, each further group gets a copy with the same
# enable, test enable and clock
set db [ord::get_db]
set block [ord::get_db_block]
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set inputs {}
  foreach pin {CLK ENA SE} {
    dict set inputs $pin [[$gate findITerm $pin] getNet]
  }
  set groups [sink_groups [net_sinks $gated] $leaf_group_size]
  $gate swapMaster [$db findMaster $gate_master]
  place_at_centre $gate [lindex $groups 0]
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    drive_group $group [$db findMaster $gate_master] "[$gate getName]_$copy" "[$gated getName]_$copy" $inputs
  }
  incr gate_copies $copy
}

# LEAF BUFFERS
# Nearly all registers without a gate take operands at the west pins. Their leaf buffer is a little
# faster than the gates, which puts them slightly ahead of the mean and keeps their hold from the
# top's registers without delay cells.
set clock [[$block findBTerm clk] getNet]
set leaf 0
foreach group [sink_groups [net_sinks $clock] $leaf_group_size] {
  drive_group $group [$db findMaster $leaf_master] clock_leaf_buffer_$leaf clock_leaf_$leaf [dict create A $clock]
  incr leaf
}
utl::info FLW 42 "$gate_copies clock gate copies and $leaf leaf buffers for groups of $leaf_group_size registers"

# The enables now fan out to the copies
estimate_parasitics -placement
repair_design
detailed_placement

# TREE
# Clock wires are estimated on M5 (see set_parasitic_estimates), where the trunk runs
clock_tree_synthesis -clk_nets clk \
  -root_buf [kit_cell BUFx16f $vt_base] \
  -buf_list [list [kit_cell BUFx12f $vt_base] [kit_cell BUFx16f $vt_base]] \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40

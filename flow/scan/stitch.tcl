# Chains are cut from the placed scan flops: bands of equal count from south to north, one per chain
# in the order of scan_chains. Inside a band the flops of one clock net follow each other, so that
# a shift step seldom crosses from one clock gate's branch to another and needs no hold buffer.
# The groups go west to east by their mean position, and each is walked in strips, up one strip
# and down the next. A synchronizer's first stage is moved right ahead of its second stage, so no
# chain ends on it.
set scan_strip_width 10.0

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# The flop whose D is fed from this flop's QN through buffers and inverters alone
proc scan_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      if {[regexp {^(BUF|INV)x} $master]} {
        set next [[$load getFirstOutput] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

proc scan_order {} {
  global scan_chains scan_sync_first
  set flops [lsort -integer -index 1 [lmap inst [scan_flops] {list $inst [lindex [scan_centre $inst] 1]}]]
  set count [llength $scan_chains]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lmap entry [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]] {lindex $entry 0}]
    set groups {}
    foreach inst $band {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ranked {}
    dict for {clock members} $groups {
      set sum 0
      foreach inst $members {
        incr sum [lindex [scan_centre $inst] 0]
      }
      lappend ranked [list [expr {$sum / [llength $members]}] $clock]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $ranked] {
      set walk [lmap keyed [lsort -integer -index 0 [scan_keys [dict get $groups [lindex $entry 1]]]] {lindex $keyed 1}]

      # Each group is walked from whichever end lies nearer to the previous group's last flop
      if {[llength $order]} {
        set last [scan_centre [lindex $order end]]
        if {[scan_distance $last [scan_centre [lindex $walk end]]] < [scan_distance $last [scan_centre [lindex $walk 0]]]} {
          set walk [lreverse $walk]
        }
      }
      lappend order {*}$walk
    }
    lappend chains $order
  }

  # Synchronizer first stages
  foreach pattern $scan_sync_first {
    foreach inst [scan_flops] {
      if {![string match $pattern [$inst getName]]} continue
      set second [scan_successor $inst]
      if {$second eq "NULL"} {
        utl::error FLW 40 "no second stage found for the synchronizer flop [$inst getName]"
      }
      set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $inst}]
      set chains [lmap chain $chains {
        set at [lsearch -exact $chain $second]
        expr {$at < 0 ? $chain : [linsert $chain $at $inst]}
      }]
    }
  }
  return $chains
}

# Sort keys: strip from the west, then up in even strips and down in odd ones
proc scan_keys {flops} {
  global scan_strip_width
  set block [ord::get_db_block]
  set west [[$block getCoreArea] xMin]
  set strip [expr {round($scan_strip_width * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    set column [expr {($x - $west) / $strip}]
    set height [expr {$column % 2 ? 999999999 - $y : $y}]
    lappend keyed [list [expr {wide($column) * 1000000000 + $height}] $inst]
  }
  return $keyed
}

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch {} {
  global scan_chains
  set block [ord::get_db_block]
  set chains [scan_order]
  set index 0
  foreach ports $scan_chains chain $chains {
    lassign $ports input output
    set head [[$block findBTerm $input] getNet]
    set previous $head
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [scan_net [$inst findITerm QN] scan_chain_${index}_[$inst getName]]
    }

    # The RTL ties the scan output low, and its tie cell goes once the last flop drives the port
    set port [$block findBTerm $output]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && [$old getBTermCount] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {!$loads} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    utl::info FLW 41 "chain $index: $input, [llength $chain] flops, $output"
    incr index
  }
}

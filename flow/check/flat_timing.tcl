source flow/lib/kit.tcl

set level $::env(LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set run ${mode}_$corner
set start [clock milliseconds]
file mkdir $out

# SUMMARY
# Every figure goes to OUT/MODE_CORNER.txt as 'key value' lines. The driver trusts the run only when
# the last line is 'complete 1', so a crash or a stop leaves a failed run behind.
set summary [open $out/$run.txt w]
set failures {}

proc record {key value} {
  global summary
  puts $summary "$key $value"
  flush $summary
}

proc failure {reason} {
  global failures
  lappend failures $reason
  record failure $reason
  puts "FLAT RUN FAILURE $reason"
}

proc stop {reason} {
  global summary
  failure $reason
  record stopped 1
  close $summary
  exit 1
}

proc progress {step} {
  global start
  puts [format "FLAT RUN %s after %.1f s" $step [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$code} {
    stop "[lindex $script 0] failed: $message"
  }
  return $text
}

record level $level
record corner $corner
record mode $mode

# INPUTS
# The level's own netlist and SPEF, and for each hardened block its final netlist and SPEF
set netlist $::env(FLAT_NETLIST)
set spef $::env(FLAT_SPEF)
set block_netlist $::env(FLAT_BLOCK_NETLIST)
set block_spef $::env(FLAT_BLOCK_SPEF)
set sdc constraints/${level}_$mode.sdc
set overlay $::env(FLAT_OVERLAY)
set inputs [list $netlist $sdc]
if {$spef ne ""} {
  lappend inputs $spef
}
if {$block_netlist ne ""} {
  lappend inputs $block_netlist $block_spef
}
if {$overlay ne ""} {
  lappend inputs $overlay
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

source flow/$level/setup.tcl
set design $design_top
set blocks $block_views
set memories $macro_names

# Every Vt flavour that repair may use at any level
set flavours $vt_repair
foreach block $blocks {
  set reader [interp create]
  $reader eval [list source flow/$block/setup.tcl]
  foreach vt [$reader eval {set vt_repair}] {
    if {$vt ni $flavours} {
      lappend flavours $vt
    }
  }
  interp delete $reader
}
record flavours [join $flavours ,]

# LIBERTY
# One corner a session, since with several loaded the views mix corners. The kit's cells come ahead
# of the memories so that times stay in ps. The sequential files are read from the driver's copies,
# in which the clock gates' falling arc has no condition: OpenSTA passes no rising edge through a gate
# whose test enable is held at 1, which would leave every gated register of shift mode untimed.
suppress_msg 1212 1111
set liberty_copies $::env(FLAT_LIBERTY)
define_corners $corner
foreach vt $flavours {
  foreach file [kit_liberty $corner $vt] {
    set copy $liberty_copies/[file tail $file]
    if {[file exists $copy]} {
      set file $copy
    }
    if {![file readable $file]} {
      stop "missing input $file"
    }
    read_liberty -corner $corner $file
  }
}
foreach name $memories {
  set file [kit_macro_liberty $name]
  if {![file readable $file]} {
    stop "missing input $file"
  }
  read_liberty -corner $corner $file
}
progress "liberty read"

# NETLISTS
# A hardened block is linked from its own final netlist, never from its abstract
if {$block_netlist ne ""} {
  read_verilog $block_netlist
}
read_verilog $netlist
sta::redirect_string_begin
set linked [catch {link_design $design} message]
set linking [sta::redirect_string_end]
if {$linked || ![llength [get_cells -quiet *]]} {
  puts $linking
  stop "unlinked design $design: $message"
}

# A port that one netlist names and the other lacks is left open with only a warning
set open_ports [regexp -all -inline -line {^Warning.*port .* not found.*$} $linking]
if {[llength $open_ports]} {
  puts $linking
  stop "[llength $open_ports] unlinked instance ports, first: [lindex $open_ports 0]"
}

set unlinked {}
set cells 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set instance [$leaves next]
  incr cells
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
  }
}
$leaves finish
record cells $cells
record unlinked [llength $unlinked]
if {[llength $unlinked]} {
  puts $linking
  stop "[llength $unlinked] unlinked instances, first: [join [lrange $unlinked 0 4] {, }]"
}

set block_instances {}
foreach block $blocks {
  foreach instance [get_cells -hierarchical -quiet -filter "ref_name == $block"] {
    lappend block_instances [get_full_name $instance]
  }
}
record block_instances [llength $block_instances]
if {[llength $blocks] && ![llength $block_instances]} {
  stop "no instance of [join $blocks {, }] in $netlist"
}
progress "linked"

# PARASITICS
# The level's SPEF for its own nets, then the block's SPEF once for each of its instances. OpenSTA adds
# a block's port nets to the parent net's network, and reading the parent's SPEF later would replace it.
if {$spef ne ""} {
  captured {read_spef $spef}
} else {
  failure "no SPEF read for $design"
}
foreach instance $block_instances {
  captured {read_spef -path $instance $block_spef}
}
progress "parasitics read"

# An output that no net joins (the tree's dummy loads) has no parasitics to annotate
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set unannotated {}
set unloaded 0
set partial 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
    set section partial
    continue
  }
  if {[regexp {Found (\d+) unannotated drivers} $line]} {
    set section missing
    continue
  }
  set name [string trim $line]
  if {$section ne "missing" || $name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [$pin net] eq "NULL"} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
set annotation_file $out/$run.unannotated.txt
set file [open $annotation_file w]
puts $file $annotation
close $file
record unannotated [llength $unannotated]
record unannotated_unloaded $unloaded
record unannotated_partial $partial
foreach instance $block_instances {
  set inside 0
  foreach name $unannotated {
    if {[string first $instance/ $name] == 0} {
      incr inside
    }
  }
  record "unannotated_in $instance" $inside
}
set limit $::env(FLAT_UNANNOTATED_LIMIT)
if {[llength $unannotated] + $partial > $limit} {
  failure "[llength $unannotated] unannotated and $partial partially annotated drivers (limit $limit), first: [join [lrange $unannotated 0 4] {, }]"
}

# CONSTRAINTS
# As at sign-off: the mode's SDC on the built tree, scan_en held by the mode and drivers at the inputs
set ::clock_tree_built 1
set constraints [captured {read_sdc $sdc}]
if {$overlay ne ""} {
  append constraints [captured {source $overlay}]
  record overlay $overlay
}
set unmatched {}
foreach line [split $constraints "\n"] {
  if {[regexp {Warning} $line] && [regexp -nocase {not found|no valid objects|no match} $line]} {
    lappend unmatched [string trim $line]
  }
}
if {[llength $unmatched]} {
  failure "[llength $unmatched] constraints name nothing, first: [lindex $unmatched 0]"
}

# The port budgets' mean arrival has set the clocks propagated already, and setting them again would
# time the whole design once more
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}
foreach {key label} [array get ::clock_arrival::chosen] {
  record reference_pin [lindex [split $key ,] 1]
}
progress "constraints read"

# CHECKS
set check_file $out/$run.check_setup.txt
set found [string trim [captured {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}]]
set file [open $check_file w]
puts $file $found
close $file
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $found -> unconstrained
record unconstrained $unconstrained
if {$unconstrained > 0} {
  failure "$unconstrained unconstrained endpoints, see $check_file"
}
if {$found ne "" && $unconstrained == 0} {
  failure "check_setup is not clean, see $check_file"
}

# SLACK
proc slack_ps {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.2f [sta::time_sta_ui $value]]
}

set setup_slack [slack_ps [sta::worst_slack_cmd max]]
set setup_tns [slack_ps [sta::total_negative_slack_cmd max]]
set setup_violations [sta::endpoint_violation_count max]
set hold_slack [slack_ps [sta::worst_slack_cmd min]]
set hold_tns [slack_ps [sta::total_negative_slack_cmd min]]
set hold_violations [sta::endpoint_violation_count min]
record setup_slack $setup_slack
record setup_tns $setup_tns
record setup_violations $setup_violations
record hold_slack $hold_slack
record hold_tns $hold_tns
record hold_violations $hold_violations
if {$setup_slack eq "none" || $hold_slack eq "none"} {
  failure "no timed path (setup $setup_slack, hold $hold_slack)"
} else {
  if {$setup_slack < 0} {
    failure "setup slack $setup_slack ps, $setup_violations endpoints violated"
  }
  if {$hold_slack < 0} {
    failure "hold slack $hold_slack ps, $hold_violations endpoints violated"
  }
}
progress "timed"

# PATHS
set report $out/$run.rpt
set file [open $report w]
puts $file "$design $mode $corner"
puts $file "setup slack $setup_slack ps, TNS $setup_tns ps, $setup_violations violating endpoints"
puts $file "hold slack $hold_slack ps, TNS $hold_tns ps, $hold_violations violating endpoints"
puts $file ""
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 >> $report

# CLOCK ARRIVALS
# Each register's arrival is the midpoint of its early and late latency of the active edge, as in the
# mean that the port budgets count from. Memories, the level's own registers and those inside block
# instances are kept apart. A level without blocks is the tile.
set clock [get_name [lindex [all_clocks] 0]]
set own [expr {[llength $blocks] ? "top_registers" : "tile_registers"}]
set arrivals {}
set latencies [::clock_arrival::latencies]
if {[dict exists $latencies $clock]} {
  dict for {pin corners} [dict get $latencies $clock] {
    set name [get_full_name $pin]
    set group $own
    if {[get_name [[$pin instance] cell]] in $memories} {
      set group top_memories
    }
    foreach instance $block_instances {
      if {[string first $instance/ $name] == 0} {
        set group tile_registers
      }
    }
    dict lappend arrivals $group [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
}
if {![dict size $arrivals]} {
  failure "no register clock pin has an arrival of $clock"
}
set clock_file [open $out/$run.clock.txt w]
foreach group [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $group]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%s %s %s %.2f %.2f %.2f %d" $corner $mode $group [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [llength $values]]
  puts $clock_file $line
  record "arrival $group" [lrange $line 3 end]
}
close $clock_file
progress "arrivals measured"

record failures [llength $failures]
record complete 1
close $summary
exit [expr {[llength $failures] ? 1 : 0}]

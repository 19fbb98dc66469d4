source flow/lib/flow.tcl
source flow/handoff/corner.tcl
set mode $::env(HANDOFF_MODE)
flow_begin handoff_$mode

# The port budgets count from the register whose clock arrives nearest the mean, and with all three
# corners loaded that is one register for every corner. The SDC is read on the extracted layout,
# with drivers, as at sign-off, and written out resolved, so that it no longer sources the
# sign-off helper.
set source $::env(HANDOFF_DB)
set views $::env(HANDOFF_DIR)
read_corner_views {slow typical fast}
read_db $source.odb
read_spef $source.spef
set ::clock_tree_built 1
read_constraints constraints/${level}_$mode.sdc

# Each memory's Liberty is read once for every corner, so write_sdc repeats its derates. The
# repeats are dropped.
set file $views/${level}_$mode.sdc
write_sdc -no_timestamp $file
set stream [open $file]
set lines [split [read $stream] "\n"]
close $stream
set seen {}
set kept {}
foreach line $lines {
  if {[string match "set_timing_derate *" $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend kept $line
}
set stream [open $file w]
puts -nonewline $stream [join $kept "\n"]
close $stream
foreach {key pin} [array get ::clock_arrival::chosen] {
  utl::info FLW 121 "$mode: budgets count from [lindex [split $key ,] 1]"
}

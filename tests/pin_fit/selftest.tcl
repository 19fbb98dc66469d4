# Self-test of flow/stages/pin_fit.tcl on a routed database (PIN_FIT_DB), which the swap stage uses to
# make a routed BUFx2 the kit's HB2xp67 in place. It must accept every routed buffer for its own master,
# and it must refuse: a master of another outline, any landing held to a spacing that no cell keeps, and
# some buffers for the hold buffer (whose output pin lacks part of the buffer's first-metal bars).
# Prints PIN FIT SELFTEST PASS or FAIL with the failed items, and exits 1 on FAIL.
source flow/stages/pin_fit.tcl
read_db $::env(PIN_FIT_DB)
set failures {}
set buffers 0
set own 0
set hold 0
set spaced 0
set outline 0
set sample ""
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx2_ASAP7_75t_(R|L|SL)$} $master -> tag]} continue
  incr buffers
  if {[pin_fit $inst $master 0.018]} { incr own } elseif {[llength $failures] < 5} {
    lappend failures "[$inst getName] refused for its own master $master"
  }
  if {[pin_fit $inst HB2xp67_ASAP7_75t_$tag 0.018]} { incr hold }
  if {[pin_fit $inst $master 1.0]} { incr spaced }
  if {[pin_fit $inst BUFx3_ASAP7_75t_$tag 0.018]} { incr outline }
  if {$buffers >= 2000} break
}
puts [format "pin fit: %d routed BUFx2, %d fit their own master, %d fit HB2xp67, %d fit with 1 um spacing, %d fit BUFx3" \
  $buffers $own $hold $spaced $outline]
if {!$buffers} { lappend failures "no routed BUFx2 in $::env(PIN_FIT_DB)" }
if {$own != $buffers} { lappend failures "[expr {$buffers - $own}] buffers refused for their own master" }
if {!$hold || $hold == $buffers} { lappend failures "the hold buffer fit every buffer or none ($hold of $buffers)" }
if {$spaced} { lappend failures "$spaced buffers fit with a 1 um spacing" }
if {$outline} { lappend failures "$outline buffers fit a master of another outline" }
if {[llength $failures]} {
  puts "PIN FIT SELFTEST FAIL"
  foreach line $failures { puts "  $line" }
  exit 1
}
puts "PIN FIT SELFTEST PASS"

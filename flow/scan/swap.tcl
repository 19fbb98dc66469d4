# Every DFFHQN flop becomes the SDFH scan flop of the same drive and Vt, under the same name. SE goes
# to scan_en and SI stays open until the chains are stitched after global placement. OpenROAD's
# scan_replace does not handle the kit's cells, so the swap is done here on the database.
proc scan_swap {} {
  global scan_enable
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive tag]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
    if {$master eq "NULL"} {
      utl::error FLW 20 "no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  utl::info FLW 21 "$swapped flops swapped for scan flops"
  return $swapped
}

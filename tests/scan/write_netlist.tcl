read_db $::env(SCAN_DATABASE)

# Tap, filler and decap cells have no signal pin and no model, so they leave this session's copy
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::report "scan_sim: $removed cells without signal pins left out"

write_verilog $::env(SCAN_NETLIST)

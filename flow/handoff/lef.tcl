source flow/lib/flow.tcl
flow_begin handoff_lef

# Every signal pin and the supply pins, with the occupied layers blocked whole
set source $::env(HANDOFF_DB)
set views $::env(HANDOFF_DIR)
read_db $source.odb
write_abstract_lef -bloat_occupied_layers $views/$level.lef

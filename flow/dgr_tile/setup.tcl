# DESIGN
set design_top dgr_tile
set synth_blackboxes {}
set macro_names {}
set block_views {}

# VT FLAVOURS
# Synthesis maps to RVT alone. The repair steps may swap a cell to LVT or SLVT where its path needs it,
# and the sign-off floor of 35% RVT and ceiling of 25% SLVT are checked after each repair.
set vt_base RVT
set vt_repair {RVT LVT SLVT}

# ROUTING
# M1 is used for pin access only, signals route on M2 to M6, and the supply pins stand on M6
set signal_layers {M1 M6}
set route_layers {M2 M6}
set clock_route_layers {M4 M6}
set supply_pin_layer M6

# SCAN
set scan_enable scan_en
set scan_chains {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
}
set scan_sync_first {}

# FLOORPLAN AND PLACEMENT
set core_utilization 0.58
set place_density 0.68

# TIMING REPAIR
set setup_margin 10
# Hold inside a tile reads a few picoseconds worse in flat timing across the levels than alone,
# and sign-off's extraction about 5 ps worse than the flow's, so hold keeps 12 ps
set hold_margin 12

# ROUTING
# Global-routing capacity held back on each layer, most on M2 where the cell pins are reached
set route_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25}

# Detailed routing starts only from a global route without overflow and with setup and hold
# within this many picoseconds of their targets
set route_slack_floor -20

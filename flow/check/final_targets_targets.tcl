# FINAL DATABASES
# The starting utilization and the pin sides stay in targets.tcl
set final_targets {}

# Tile outline
# Requirement: the tile has a rectangular outline
dict set final_targets dgr_tile outline rectangle

# Channels between tiles
# Requirement: plain channels between tiles at the top no wider than 12 um
dict set final_targets dgr_top tile_master dgr_tile
dict set final_targets dgr_top tile_count 8
dict set final_targets dgr_top channel_limit 12.0

# Vt mix by cell count
# Requirement: after closure at least 35% of cells RVT and at most 25% SLVT, in each tile and at the top
foreach name {dgr_tile dgr_top} {
  dict set final_targets $name vt_floor {RVT 0.35}
  dict set final_targets $name vt_ceiling {SLVT 0.25}
}

# Clock slew
# Requirement: where an SDC sets set_max_transition -clock_path, the slew at every pin of the clock
# tree stays within it at each corner and mode
set slew_corners {slow fast typical}

# Tile latency
# Requirement: at most 16 cycles from the tile's last support row entering to its result leaving
set tile_latency_limit 16

# Clock arrival across the levels
# Requirement: tile and top registers see the clock together. No document gives a number for it, and
# the locked limits have no skew key, so the bar is sign-off's own for registers at ports on ASAP7:
# within 5% of the mode's period or 30 ps of the mean, whichever is larger.
set level_clock {
  limits signoff/dgr_top.limits.toml
  clock clk
  period_share 0.05
  least_ps 30.0
}

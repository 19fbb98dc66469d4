# DESIGN
set design_top dgr_top
set synth_blackboxes {dgr_tile}
set macro_names {fakeram7_64x256 fakeram_256x128}
set block_views {dgr_tile}

set plane_memory_master fakeram7_64x256
set kernel_memory_master fakeram_256x128
set tile_master dgr_tile

# VT FLAVOURS
set vt_base RVT
set vt_repair {RVT LVT SLVT}

# ROUTING
# Signals route on M2 to M7. M8 and M9 carry the supply mesh, whose pins stand on M9.
set signal_layers {M1 M7}
set route_layers {M2 M7}
set clock_route_layers {M4 M7}
set supply_pin_layer M9
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# MACRO KEEP-OUTS
set macro_halo_x 2.16
set macro_halo_y 1.08

# SUPPLY VIAS
# pdngen packs V6 and V7 at 34 nm spacing and V8 tighter than the layout rules allow (45 nm and
# 57 nm), so the cut pitch is given
set via6_cut_pitch 0.078
set via7_cut_pitch 0.078
set via8_cut_pitch 0.114

# SCAN
# Tile chains stay inside the tiles on scan_in[15:0] and scan_out[15:0]
set scan_enable scan_en
set scan_chains {
  {scan_in[16] scan_out[16]}
  {scan_in[17] scan_out[17]}
  {scan_in[18] scan_out[18]}
  {scan_in[19] scan_out[19]}
  {scan_in[20] scan_out[20]}
  {scan_in[21] scan_out[21]}
  {scan_in[22] scan_out[22]}
  {scan_in[23] scan_out[23]}
}
set scan_sync_first {u_reset_sync.stage1_n}

# PLACEMENT
# The core is mostly wiring room for the spine, so the placer may pack cells locally near their
# macros and pins
set place_density 0.60

# The timing-driven passes repair every net of the spine after each pass, and the first of them had
# not finished in 20 minutes. Repair runs once after placement instead.
set place_timing_driven 0

# The routability passes judge the channels between the macros over capacity whatever the cells
# do, and inflated the cells from 11,400 to 70,600 um2 in 28 passes without a change in the
# overflowed share, so congestion is judged by the global router's own map instead
set place_routability_driven 0

# TIMING REPAIR
set setup_margin 10
set hold_margin 6

# ROUTING
set route_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_slack_floor -20

# CLOCK BRANCHES
# The memories' typical-only view asks 50 ps of hold on every input, so their clock pins run ahead
# of the registers. The tiles' clock pins run ahead by the tile's own insertion delay, which its
# abstract reports for each corner from the routed tile.
set memory_clock_lead 60
set branch_corner fast
set branch_tolerance 8
# The tiles' branches are tuned on the placement's wire estimate. Extracted from the routed top
# (run 33, routed against its own tree stage), the register tree came 32 ps sooner at FF while the
# tiles' long branches kept their delay: each tile's clock pin lay 18.7 ps later against the
# registers than estimated (mean of the eight, 13 ps spread), which gave the hold misses into the
# tiles and the tile registers' +46.3 ps against the top's at SS. So the tile pins aim that much sooner.
set tile_route_allowance 18
set tile_clock_report build/dgr_tile/reports/abstract_clock_%s.txt

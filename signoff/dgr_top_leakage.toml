include = "signoff/dgr_top.limits.toml"
design = "design.json"

# The closed top (8_4_swap, the Vt swaps after the closing ECO and its slew repair) is signed off by dgr_top.toml. Its leakage figures at TT and SS come from the
# power check run on each database alone: make LEVEL=dgr_top leakage-power, which sets stage and
# power_corner.
[vars]
stage = "9_leakage"
power_corner = "TT"

[files]
synth = "build/dgr_top/1_synth.v"
odb = "build/dgr_top/$stage.odb"
gds = "build/dgr_top/$stage.gds"

[power]
corner = "$power_corner"

[[mode]]
name = "func"
sdc = ["constraints/dgr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dgr_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

# The top's own cells change; each tile instance is the signed-off tile's layout and views
[[macro]]
name = "dgr_tile"
lef = "build/dgr_tile/dgr_tile.lef"
gds = "build/dgr_tile/6_final.gds"
lib = { slow = "build/dgr_tile/dgr_tile_slow.lib", typical = "build/dgr_tile/dgr_tile_typical.lib", fast = "build/dgr_tile/dgr_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's own chains after synthesis; the RTL ties scan_out[23:16] low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the reset pin is asynchronous and goes through the two-stage synchronizer u_reset_sync"

[[allow]]
what = "unread_input"
names = ["vis_data[88]", "vis_data[89]", "vis_data[90]", "vis_data[91]"]
reason = "vis_data[91:88] are ignored in every message type of the visibility stream (interface, visibility and table messages)"

# At the top the ECO only swaps flavours in place (flow/dgr_top/leakage.tcl), so every wire and via
# stays as closed. The fill is placed afresh, which the placement and layer items do not judge.
[frozen]
start = "build/dgr_top/8_4_swap.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "a leakage ECO changes only the flavour of cells outside the clock tree in place; registers, connections, the tree, every cell's place, the wires, the pins and the outline stay as closed"

# ECO TARGETS
# Leakage at or below the closed top's, as the sign-off run of dgr_top.toml measures it at TT (2.411 mW
# on run 68, the last closed top signed off), and no instance added or moved. The Vt mix (at least 35%
# RVT, at most 25% SLVT) has no sign-off figure: make LEVEL=dgr_top vt-mix measures it on this database,
# and vt-mix-selftest shows that check failing on bad databases.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "leakage_power_mw"
max = 2.411

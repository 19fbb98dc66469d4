include = "signoff/dgr_tile.limits.toml"
design = "designs/dgr_tile.json"

# The closed tile (6_final) is signed off by dgr_tile.toml. Its leakage figures at TT and SS come from
# the power check run on each database alone: make LEVEL=dgr_tile leakage-power, which sets stage and
# power_corner.
[vars]
stage = "9_leakage"
power_corner = "TT"

[files]
synth = "build/dgr_tile/1_synth.v"
odb = "build/dgr_tile/$stage.odb"
gds = "build/dgr_tile/$stage.gds"

[power]
corner = "$power_corner"

[[mode]]
name = "func"
sdc = ["constraints/dgr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dgr_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis; the RTL ties scan_out low"

# The ECO swaps flavours and resizes cells in place, routes again only the nets of resized cells, and
# places the fill afresh
[frozen]
start = "build/dgr_tile/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "a leakage ECO changes only the size and flavour of cells outside the clock tree; registers, connections, the tree, every cell's place, the pins and the outline stay as closed"

# Port budgets of the tile, shared with the top: the top launches operands from registers and captures
# results in registers, so each side of a tile pin gets its part of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.606]
output_ns = [-0.01, 0.606]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ECO TARGETS
# Leakage at or below the closed tile's (0.002848 mW at TT, in its sign-off run and in make
# LEVEL=dgr_tile leakage-power), and no instance added or moved. The Vt mix (at least 35% RVT, at most 25% SLVT) has no sign-off figure: make LEVEL=dgr_tile
# vt-mix measures it on this database, and vt-mix-selftest shows that check failing on bad databases.
[[goal]]
figure = "leakage_power_mw"
max = 0.002848

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

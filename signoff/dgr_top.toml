include = "signoff/dgr_top.limits.toml"
design = "design.json"

[files]
synth = "build/dgr_top/1_synth.v"
odb = "build/dgr_top/8_4_swap.odb"
gds = "build/dgr_top/8_4_swap.gds"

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

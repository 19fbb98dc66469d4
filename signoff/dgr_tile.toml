include = "signoff/dgr_tile.limits.toml"
design = "designs/dgr_tile.json"

[files]
synth = "build/dgr_tile/1_synth.v"
odb = "build/dgr_tile/6_final.odb"
gds = "build/dgr_tile/6_final.gds"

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

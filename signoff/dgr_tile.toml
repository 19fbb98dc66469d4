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

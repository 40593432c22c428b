# cgra_tile, stepping A0: sign-off configuration that follows the implementation
include = "signoff/cgra_tile.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cgra_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_tile.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement; the RTL declares the ports and ties scan_out low"

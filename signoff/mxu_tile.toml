# Tile partition mxu_tile: sign-off configuration
include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

[files]
synth = "build/orfs/mxu_tile/results/asap7/mxu_tile/base/1_2_yosys.v"
odb = "build/orfs/mxu_tile/results/asap7/mxu_tile/base/6_final.odb"
gds = "build/orfs/mxu_tile/results/asap7/mxu_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones and are stitched into four chains after floorplan and placement"

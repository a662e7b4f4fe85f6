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

# Port budgets: every tile input is registered at the port and every output
# leaves a register, so the top's wire and register get 700 ps of the cycle
# in functional mode (6.3 ns in shift), counted from the mean clock arrival.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 6.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

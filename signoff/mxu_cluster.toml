# Cluster top level mxu_cluster: sign-off configuration
include = ["signoff/mxu_cluster.limits.toml", "signoff/mxu_cluster.sources.toml"]
design = "designs/mxu_cluster.json"

# Eight tiles of about 45,000 cells each under the top
patience = 4

[files]
synth = "build/orfs/mxu_cluster/results/asap7/mxu_cluster/base/1_2_yosys.v"
odb = "build/orfs/mxu_cluster/results/asap7/mxu_cluster/base/6_final.odb"
gds = "build/orfs/mxu_cluster/results/asap7/mxu_cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_cluster.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The tile partition, from its own flow's views
[[macro]]
name = "mxu_tile"
lef = "build/orfs/mxu_tile/results/asap7/mxu_tile/base/mxu_tile.lef"
gds = "build/orfs/mxu_tile/results/asap7/mxu_tile/base/6_final.gds"
lib = { slow = "build/orfs/mxu_tile/results/asap7/mxu_tile/base/mxu_tile_slow.lib", typical = "build/orfs/mxu_tile/results/asap7/mxu_tile/base/mxu_tile_typ.lib", fast = "build/orfs/mxu_tile/results/asap7/mxu_tile/base/mxu_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are replaced by scan flops and stitched into chains 8 and 9 after placement"

# Scan ports in functional mode are held by case analysis and see no
# traffic; they keep a bound of 100 ps outside so that nothing is
# unconstrained.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Shift at 10 ns on both clocks: every port gets 4 ns outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

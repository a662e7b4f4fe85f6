# Cluster top level mxu_cluster: sign-off configuration
include = "signoff/mxu_cluster.limits.toml"
design = "designs/mxu_cluster.json"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are replaced by scan flops and stitched into chains 8 and 9 after placement"

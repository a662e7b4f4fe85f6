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

# Register bits that no register of the map has read as zero, and the write
# data above a command's three bits is not used.
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]"]
reason = "no register of the map (CTRL, STATUS, EVENTS, DISCARDS, ID 0x4D580020) has these bits; they read as zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a transfer is taken on ahb_htrans[1], so NONSEQ and SEQ alike, and commands carry only ahb_hwdata[2:0]"

# Crossings, as the specification's clocking and resets describe them
[[crossing]]
scheme = "synchroniser"
from = ["rail_good"]
to = ["u_rail_sequencer.u_rail_good_sync.first_stage"]
reason = "the rail controller's acknowledge is asynchronous and enters the core domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_crossing.acknowledge", "u_command_crossing.request", "u_core_regs.discards_gray", "u_core_regs.events", "u_core_regs.power_on", "u_core_regs.run_enable", "u_core_regs.status"]
reason = "the four-phase command handshake's request and acknowledge, and the core status, event bits and Gray-coded discard count read from the fabric domain, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fab_reset_sync.first_stage", "u_fab_reset_sync.released"]
reason = "asserted asynchronously, released through the fabric domain's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.released"]
reason = "asserted asynchronously, released through the core domain's two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_command_crossing.receive_data"]
reason = "command data that the four-phase handshake holds stable; the core side takes it only after the synchronized request"

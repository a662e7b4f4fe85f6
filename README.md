# Mondulkiro-MXU

Mondulkiro-MXU is a cluster of eight block-scaled, transposable INT8 GEMM
tiles for a training accelerator, built in ASAP7 for 900 MHz. Each tile
(`mxu_tile`) holds a 128 x 128 INT8 weight matrix with one E8M0 scale per
32 x 32 block in four 256 x 128 SRAM banks, and computes y = W x or
y = W^T x at 32 INT8 products a cycle into FP32 accumulators. The top
(`mxu_cluster`) broadcasts 128-bit activation and weight streams to the
tiles, merges their 256-bit results, and holds the AHB-Lite register port,
the rail sequencer and the clamps. The tiles are one hardened partition on a
switched rail (VDD_TILE); the top is always on (VDD_AON).

![routed cluster (run cluster_006): eight tiles in two rows around the spine, the monitor keep-out a third of the way from the west edge](doc/images/cluster_routed.png)

## Status

Figures are from the runs named, on the commits in runs/runs.csv; the README
itself was last brought up to date at the commit that changed it. The tile
is signed off: `signoff run signoff/mxu_tile.toml` gave SIGNOFF PASS in both
modes on the routed tile of run tile_008. The top is routed to GDS with the
tiles merged, and its sign-off run fails on the items in `signoff/pending`.
The RTL is frozen at `cfd7ada` (specification, "RTL freeze").

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | 256 products per cycle | 256, exactly 512 cycles a pass with alternating directions | bench `test=workload` |
| testbench | every run passes | 11 of 11 runs pass on the RTL | `signoff run --only design,bench` |
| mutants | 26 of 30, 14 of 20 in control | both levels pass the bar | `--only mutants` at both levels, in CI |
| coverage | 90% of lines and branches | both levels pass | `--only coverage`, in CI since the RTL freeze |
| tile size | 26,000 cells planned, 52,000 ceiling | 33,176 cells | tile_008 sign-off |
| tile utilization | 54% | 52.5% placed, 55.4% routed | tile_008, own measure |
| tile outline | near square | 148 x 140 um, computed from the routed area of tile_007 | specification, "Floorplan" |
| cluster outline | about 2:1, even bump columns | 700 x 400 um (1.75:1), 14 bump columns, 9 bump rows | floorplan check, cluster_006 |
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks, both modes | tile_008 |
| core clock, tile | 1.111 ns at SS 0.63 V 100 C, 5% derates | setup +23.6 ps, hold +9.0 ps (every corner and mode) | tile_008 sign-off |
| clock tree, tile | | latency 252 to 299 ps (slow), 145 to 175 ps (fast), port registers within 20 ps of the mean | tile_008 |
| IR drop, tile | 0.6% (the tile's share) | VDD 0.21%, VSS 0.19% | tile_008 sign-off |
| power, tile | | 26.2 mW on the workload | tile_008 sign-off |
| routing | no overflow, clean | tile: 0 violations in 7 iterations; top: 0 violations in 45 minutes | tile_008, cluster_006 |
| channels | at most 12 um | 11.98 um | own measure, cluster_006 |
| monitor keep-out | 30 x 30 um at (225, 200), nothing below M8 | no cell, signal wire or supply shape below M8 | own measure, cluster_006 |
| SLVT share | at most 25% of cells | tile 2.6%, top 0% | own measure, tile_008 and cluster_006 |
| activation latency | at most 4 cycles | 4 register stages to every tile's segment queue | own measure on the final netlists |
| clock tree, top | balanced to the tile's insertion delay | register means 746 to 770 ps (slow) after the leaf chains; tiles' flops -8.7 to +19.4 ps from the registers' mean | cluster_006 |
| core clock, top | 1.111 ns at SS 0.63 V 100 C, 5% derates | setup +0.7 ps; hold -9.8 ps at FF (89 endpoints, listed) | cluster_006 sign-off |
| power, cluster | | 222.8 mW on the workload, tiles counted from their own runs | cluster_006 sign-off |
| DRC, LVS, top | clean | pass, with the tiles' GDS merged | cluster_006 sign-off |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 21 checks pass; misses listed in the open items | cluster_006 |
| static IR drop | 3% at 1.25 times peak power, 1.8% of it in the cluster grid | on the ECO trial's copy: VDD_TILE 1.75% and VDD_AON 2.93% combined; the cluster grid alone 2.35% (VDD_AON) and 2.41% (VSS) against 1.8% (listed) | cluster_006 ECO trial, own combined script |
| own checks on the final netlists | pass | four-state reset, scan shift and capture of all 14 chains, and the power cycle (three clamps, results equal to the model) pass; flat timing fails (listed) | `make verify` on cluster_006 |

## Open items

Each is a row of `signoff/pending` with its figure.

* The top's gate-level simulation fails every run: at the first clock edge
  the tiles leave reset and see a pop, because `tile_reset_n` and the tile
  controls come from registers that a core reset clears only
  synchronously, and the simulator starts them at random or all ones. An
  asynchronous assertion of those registers is the fix, an RTL change after
  the freeze.
* Hold at the fast corner at the top: -9.8 ps at 89 endpoints (west input
  registers and merge stages behind the clamps) on the database of record.
  A first timing ECO on a copy reached -4.2 ps at 85 endpoints and built
  the `test_mode` tree; its next round repairs hold with the fast corner
  alone.
* Slew at the top: `test_mode` had no buffer tree on the database of
  record (225 pins over, worst 2.2 ns); the flow now builds it before
  global routing, and the ECO builds it on a routed database. Clock slew of
  one spine leaf is 68.7 ps at the typical corner against 60 ps.
* The top's supply pins of the 2,208 kept clamps were on no net on the
  database of record; the grid hook and the ECO now connect them.
* Flat timing: -10.1 ps of setup in the functional mode at the slow corner
  (`res_ready` into the head registers) and -30.8 ps of hold at the fast
  corner (west input registers). In the shift mode OpenSTA passes no clock
  edge through the clock-stop gates whose test enable `test_mode` holds at
  1, so the tiles' registers are untimed there (the sign-off command times
  them).
* The top's drop analysis could not run on the database of record. On the
  ECO trial's copy the cluster grid drops 2.35% on VDD_AON and 2.41% on VSS
  against its 1.8% share: the VDD_AON mesh lies only over the spine, and
  the top's cells in the centre channel and the south margin draw through
  the top's own M5 to M7 grid. Two of a tile's four banks count 4.96 and
  4.97 mW against the 5 mW that the specification asks of each.
* The database of record predates the ECO stage and the flow's fixes for
  `test_mode` and the clamps' supplies; `make signoff` now includes them.
* The top's response to `res_ready` now reaches its 264 head registers
  through load enables and sits at 0 to -1.2 ps at the slow corner; clock
  gates there would be faster.

## Documents

| document | contents |
| --- | --- |
| doc/specification.rst | the specification: data format, arithmetic, schedule, pipelines, floorplan, clocking, budgets |
| doc/interface.rst | ports, registers, streams, resets, rail handshake, test mode |
| doc/design_review.rst | review findings, their fixes and the test or run of each |
| doc/integration.rst | notes for chip integration and the hand-off views |
| runs/ | the run table (runs.csv) and a record of each run that decided something |

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module a file; `mxu_pkg.sv` holds the sizes |
| tb/ | the cluster testbench, the project's SRAM model and its rail package |
| model/ | bit-exact Python reference model and its tests |
| tests/cases/ | testbench case files, generated by `tests/cases/gen_cases.py` from the model |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | ORFS configurations and the project's Tcl by level, and make fragments |
| scripts/ | CI steps, floorplan check, own simulations and measures |
| signoff/ | sign-off configuration by level, the locked limits and the pending list |
| designs/ | design descriptions of both levels for the sign-off command |

## Tools

The project needs the machine's EDA tools, which it does not install:
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, with the ASAP7 platform),
Yosys with its built-in slang frontend, Verilator 5, Icarus Verilog 13, and
the sign-off command `signoff`, which is the project's sign-off: only
SIGNOFF PASS is signed off. Python 3.11 with pytest runs the model's tests.
`.ci/run` installs the packages it uses from the registries and stops if one
of the tools is missing.

## Running

The test command, which CI runs through `.ci/run`, is `make ci`. It runs the
model's tests, the sign-off command's lock, design, bench, mutant and
coverage checks at both levels, the tile flow through global placement with
its checks, the sign-off command's early checks of both levels, and the
floorplan check of the placed tile. It takes about 21 minutes.

`make signoff` runs outside CI and takes hours. It takes both levels from
their sources to GDS (`build/orfs/`), writes the tile's views for the top,
runs the sign-off command at each level (`build/signoff/`) and then
`make verify`: the four-state reset and power-cycle simulations (Icarus),
the scan shift and capture through every chain (tile in Icarus, cluster in
Verilator), flat timing over both levels in sta, the measures and the
combined drop.

Other targets: `make cases` regenerates the testbench's case files;
`make tile-place` and `make cluster-place` run each level through
placement; `make tile-image` and `make cluster-image` draw the routed
layouts for the documents.

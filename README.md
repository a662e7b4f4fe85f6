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

![routed cluster (run cluster_007): eight tiles in two rows around the spine, the monitor keep-out a third of the way from the west edge](doc/images/cluster_routed.png)

## Status

The tile is signed off: `signoff run signoff/mxu_tile.toml` gave SIGNOFF
PASS in both modes (28 checks) on the routed tile of run tile_008, with the
locked limits of the outline goal and the 2.55 mW SRAM adder, and
`--release` passed too (29 checks, the recorded figures among them). The
top is not signed off. Run cluster_007 rebuilt it from synthesis with the
asynchronous tile reset, the designed clock trunk and the new grid, and
routed it to GDS with the tiles merged; its timing ECO did not finish (its
detailed routing was stopped), so the sign-off run judged the routed
database from before the ECO and failed on the items below. Gate-level
simulation, the drop of every net, the clock tree, LVS and the project's
netlist simulations pass there. The RTL was frozen at `cfd7ada`
and changed once since, with its reason (specification, "RTL freeze").

The figures below come from the runs named, whose commits runs/runs.csv
gives: the tile's sign-off of this session (commit `47682b0`) on run
tile_008's database, the top's run cluster_007 (flow files of commit
`1b411ac`, sign-off configuration of commit `4ffb3f7`), and the own checks
from `make verify`'s targets on the final netlists of both. `make signoff`
has not yet been run end to end from a clean checkout: its stages ran one
by one in this session, on the tile database of run tile_008.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | 256 products per cycle | 256, exactly 512 cycles a pass with alternating directions | bench `test=workload` |
| testbench | every run passes | 15 of 15 runs on the RTL; 44 of 44 from random and all-ones starts | sign-off `bench`; `random_start.sh` in CI |
| mutants, coverage | the specification's bars | both levels pass | sign-off, in CI |
| gate-level simulation | every run passes | tile 22 of 22, top 22 of 22 | sign-off `gatesim`, tile_008 and cluster_007 |
| size | 26,000 cells a tile and 14,000 for the top planned; ceilings 52,000 and 28,000 | 33,176 and 16,824 cells synthesized (specification, "Size parameter") | sign-off `size` |
| tile outline | 148 x 140 um goal | 148 x 140 um (20,720 um2) | tile_008 |
| tile utilization | 54% | 55.4% routed | own measure, tile_008 |
| cluster outline | 280,000 um2 goal, about 2:1 | 700 x 400 um, 14 bump columns, 9 bump rows | cluster_007 |
| channels | at most 12 um | 11.98 um | own measure, cluster_007 |
| monitor keep-out | 30 x 30 um, nothing below M8 | no cell, signal wire or supply shape below M8 | own measure, cluster_007 |
| SLVT share | at most 25% of cells | tile 2.6%, top 0% | own measure |
| activation latency | at most 4 cycles | 4 register stages to every tile's segment queue | own measure, cluster_007 |
| core clock, tile | 1.111 ns at SS 0.63 V 100 C, 5% derates | setup +23.6 ps, hold +9.0 ps, every corner and mode | tile_008 sign-off |
| core clock, top | the same | setup +27.6 ps at SS; hold -1.05 ps at FF on 3 endpoints, tile outputs into a merge stage (listed) | cluster_007 sign-off, before the ECO |
| flat timing | met across both levels | slow corner met in both modes (setup +23.6 ps); fast corner -2.5 ps hold out of the tiles (listed) | own script, cluster_007 |
| clock tree, top | balanced to the tiles | trunk and local trees: register skew 34/29/29 ps slow/typ/fast, tiles -3.0 to -0.5 ps from the registers' mean, 417 clock buffers, no clock pin over 60 ps | cluster_007 |
| slew | 320 ps on data, 60 ps on clock pins | tile met; top: 112/87/161 data pins over at SS/TT/FF before the ECO (listed) | sign-off `electrical` |
| routing | clean | tile 0 violations; top 9 rectangle-only markers on two trunk nets (listed) | sign-off `routing` |
| DRC, LVS | clean | tile: both pass. Top: LVS passes with the tiles' GDS merged; DRC 71 width markers on two trunk nets, from the trunk's double-width rule (listed) | sign-off, tile_008 and cluster_007 |
| IR drop, each level's share | tile 0.6%, cluster grid 1.8% | tile VDD 0.21%, VSS 0.19%; cluster VDD_TILE 1.32%, VDD_AON 0.78%, VSS 1.19% | sign-off `ir` |
| IR drop, both levels at 1.25 times | 3% on VDD_TILE and VDD_AON | VDD_TILE 1.91% (margin 1.09%), VDD_AON 0.98% (margin 2.02%); VSS 1.73% | `make ir-maps`, tile_008 and cluster_007 |
| SRAM power | at least 5 mW a macro | 5.01 to 5.12 mW (Liberty figure and the specification's 2.55 mW adder); estimates, on the SRAM's typical-only view | `make ir-maps` |
| power | | tile 26.4 mW; cluster 223.4 mW on the workload | sign-off `power` |
| power cycle | no unknown past a clamp, results equal to the model | 7 of 7 cases pass (three clamp phases, results held in the merge stages, a pending beat, a power-down over the register port, a rail fault), 35 minutes 4 at a time | `make verify-power-cycle`, cluster_007 netlists |
| reset, scan | no unknown control output; every chain shifts and captures | pass; 10 cluster chains (8 of 4,778, 3,108 and 86 flops) | `make verify-reset verify-scan`, cluster_007 |
| UPF | every element and supply resolves | 31 of 31 items | `make verify-upf`, cluster_007 |
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks; `--release` PASS | tile_008, this session |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 20 checks pass; fails on the listed items, on five pending rows that nothing failed under any more (gatesim, grid, clocks, ir, record; removed since), and on a stale crossing entry since corrected (`--only crossings` passes on the same database) | cluster_007, before the ECO |

## Open items

The first three are rows of `signoff/pending`, with their figures and
causes; the rest are open work and weaknesses.

* Hold at the top's fast corner: -1.05 ps on 3 endpoints (tile 2's result
  outputs into a merge stage), and -2.5 ps in flat timing on the same
  paths. The trunk balances the tiles at the slow corner and leaves them
  19 ps early at the fast one. The ECO stage repairs hold with the fast
  corner alone (on run cluster_006's copy it reached +1.1 ps), but on this
  run its detailed routing of 3,642 touched nets was stopped after 6 passes
  at 76 markers and 33 GB: its slew repair at a 30% margin had sped up 404
  nets, and the hold session then added 1,407 buffers. Repairing slew at
  the global-route stage instead is the next step.
* Data slew at the top before the ECO: 112, 87 and 161 pins over 320 ps at
  SS, TT and FF, worst 0.42 ns.
* Routing and DRC at the top: 9 rectangle-only router markers and 71 DRC
  width markers on two trunk nets. The trunk's non-default rule doubled the
  width, which the kit forbids, and detailed routing spent 64 passes (99
  minutes) on them. The rule is now double spacing alone, and the ECO
  routes such nets again without it.
* `make signoff` has not been run end to end from a clean checkout.
* Weaknesses found by reasoning or by probes:
  * The tiles' Liberty views are written with an ideal clock edge and
    late-only clock-to-output arcs: about 26 ps optimistic on setup out of
    the tiles at the slow corner (over 180 ps of margin there) and 1 ps on
    hold at the fast corner. Flat timing judges those paths.
  * The 23 flops of the top with an asynchronous reset, nine of them the
    sequencer's, are outside the scan chains.
  * The specification does not say how long VDD_TILE stays in limits after
    `rail_good` falls; the power-cycle cases assume it stays up while
    `rail_req` is high. Entering test mode from the on state with the reset
    first drops `rail_req` for about one core cycle while `rail_good` is
    high.
  * One equivalent mutant survives in the tile result buffer (the spare is
    loaded when the head is empty, which is harmless).
  * Figures through the SRAMs (bank timing, bank power and the drop they
    cause) rest on the macro's typical-only Liberty and are estimates.

## Hand-off

`make handoff` builds the views of both levels into `build/handoff/LEVEL/`
from the database of record and the sign-off run on it, and
`make handoff-check` compares the cluster's LEF, Liberty and netlist ports
and reads the power intent against the layout. Nothing it builds is
committed. "Mondulkiro-MXU integration notes" says what each view rests on.
On run cluster_007 and tile run tile_008 both targets passed (the views in
54 s; 13 view items at each level and 31 UPF items). The cluster's views
carry that run's open items.

| view | cluster | tile |
| --- | --- | --- |
| GDS | tiles merged | own |
| LEF abstract | written from the routed database | `make tile-abstract` |
| Liberty, slow, typical and fast | one session a corner, without the driving cell | the same |
| Verilog netlist | with and without supply pins | the same |
| SPEF | SS, TT and FF of the sign-off run | the same |
| SDC | `func` and `shift` | the same |
| UPF | `flow/mxu_cluster.upf` | |
| IR reports and maps | VDD_TILE and VDD_AON, both levels added (`make ir-maps`) | |

## Documents

| document | contents |
| --- | --- |
| doc/specification.rst | the specification: data format, arithmetic, schedule, pipelines, floorplan, clocking, budgets |
| doc/interface.rst | ports, registers, streams, resets, rail handshake, test mode |
| doc/design_review.rst | review findings, their fixes and the test or run of each |
| doc/integration.rst | notes for chip integration and the hand-off views |
| runs/ | the run table (runs.csv), the recorded sign-off figures (signoff.csv) and a record of each run that decided something |

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module a file; `mxu_pkg.sv` holds the sizes |
| tb/ | the cluster testbench, the project's SRAM model and its rail package |
| model/ | bit-exact Python reference model and its tests |
| tests/cases/ | testbench case files, generated by `tests/cases/gen_cases.py` from the model |
| tests/netlist/ | the netlist simulations: reset, scan and power cycle |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | ORFS configurations and the project's Tcl by level, the UPF, and make fragments |
| scripts/ | CI steps, floorplan check, own simulations and measures, drop maps, hand-off and UPF checks |
| signoff/ | sign-off configuration by level, the locked limits and the pending list |
| designs/ | design descriptions of both levels for the sign-off command |

## Tools

The project needs the machine's EDA tools, which it does not install:
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, with the ASAP7 platform),
Yosys with its built-in slang frontend, Verilator 5, Icarus Verilog 13,
KLayout's Python module (drawing the drop maps), and the sign-off command
`signoff`, which is the project's sign-off: only SIGNOFF PASS is signed
off. Python 3.11 with pytest runs the model's tests. `.ci/run` installs the
packages it uses from the registries and stops if one of the tools is
missing.

## Running

The test command, which CI runs through `.ci/run`, is `make ci`. It runs the
model's tests, the sign-off command's lock, design, bench, mutant and
coverage checks at both levels, the RTL bench from random and all-ones
register starts, the tile flow through global placement with its checks,
the sign-off command's early checks of both levels, and the floorplan check
of the placed tile. It took 18 minutes on a clean clone of commit `125cf40`.

`make signoff` runs outside CI. It takes both levels from their sources to
GDS (`build/orfs/`), writes the tile's views, runs the tile's sign-off beside
the top's flow and the top's timing ECO, runs the top's sign-off, and then
`make verify`: the four-state reset and power-cycle simulations (Icarus),
the scan shift and capture through every chain (tile in Icarus, cluster in
Verilator), flat timing over both levels in both modes, the measures, the
drop maps and the UPF check. It writes each stage's wall time to
`build/signoff_stages.csv` and fails when a level or a check fails.

Other targets: `make cases` regenerates the testbench's case files;
`make tile-place` and `make cluster-place` run each level through
placement; `make ir-maps` draws the drop maps; `make handoff` builds the
hand-off views; `make tile-image` and `make cluster-image` draw the routed
layouts.

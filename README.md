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

![routed cluster (run cluster_014): eight tiles in two rows around the spine, the monitor keep-out a third of the way from the west edge](doc/images/cluster_routed.png)

## Status

Release 1.3 is the layout of commit `e4b8d67`. `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of it passed end to end in 236
minutes (runs tile_014 and cluster_014;
runs/excerpts/cluster_014_make_signoff.txt): tile SIGNOFF PASS with 28
checks, top SIGNOFF PASS with 29 checks, the lock among them at both levels,
and every check of `make verify`. Compared with release 1.2 (`ae549af`), a
result word sent in the last cycle before the clamp now counts, an IDLE or
BUSY data phase gets a zero-wait OKAY through a fabric reset, the size
parameter P selects the tile's datapath (P = 32 synthesizes to the same tile
as before, and the tile's netlist hashes equal to release 1.2's), and the
cluster's M8/M9 mesh leaves a 20 x 20 um window over the monitor's bump.

After `e4b8d67`, main changed only the testbench's numerics run and its case
data, to catch more mutants (open items), and the records. The sign-off
command's design, bench, gatesim, coverage and mutant checks were run again
with `--record` on the databases of runs tile_014 and cluster_014 at commit
`5c68605` and pass at both levels (tile 30 of 30 and 19 of 20 mutants
caught, top 28 of 30 and 18 of 20). Against the figures that those runs
recorded, `--release` on the same databases at commit `1ccb358` gave
SIGNOFF PASS at both levels (tile 29 checks, record 17 of 17; top 30
checks, record 18 of 18; runs/excerpts/cluster_014_release.txt).

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | 256 products per cycle | 256, exactly 512 cycles a pass with alternating directions | bench `test=workload` |
| testbench | every run passes | 12 of 12 runs on the RTL (16 of 16 bench items); 52 of 52 from random and all-ones starts; 12 of 12 at P = 16 | sign-off `bench`; `random_start.sh` and `p16_bench.sh` in CI |
| mutants, coverage | the specification's bars | tile 30 of 30 and 19 of 20 caught, top 28 of 30 and 18 of 20; lines 100%, branches 99.1% and 99.6% | sign-off at `5c68605` on the databases of run 14, and in CI |
| gate-level simulation | every run passes | tile 22 of 22, top 24 of 24 | sign-off `gatesim`, tile_014 and cluster_014 |
| size | 34,700 cells a tile and 18,700 for the top planned; the size check allows 1.5 times, 52,000 and 28,000 | 33,176 and 16,814 cells synthesized (specification, "Size parameter") | sign-off `size` |
| tile outline | 148 x 140 um goal | 148 x 140 um (20,720 um2) | tile_014 |
| tile utilization | 54% | 55.4% routed | own measure, tile_014 |
| cluster outline | 280,000 um2 goal, about 2:1 | 700 x 400 um, 14 bump columns, 9 bump rows | cluster_014 |
| channels | at most 12 um | 11.98 um | own measure, cluster_014 |
| monitor keep-out | 30 x 30 um, nothing below M8, the bump above it the monitor's | no cell, signal wire or supply shape below M8; no shape on M8 or M9 in the 20 x 20 um window | own measure, cluster_014 |
| SLVT share | at most 25% of cells | tile 2.6%, top 0% | own measure, cluster_014 |
| activation latency | at most 4 cycles | 4 register stages to every tile's segment queue | own measure, cluster_014 |
| core clock, tile | 1.111 ns at SS 0.63 V 100 C, 5% derates | setup +23.6 ps, hold +9.0 ps, every corner and mode | tile_014 sign-off |
| core clock, top | the same | setup +30.7 ps at SS, hold +6.2 ps at FF, every corner and mode | cluster_014 sign-off |
| flat timing | met across both levels | met in both modes at both corners: setup +23.6 ps at SS, hold +6.2 ps at FF; out of the tiles +20.8 ps hold at FF | own script, cluster_014 |
| clock tree, top | balanced to the tiles | trunk and local trees; the sign-off `clocks` check passes (16 items): port registers within 21.6 ps of their mean at SS, clock slew at most 43.1 ps | cluster_014 |
| slew | 320 ps on data, 60 ps on clock pins | met at every corner, both levels | sign-off `electrical` |
| routing | clean | no marker at either level | sign-off `routing`, tile_014 and cluster_014 |
| DRC, LVS | clean | both pass at both levels (the top with the tiles' GDS merged; DRC on 560 of 2,800 windows, drawn by the command) | sign-off, tile_014 and cluster_014 |
| IR drop, each level's share, at the peak | tile 0.6%, cluster grid 1.8% | tile VDD 0.216%, VSS 0.206%; cluster VDD_TILE 0.965%, VDD_AON 0.958%, VSS 0.926% | sign-off `ir`, tile_014 and cluster_014 |
| IR drop, both levels at 1.25 times the peak | 3% on VDD_TILE and VDD_AON | VDD_TILE 1.476% (margin 1.524%), VDD_AON 1.198% (margin 1.802%); VSS 1.415% | `make ir-maps`, tile_014 and cluster_014 |
| SRAM power | at least 5 mW a macro over the peak window | 5.22 to 5.34 mW (Liberty 2.67 to 2.79 mW and the specification's 2.55 mW adder); estimates, on the SRAM's typical-only view | `make ir-maps`, tile_014 |
| power | | over the peak window: tile 35.86 mW (clock 2.69, sequential 3.55, combinational 8.51, macro 21.12); cluster 299.21 mW (tiles 286.92, the top's cells 12.29) | sign-off `power`, tile_014 and cluster_014 |
| power cycle | no unknown past a clamp, results equal to the model | 7 of 7 cases pass (three clamp phases, results held in the merge stages, a pending beat, a power-down over the register port, a rail fault), 13.1 minutes 7 at a time | `make verify-power-cycle`, cluster_014 netlists |
| rail hold after a fault | the clamp within the 10 ns that the chip holds VDD_TILE | last clamp at most 5.27 ns after `rail_good` falls (slow corner), margin 4.73 ns | own clamp measure, cluster_014 |
| reset, scan | no unknown control output; every chain shifts and captures | pass; 10 cluster chains, 4 tile chains | `make verify-reset verify-scan`, cluster_014 |
| UPF | every element and supply resolves | 31 of 31 items | `make verify-upf`, cluster_014 |
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks (`--record`, the lock among them); `--release` SIGNOFF PASS, 29 checks, record 17 of 17 | tile_014 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (`--record`, the lock among them); `--release` SIGNOFF PASS, 30 checks, record 18 of 18 | cluster_014 |

The figures come from runs tile_014 and cluster_014 (make signoff on a
clean clone of commit `e4b8d67`), those of the function checks from the
rerun at `5c68605`. The top's worst setup path runs from `res_ready` into
the output head registers (+30.7 ps at SS).

## Open items

* signoff/pending is empty.
* Release 1.1's top was not rebuilt under the peak-window limits; its
  cluster grid's drop at the peak (1.80% on VDD_TILE) is the grid trial's
  estimate, calibrated on its sign-off figure, not a sign-off result.
* Weaknesses found by reasoning or by probes:
  * The ECO's detailed routing can stop on a pin that has lost its access
    point (DRT-1231) on a net it did not touch; `make cluster-eco-route`
    then routes that net afresh in a new session, which took 34 minutes on
    run cluster_008 and 32 on run cluster_009 (the same pin both times). On
    run cluster_010 the first session routed cleanly. The cause in the
    router is not known.
  * The sign-off analysis feeds each tile's current into the centres of its
    M7 supply pins, so the cluster grid's drop at a tile depends on how far
    the M8 rows lie from those centres (the grid trial found 0.946% for
    1.6 um straps every 3 um against 0.690% every 2.5 um, at 26.4 mW a
    tile); the tile's own analysis, fed from those pins, covers the spread
    of its current.
  * The west-edge stream pins on M4 lie 0.25 um from the via stacks of the
    first M5 supply strap; detailed routing spends about ten iterations on
    them (run cluster_008: 107 to 43 markers over iterations 5 to 14) before
    it clears them.
  * The tiles' Liberty views are written with an ideal clock edge and
    late-only clock-to-output arcs: about 26 ps optimistic on setup out of
    the tiles at the slow corner (over 180 ps of margin there) and 1 ps on
    hold at the fast corner. Flat timing judges those paths.
  * The 23 flops of the top with an asynchronous reset, nine of them the
    sequencer's, are outside the scan chains.
  * The testbench's `test_mode` case raises `test_mode` one cycle after the
    core reset, from the on state as well, without waiting for `rail_good`
    low, so its rail controller sees `rail_req` fall and rise again within
    about a core cycle. The interface ("Test") now states the entry
    sequence that keeps the four-phase rule; the bench is the
    specification's and stays as it is.
  * Mutant survivors. The tile's draw at `5c68605` leaves one, in the
    result buffer, which is equivalent: the spare is loaded when the head
    is empty, and the spare is read only when the buffer is full, which
    takes a push at a count of one that loads it again. The top's draw
    leaves that one and three more. `scan_en` stuck at 0 in the tile
    lanes' scan enable (`scan_en && clamp_pass`) and a weight router
    spine's `clear` stuck at 0 show at the ports only with `scan_en` high
    while the tiles are on, since in the RTL `scan_en` only opens the clock
    gates and the spine's stale data reaches a tile only under its valid
    bit or an open gate. A bench test that raised `scan_en` with the tiles
    on would shift the scan chains of the final netlists, which the
    gate-level runs simulate, so no such test was added. `add_valid` stuck
    at 1 in tile 0's first accumulator (its `stage_overflow` loading
    outside an add) shows only where the throttled replay of the numerics
    run stops that tile between the two adds of a strip on a row whose
    overflow flag differs from the next row's. The directed data reaches
    the stage marker and the normalizing shift in every tile and lane, but
    not the overflow flag in every one, because the stops fall on
    different rows in different tiles. Leading-one positions 0 to 2, 17 to
    19 and 21 are not reached by the directed cancellations.
  * The top's VDD_AON share of the drop rose from 0.799% (release 1.2) to
    0.958% (cluster_014). Its worst point is a clock trunk buffer at
    (347, 35) um, far from the monitor window, and the cause of the rise
    was not analysed.
  * Figures through the SRAMs (bank timing, bank power and the drop they
    cause) rest on the macro's typical-only Liberty and are estimates.
  * The P = 16 bench run (`scripts/sim/p16_bench.sh`) checks the bench's
    tests at P = 16; the sign-off command's checks run only at P = 32. At
    P = 16 the strip buffer's overwrite assertion is reached on one side
    only, and the signals `read_high` and `tree_high` keep
    names chosen for the P = 32 datapath, which read wrongly at P = 16.
  * The grid trial puts no load on VDD_AON on a floorplan and cannot run
    on a placed database.
  * The `clamp_edge` test aims its transfers through `act_ready` and
    `rail_req` as the bench sees them; the `fab_reset_idle` test does not
    apply fabric resets shorter than half a `clk_fab` cycle.

## Hand-off

`make handoff` builds the views of both levels into `build/handoff/LEVEL/`
from the database of record and the sign-off run on it, and
`make handoff-check` compares the cluster's LEF, Liberty and netlist ports
and reads the power intent against the layout. Nothing it builds is
committed. "Mondulkiro-MXU integration notes" says what each view rests on.
On runs tile_014 and cluster_014 both targets passed (13 view items at
each level and 31 UPF items; runs/excerpts/cluster_014_handoff.txt).

| view | cluster | tile |
| --- | --- | --- |
| GDS | tiles merged | own |
| LEF abstract | written from the routed database | `make tile-abstract` |
| Liberty, slow, typical and fast | one session a corner, without the driving cell | the same |
| Verilog netlist | with and without supply pins | the same |
| SPEF | SS, TT and FF of the sign-off run | the same |
| SDC | `func` and `shift` | the same |
| UPF | every element and supply resolves | 31 of 31 items | `make verify-upf`, cluster_010 |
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
register starts, the RTL bench at P = 16, the tile flow through global
placement with its checks, the sign-off command's early checks of both
levels, the floorplan check of the placed tile, and the top's floorplan and
grid on an abstract of the placed tile with its floorplan check (the
monitor window among its items). It took 26.3 minutes on a clean clone of
commit `09d66a8` with an empty HOME, at 6 flow threads beside the top's
`--release` run (11 of 11 steps pass).

`make signoff` runs outside CI. It takes both levels from their sources to
GDS (`build/orfs/`), writes the tile's views, runs the tile's sign-off beside
the top's flow and the top's timing ECO, runs the top's sign-off, and then
`make verify`: the four-state reset and power-cycle simulations (Icarus),
the scan shift and capture through every chain (tile in Icarus, cluster in
Verilator), flat timing over both levels in both modes, the measures, the
drop maps and the UPF check. It writes each stage's wall time to
`build/signoff_stages.csv` and fails when a level or a check fails.
`SIGNOFF_FLAGS=--record` records both levels' figures in runs/signoff.csv;
`--release` then judges a release against them, in a run of its own (the
command refuses the two together). The sign-off command compares the
locked limits only where it finds them beside the checkout; elsewhere its
lock check reads N/A, which is no comparison, so run it from a checkout that
has them beside it. Stage times of runs tile_014 and cluster_014 (`make signoff` on a clean
clone of commit `e4b8d67`, 8 threads a flow, 6 for the tile's sign-off
beside the top's flow): tile flow 47.6 minutes, tile views 1.2, tile
sign-off 16.7, top flow 65.0, top ECO 32.1 (35 cells, one route session of
27.2 minutes), top sign-off 57.1, `make verify` 32.6; 236 minutes in all.

Other targets: `make cases` regenerates the testbench's case files;
`make tile-place` and `make cluster-place` run each level through
placement; `make ir-maps` draws the drop maps; `make grid-trial` estimates a trial
cluster grid's drop on the floorplan; `make handoff` builds the
hand-off views; `make tile-image` and `make cluster-image` draw the routed
layouts.

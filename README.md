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

![routed cluster (run cluster_010): eight tiles in two rows around the spine, the monitor keep-out a third of the way from the west edge](doc/images/cluster_routed.png)

## Status

Release 1.2 is commit `ae549af`. `make signoff SIGNOFF_FLAGS=--record` on a
clean clone of it passed end to end in 248 minutes (runs tile_011 and
cluster_011; runs/excerpts/cluster_011_make_signoff.txt): tile SIGNOFF PASS
with 28 checks, top SIGNOFF PASS with 29 checks, the lock among them at
both levels, and every check of `make verify`. Its databases hash equal to
those of runs tile_010 and cluster_010 (the flow repeats exactly at 8
threads), so the `--release` runs on those databases (tile 29 checks, record
17 of 17; top 30 checks, record 18 of 18) and `make handoff` apply to
release 1.2 as well. The figures in the table below are of that release.

Since release 1.2, main has changed the top's RTL (a result word sent in
the last cycle before the clamp now counts; an IDLE or BUSY data phase gets
a zero-wait OKAY through a fabric reset), made the size parameter P select
the tile's datapath (P = 32 synthesizes to the same tile as before), cut a
20 x 20 um window over the monitor's bump out of the cluster's M8/M9 mesh,
added bench tests and CI steps for these, and completed the interface and
specification. At commit `a396e7f`:

* CI (`.ci/run` on a clean clone, empty HOME): 11 of 11 steps pass in
  20.2 minutes (6 threads, beside a layout run).
* Tile: SIGNOFF PASS, 28 checks, on a clean clone (run tile_013); its
  netlist hashes equal to release 1.2's.
* Top: routed to GDS with the window, no route marker, worst setup slack
  +32.4 ps at SS in the flow's final report (run cluster_013). That run was
  stopped in its timing ECO, so the top has no sign-off verdict at this
  commit. An earlier layout of commit `2c87d03` (run cluster_012, the same
  RTL and mesh) passed 28 of 29 sign-off checks, DRC and LVS among them
  (setup +30.7 ps, hold +6.2 ps); its `levels` check failed only because it
  ran before the tile's run had judged the GDS, and passed when run again
  alone (power 299.21 mW). Its drop figures were taken with the tiles
  loaded from Liberty alone and are not valid. The databases of that run
  were not kept.

A clean `make signoff` of main is the open step (open items).

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | 256 products per cycle | 256, exactly 512 cycles a pass with alternating directions | bench `test=workload` |
| testbench | every run passes | 15 of 15 runs on the RTL; 44 of 44 from random and all-ones starts | sign-off `bench`; `random_start.sh` in CI |
| mutants, coverage | the specification's bars | both levels pass | sign-off, in CI |
| gate-level simulation | every run passes | tile 22 of 22, top 22 of 22 | sign-off `gatesim`, tile_010 and cluster_010 |
| size | 34,700 cells a tile and 18,700 for the top planned; the size check allows 1.5 times, 52,000 and 28,000 | 33,176 and 16,824 cells synthesized (specification, "Size parameter") | sign-off `size` |
| tile outline | 148 x 140 um goal | 148 x 140 um (20,720 um2) | tile_010 |
| tile utilization | 54% | 55.4% routed | own measure, tile_010 |
| cluster outline | 280,000 um2 goal, about 2:1 | 700 x 400 um, 14 bump columns, 9 bump rows | cluster_010 |
| channels | at most 12 um | 11.98 um | own measure, cluster_010 |
| monitor keep-out | 30 x 30 um, nothing below M8 | no cell, signal wire or supply shape below M8 | own measure, cluster_010 |
| SLVT share | at most 25% of cells | tile 2.6%, top 0% | own measure, cluster_010 |
| activation latency | at most 4 cycles | 4 register stages to every tile's segment queue | own measure, cluster_010 |
| core clock, tile | 1.111 ns at SS 0.63 V 100 C, 5% derates | setup +23.6 ps, hold +9.0 ps, every corner and mode | tile_010 sign-off |
| core clock, top | the same | setup +22.4 ps at SS, hold +7.0 ps at FF, every corner and mode | cluster_010 sign-off |
| flat timing | met across both levels | met in both modes at both corners: setup +22.4 ps at SS, hold +7.0 ps at FF; out of the tiles +27.8 ps hold at FF | own script, cluster_010 |
| clock tree, top | balanced to the tiles | trunk and local trees; the sign-off `clocks` check passes (16 items): port registers within 18.3 ps of their mean at SS, clock slew at most 43.6 ps | cluster_010 |
| slew | 320 ps on data, 60 ps on clock pins | met at every corner, both levels | sign-off `electrical` |
| routing | clean | no marker at either level | sign-off `routing`, tile_010 and cluster_010 |
| DRC, LVS | clean | both pass at both levels (the top with the tiles' GDS merged; DRC on 560 of 2,800 windows, drawn by the command) | sign-off, tile_010 and cluster_010 |
| IR drop, each level's share, at the peak | tile 0.6%, cluster grid 1.8% | tile VDD 0.216%, VSS 0.206%; cluster VDD_TILE 0.965%, VDD_AON 0.799%, VSS 0.926% | sign-off `ir`, tile_010 and cluster_010 |
| IR drop, both levels at 1.25 times the peak | 3% on VDD_TILE and VDD_AON | VDD_TILE 1.476% (margin 1.524%), VDD_AON 0.999% (margin 2.001%); VSS 1.415% | `make ir-maps`, tile_010 and cluster_010 |
| SRAM power | at least 5 mW a macro over the peak window | 5.22 to 5.34 mW (Liberty 2.67 to 2.79 mW and the specification's 2.55 mW adder); estimates, on the SRAM's typical-only view | `make ir-maps`, tile_010 |
| power | | over the peak window: tile 35.86 mW (clock 2.69, sequential 3.55, combinational 8.51, macro 21.12); cluster 299.33 mW (tiles 286.92, the top's cells 12.41) | sign-off `power`, tile_010 and cluster_010 |
| power cycle | no unknown past a clamp, results equal to the model | 7 of 7 cases pass (three clamp phases, results held in the merge stages, a pending beat, a power-down over the register port, a rail fault), 12.4 minutes 7 at a time | `make verify-power-cycle`, cluster_010 netlists |
| rail hold after a fault | the clamp within the 10 ns that the chip holds VDD_TILE | last clamp at most 5.23 ns after `rail_good` falls (slow corner), margin 4.77 ns | own clamp measure, cluster_010 |
| reset, scan | no unknown control output; every chain shifts and captures | pass; 10 cluster chains, 4 tile chains | `make verify-reset verify-scan`, cluster_010 |
| UPF | every element and supply resolves | 31 of 31 items | `make verify-upf`, cluster_010 |
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks (`--record`, the lock among them), on release 1.1's tile database under the peak-window limits; `--release` SIGNOFF PASS, 29 checks, record 17 of 17 | tile_010 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (`--record`, the lock among them); `--release` SIGNOFF PASS, 30 checks, record 18 of 18 | cluster_010 |

The figures come from runs tile_010 and cluster_010 (commit `4b9a2b4`),
which release 1.2's clean run (tile_011, cluster_011) repeated with equal
databases and equal verdicts: those of the sign-off command from its
recording runs (runs/excerpts/cluster_010_signoff.txt), those of
`make verify` and `make ir-maps` from the same run
(runs/excerpts/cluster_010_verify.txt).
The top's worst setup path runs from `res_ready` into the output head
registers: +22.4 ps at SS (+36.5 ps in release 1.1, about 1 ps on run
cluster_006).

## Open items

* Main since release 1.2 (commit `a396e7f`) has no top sign-off verdict:
  one `make signoff` from a clean checkout of main is still to run. Its
  last attempt (runs tile_013 and cluster_013) passed the tile's sign-off
  and routed the top clean, and was stopped in the top's ECO. Release
  1.2's clean run took 248 minutes: tile flow 51.7, tile views 1.1, tile
  sign-off 15.9 (beside the top's flow), top flow 69.9, top ECO 38.4, top
  sign-off 54.9, `make verify` 32.0.
* The sign-off drop of the mesh with the monitor window is not on record
  (the grid trial's estimate is in the integration notes, "IR drop").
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
  * One equivalent mutant survives in the tile result buffer (the spare is
    loaded when the head is empty, which is harmless). The top's sign-off
    sample of run cluster_010 left six survivors (27 of 30 caught over all
    mutants, 17 of 20 of the control ones, against bars of 85% and 70%):
    that one; `state == RESET` with a constant bit inverted in the
    sequencer's request; `scan_en` stuck at 0 in the tile lanes' scan
    enable; `add_valid` stuck at 1 in two accumulators; and a weight
    router spine's `clear` stuck at 0. No test has been added for them yet;
    the testbench is no longer in the locked set, so they are open.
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
On run cluster_010 and tile run tile_010 both targets passed (13 view items
at each level and 31 UPF items; runs/excerpts/cluster_010_handoff.txt).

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
monitor window among its items). It took 20.2 minutes on a clean clone of
commit `a396e7f` with an empty HOME, at 6 flow threads beside the tile flow
of run tile_013 (11 of 11 steps pass).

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
has them beside it. Stage times of run cluster_009 (`make signoff` on a
clean clone of commit `01e5c31`, 8 threads a flow, 6 for the tile's
sign-off beside the top's flow): tile flow 67.0 minutes, tile views 1.6,
tile sign-off 19.4, top flow 81.0 (tree 3.2, global route 22.4, detailed
route 46.3), top ECO 50.4 (two route sessions), top sign-off 68.5,
`make verify` 49.5; 318 minutes in all. Run cluster_010 (the new grid, in
the working checkout) is under "Open items".

Other targets: `make cases` regenerates the testbench's case files;
`make tile-place` and `make cluster-place` run each level through
placement; `make ir-maps` draws the drop maps; `make grid-trial` estimates a trial
cluster grid's drop on the floorplan; `make handoff` builds the
hand-off views; `make tile-image` and `make cluster-image` draw the routed
layouts.

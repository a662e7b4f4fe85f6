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

![routed cluster (run cluster_008): eight tiles in two rows around the spine, the monitor keep-out a third of the way from the west edge](doc/images/cluster_routed.png)

## Status: release 1.1

Release 1.1 is commit `01e5c31` (its design, flow and constraint files are
those of release 1.0, commit `d92eff7`). One `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of that commit, with an empty
`build` folder, rebuilt both levels to GDS, ran the top's ECO, ran the
sign-off command at both levels and then `make verify`, and exited with
status 0 in 318 minutes (runs tile_009 and cluster_009; record
runs/cluster_009_make_signoff.rst, verdict lines in
runs/excerpts/cluster_009_make_signoff.txt):

* tile: SIGNOFF PASS, 27 checks, in both modes. The sign-off command found
  no locked limits beside the clone, so that run did not compare them; the
  tile's `--release` run on the same clone then gave SIGNOFF PASS with 29
  checks, the lock and the record check (17 of 17 items) among them.
* top: SIGNOFF PASS, 29 checks, in both modes, the lock among them.
* `make verify`: every check passes: reset; scan through 4 tile and 10 cluster chains; power cycle 7 of 7; flat timing in both modes at both corners (hold +6.2 ps at FF, +26.7 ps out of the tiles); the measures; drop at 1.25 times VDD_TILE 1.91%, VDD_AON 0.99%, VSS 1.73%; UPF 31 of 31.

Its databases are the databases of record. They are the same files as
those of runs tile_008 and cluster_008 (final DEF, netlists and the routed
database hash equal), so the flow repeats exactly at 8 threads, and the
recorded figures in runs/signoff.csv did not change. The RTL was frozen at
`cfd7ada` and changed once since, with its reason (specification, "RTL
freeze").

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | 256 products per cycle | 256, exactly 512 cycles a pass with alternating directions | bench `test=workload` |
| testbench | every run passes | 15 of 15 runs on the RTL; 44 of 44 from random and all-ones starts | sign-off `bench`; `random_start.sh` in CI |
| mutants, coverage | the specification's bars | both levels pass | sign-off, in CI |
| gate-level simulation | every run passes | tile 22 of 22, top 22 of 22 | sign-off `gatesim`, tile_009 and cluster_009 |
| size | 26,000 cells a tile and 14,000 for the top planned; ceilings 52,000 and 28,000 | 33,176 and 16,824 cells synthesized (specification, "Size parameter") | sign-off `size` |
| tile outline | 148 x 140 um goal | 148 x 140 um (20,720 um2) | tile_009 |
| tile utilization | 54% | 55.4% routed | own measure, tile_009 |
| cluster outline | 280,000 um2 goal, about 2:1 | 700 x 400 um, 14 bump columns, 9 bump rows | cluster_009 |
| channels | at most 12 um | 11.98 um | own measure, cluster_009 |
| monitor keep-out | 30 x 30 um, nothing below M8 | no cell, signal wire or supply shape below M8 | own measure, cluster_009 |
| SLVT share | at most 25% of cells | tile 2.6%, top 0% | own measure |
| activation latency | at most 4 cycles | 4 register stages to every tile's segment queue | own measure, cluster_009 |
| core clock, tile | 1.111 ns at SS 0.63 V 100 C, 5% derates | setup +23.6 ps, hold +9.0 ps, every corner and mode | tile_009 sign-off |
| core clock, top | the same | setup +36.5 ps at SS, hold +6.2 ps at FF, every corner and mode | cluster_009 sign-off |
| flat timing | met across both levels | met in both modes at both corners: setup +23.6 ps (inside a tile), hold +6.2 ps; out of the tiles +26.7 ps hold at FF | own script, cluster_009 |
| clock tree, top | balanced to the tiles | trunk and local trees; the sign-off `clocks` check passes (16 items); tiles +6.5 to +10.1 ps late at slow and 13.3 to 16.1 ps early at fast against the registers' mean | cluster_009 |
| slew | 320 ps on data, 60 ps on clock pins | met at every corner, both levels | sign-off `electrical` |
| routing | clean | no marker at either level | sign-off `routing` |
| DRC, LVS | clean | both pass at both levels (the top with the tiles' GDS merged; DRC on 560 of 2,800 windows, drawn by the command) | sign-off, tile_009 and cluster_009 |
| IR drop, each level's share | tile 0.6%, cluster grid 1.8% | tile VDD 0.21%, VSS 0.19%; cluster VDD_TILE 1.32%, VDD_AON 0.79%, VSS 1.19% | sign-off `ir` |
| IR drop, both levels at 1.25 times | 3% on VDD_TILE and VDD_AON | VDD_TILE 1.91% (margin 1.09%), VDD_AON 0.99% (margin 2.01%); VSS 1.73% | `make ir-maps`, tile_009 and cluster_009 |
| SRAM power | at least 5 mW a macro | 5.01 to 5.12 mW (Liberty figure and the specification's 2.55 mW adder); estimates, on the SRAM's typical-only view | `make ir-maps` |
| power | | tile 26.4 mW; cluster 223.5 mW on the workload | sign-off `power` |
| power cycle | no unknown past a clamp, results equal to the model | 7 of 7 cases pass (three clamp phases, results held in the merge stages, a pending beat, a power-down over the register port, a rail fault), 20 minutes 7 at a time | `make verify-power-cycle`, cluster_009 netlists |
| reset, scan | no unknown control output; every chain shifts and captures | pass; 10 cluster chains, 4 tile chains | `make verify-reset verify-scan`, cluster_009 |
| UPF | every element and supply resolves | 31 of 31 items | `make verify-upf`, cluster_009 |
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks (`--record`; the lock not compared, no locked limits beside the clone); `--release` on the same clone SIGNOFF PASS, 29 checks, the lock and the record check (17 of 17 items) among them | tile_009 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (`--record`, the lock among them); release 1.0's `--release` run on the same database: SIGNOFF PASS, 30 checks, 18 recorded figures equal | cluster_009; cluster_008 |

The figures come from run cluster_009 (commit `01e5c31`): those of the
sign-off command from its recording runs (runs/excerpts/cluster_009_make_signoff.txt),
those of `make verify` from the same run (runs/excerpts/cluster_009_verify.txt).
The top's worst setup path runs from `res_ready` into the output head
registers: +36.5 ps at SS, where run cluster_006 had about 1 ps on the same
path into the head registers' load enables.

## Open items

* No sign-off item is open: signoff/pending is empty, and both
  levels and `make verify` pass from one `make signoff` on a clean checkout
  (run cluster_009).
* Weaknesses found by reasoning or by probes:
  * The ECO's detailed routing can stop on a pin that has lost its access
    point (DRT-1231) on a net it did not touch; `make cluster-eco-route`
    then routes that net afresh in a new session, which took 34 minutes on
    run cluster_008 and 32 on run cluster_009 (the same pin both times). The
    cause in the router is not known.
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
On run cluster_008 and tile run tile_008 both targets passed (13 view items
at each level and 31 UPF items; runs/excerpts/cluster_008_handoff.txt).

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
of the placed tile. It took 20 minutes on a clean clone of commit
`d612ccc` with an empty HOME, the machine otherwise idle (8 steps pass).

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
clean clone of commit `01e5c31`, 8 threads a flow, 6 for the tile's sign-off beside the
top's flow): tile flow 67.0 minutes, tile views 1.6, tile sign-off 19.4,
top flow 81.0 (tree 3.2, global route 22.4, detailed route 46.3), top ECO
50.4 (two route sessions), top sign-off 68.5, `make verify` 49.5; 318 minutes
in all.

Other targets: `make cases` regenerates the testbench's case files;
`make tile-place` and `make cluster-place` run each level through
placement; `make ir-maps` draws the drop maps; `make handoff` builds the
hand-off views; `make tile-image` and `make cluster-image` draw the routed
layouts.

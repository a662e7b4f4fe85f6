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

![placed cluster: eight tiles around the spine, the monitor keep-out a third of the way from the west edge](doc/images/cluster_placed.png)

## Status

Figures are from the runs named, on the commits in runs/runs.csv; the README
itself was last brought up to date at the commit that changed it. Nothing is
signed off yet: the sign-off command has not given SIGNOFF PASS at either
level, and every known miss is listed in `signoff/pending`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput | 256 products per cycle | 256, exactly 512 cycles a pass with alternating directions | bench `test=workload` |
| testbench | every run passes | 11 of 11 runs pass, 24.5 s of simulation | `signoff run --only design,bench` |
| mutants | 26 of 30, 14 of 20 in control | cluster 28 of 30 and 16 of 20; tile 29 of 30 and 19 of 20 | `--only mutants` at both levels |
| coverage | 90% of lines and branches | cluster 100% and 99.6%; tile 100% and 99.1% | `--only coverage` (not yet in CI) |
| tile size | 26,000 cells planned, 52,000 ceiling | 33,331 cells, 4,340 um2 of standard cells and 4 SRAMs | tile_006 synthesis |
| top size | 14,000 cells planned, 28,000 ceiling | 17,165 cells | cluster synthesis on e6f1a1e |
| core clock, tile | 1.111 ns at SS 0.63 V 100 C, 5% derates | placed WNS -0.6 ps, TNS -2.5 ps, scan flops in | tile_005 |
| core clock, top | 1.111 ns | placed WNS +4.2 ps on the tile's post-tree views; after the tree -28 ps (3 endpoints), hold -20 ps before routing repair | cluster_003 |
| tile utilization | 54% | 61.5% at 148 x 120 um (miss, listed) | tile_005 |
| cluster outline | about 2:1, even bump columns | 700 x 300 um, 14 bump columns | cluster_002 |
| channels | at most 12 um | 11.98 um | cluster floorplan check |
| monitor keep-out | 30 x 30 um at (225, 150), no cells or routing below M8 | blockages on M1 to M7, no cell inside | cluster floorplan check |
| SLVT share | at most 25% of cells | tile 0.6 to 1.2% at placement, top 0% | tile_005, own measure |
| activation latency | at most 4 cycles | 4 register stages to every tile's queue | own measure on the placed netlists |
| static IR drop | 3% at 1.25 times peak power | not measured yet | |
| clock tree, tile | | latency 270 to 310 ps (slow), 153 to 179 ps (fast); 4,618 hold buffers; WNS 0 ps | tile_007 |
| clock tree, top | balanced to the tile's insertion delay | register latency 681 to 756 ps (slow), tiles' flops -7 to +11 ps from the registers' mean | cluster_003 |
| global route | no overflow | tile 0 overflow at WNS -1 ps; top 0 overflow | tile_007, cluster_003 |
| routing, tile | clean | detailed route 0 violations, 0 antenna violations, GDS written | tile_007 |
| core clock, routed tile | 1.111 ns with extracted parasitics | WNS -114 ps at `res_data`: the result buffer's read pointer drives 138 output selects ahead of the 700 ps output budget | tile_007 final |
| sign-off, tile | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (DRC, LVS, routing, antennas, gate simulation, equivalence, coverage, mutants among them); setup -115.5 ps at `res_data` (SS), 82 slew pins on the same net, `scan_out[1]` without a port buffer, VDD drop 0.74% against 0.6%, no recorded figures | tile_007, `signoff run signoff/mxu_tile.toml` |
| hold, tile | met at every corner | +20.4 ps (SS), +11.0 ps (TT), +2.7 ps (FF) | tile_007 sign-off |
| routing of the top, sign-off of the top | SIGNOFF PASS | not reached: the top's detailed routing was running at this commit | |

## Open items

* The tile's utilization misses 54% (61.5% at 148 x 120 um). The outline is
  to be recomputed from the measured area at RTL freeze; in this cluster that
  means a wider or taller tile and a new cluster outline on an even number of
  bump pitches.
* The top was placed and its tree balanced on the tile's views from after
  the tile's clock tree; it is to be balanced again on the routed tile's
  views. Two setup endpoints (`act_first` into the accepted-beat count,
  -28 ps) and the hold of the west input registers (about -20 ps at the
  fast corner) are open after the top's tree.
* The functional constraints take the clamp enable's path to `scan_out[0]`
  to `scan_out[7]` as false (test mode holds the clamps open, stated by an
  assertion in the rail sequencer).
* The routed tile misses setup by 114 ps at `res_data` (RC-extracted, slow
  corner): the outputs leave through a select on the result buffer's read
  pointer. The outputs are to leave straight from registers.
* The top's routing and GDS, the hand-off views from the routed tile into
  the top, the sign-off runs in both modes at both levels, `make signoff`,
  and the netlist power-cycle, scan and flat-timing runs on final netlists
  are still to come.
* The four-state reset check finds `scan_out[9]` unknown after reset on the
  placed netlist (chain 9 ends on command data without a reset).
* The cluster-level scan simulation takes over an hour in Icarus and has not
  finished once.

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
model's tests, the sign-off command's lock, design, bench and mutant checks
at both levels, the tile flow through global placement with its checks, the
sign-off command's early checks of both levels, and the floorplan check of
the placed tile.

Other targets: `make cases` regenerates the testbench's case files;
`make tile-place` and `make cluster-place` run each level through
placement into `build/orfs/`.

Tile run 008: the 148 x 140 um outline, registered outputs and a denser M5 grid
================================================================================

Run 007 routed clean but missed setup by 115 ps at ``res_data`` and the
tile's drop share by 0.14 points, and its outline gave 61.5% utilization
against 54%. Run 008 takes four changes from those reports into one pass
from synthesis to GDS, on 8 threads:

* the result buffer holds its head word in a register that drives the
  outputs, so ``res_pop`` reaches only the count, the flags and the head's
  clock gate (RTL ``56350fe``);
* the outline is 148 x 140 um, computed from run 007's routed area
  (5,438 um2 of cells and 5,618 um2 of banks at 54%);
* every scan port without a buffer of its own gets one in the stitching
  hook;
* the M5 pairs of the grid stand every 2.7 um instead of 5.4 um.

Two starts were stopped
-----------------------

The first start had no buffers on the ``scan_in`` ports. The chains' first
SI pins hung on the port nets, and the tree stage's hold repair kept adding
buffers without moving its worst endpoint::

      290 |  0 |  576 |  0 | +0.1% | -17.096 |  -259.282 | u_act/g_entry[2].low_word[44]$_DFF_P_/SI
     2510 |  0 | 2621 |  0 | +1.8% | -17.096 |  -223.479 | u_act/g_entry[2].low_word[44]$_DFF_P_/SI

It was stopped at 2,621 buffers. The stitching hook now buffers a chain's
start as it does its end.

The second start had the M5 pairs every 2.7 um at an offset of 2.7 um. A
check of its floorplan found one VSS strap across the east bank's side
edge, where a via to the bank's M4 bar has no room (``straddle VSS 146820
146940 edge 146880``). With an offset of 1.2 um every pair keeps at least
0.15 um from every macro edge (108 straps, none across an edge), and that
start ran to the end.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 007 (148 x 120 um)
     - run 008 (148 x 140 um)
   * - placed WNS / TNS, slow corner
     - -2.0 ps / -4.2 ps
     - -1.5 ps / -1.6 ps
   * - utilization placed / routed (own measure)
     - 61.5% / 64.9%
     - 52.5% / 55.4%
   * - register clock latency, slow (min / mean / max)
     - 270 / 293 / 310 ps
     - 252 / 275 / 299 ps
   * - register clock latency, fast
     - 153 / 168 / 179 ps
     - 145 / 157 / 175 ps
   * - hold buffers after the tree
     - 4,618
     - 4,562
   * - global route
     - 0 overflow, 22.7% of M2 to M6
     - 0 overflow, 18.2% of M2 to M6, 270,758 um
   * - detailed route
     - 0 violations after 8 iterations, 58 minutes
     - 0 violations after 7 iterations, 37 minutes
   * - flow's final report (extracted, slow)
     - WNS -113.9 ps at ``res_data``
     - WNS 0, worst slack +23.6 ps

The banks' clock pins came out 25 to 37 ps after the registers' mean at the
slow corner (26 to 39 ps at the fast one), against -7 to +4 ps in run 007:
the pin channels' clock buffers now sit further from the register tree's
root. Bank inputs paid for it in hold buffers, and sign-off passes.

Detailed routing::

   [INFO DRT-0199]   Number of violations = 9939.
   [INFO DRT-0199]   Number of violations = 1311.
   [INFO DRT-0199]   Number of violations = 949.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 214824 um.

Sign-off
--------

``signoff run signoff/mxu_tile.toml`` (both modes, the routed database) gave
SIGNOFF FAIL with 24 checks passed. The three failing checks failed only on
pending rows under which nothing failed any more (output setup, slew and
port buffers from run 007, and the VDD drop), so the rows were removed; the
record check was open::

   figures: synth_cells=33176 die_area_um2=20720 core_area_um2=20077 cell_area_um2=5406.2
   wire_length_um=2.1482e+05 power_mw=26.236 period_ns=1.111 setup_slack_ns=0.023571
   hold_slack_ns=0.008982 timed_endpoints=20800

With the rows removed, a run with ``--record`` wrote the tile's figures to
runs/signoff.csv (its only failing check was record itself, on its own
pending row), and the next full run gave::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - run 008
   * - setup slack (worst corner, func)
     - -115.5 ps
     - +23.6 ps
   * - hold slack (worst corner)
     - +2.7 ps
     - +9.0 ps
   * - slew misses
     - 82
     - 0
   * - VDD drop against the 0.6% share
     - 0.74%
     - within the share
   * - cell area, power on the workload
     - 5,438 um2, 26.4 mW
     - 5,406 um2, 26.2 mW

The views for the top were written from ``6_final`` with one corner a
session. The view's clock tree path at the slow corner is 205 to 254 ps,
against 228 to 348 ps in the view written after the tree.

Hold buffers
------------

The routed database of run 008 has 4,748 hold buffers, 11.9% of its 39,786
cells (taps, fillers and decaps aside). The tree stage's repair inserted
4,562 and the repair after global routing 186 more::

   4_1_cts.log:  [INFO RSZ-0032] Inserted 4562 hold buffers.
   5_1_grt.log:  [INFO RSZ-0032] Inserted 186 hold buffers.

The resizer names them ``holdN``, and the BUFx2 cells of that name in the
databases after the tree and after global routing match these two counts.
``scripts/measure/hold_buffers.tcl`` follows each buffer's fanout through
buffers and inverters to the pins it delays, and puts it in the first of
these classes that one of those pins fits: a bank input, a clock-gate
enable, an output port, a scan input (SI). A buffer with none of those loads
goes by what drives it: an input port, a bank output, or else other. The
classes come from the netlist, so they are the same at both corners. For
the worst hold path through each buffer the script also takes the capture
clock minus the launch clock, whose mean is given per class (for an input
port the launch is the mean clock arrival, from which the port budgets
count)::

   env MEASURE_ODB=build/orfs/mxu_tile/results/asap7/mxu_tile/base/6_final.odb \
       MEASURE_CORNER=fast openroad -exit -no_init -threads 2 scripts/measure/hold_buffers.tcl

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - pins served
     - capture minus launch, fast / slow
   * - scan input (SI)
     - 3,279 (69.1%)
     - 3,272 SI pins
     - -7.4 / -16.7 ps
   * - from an input port
     - 1,006 (21.2%)
     - 334 register pins
     - +19.9 / +34.6 ps
   * - into a bank input
     - 377 (7.9%)
     - 508 bank pins
     - +10.0 / -10.1 ps
   * - clock-gate enable
     - 4 (0.1%)
     - 2 enable pins
     - +33.2 / +52.6 ps
   * - other register inputs
     - 82 (1.7%)
     - 310 register pins
     - -1.7 / -8.5 ps

No buffer feeds an output port or starts at a bank output. 420 buffers have
loads of more than one kind: 276 of them reach a bank input and count
there, 140 reach a scan input and a data pin and count as scan, and 4 reach
a clock-gate enable.

Scan paths are most of it. Each SI pin is wired straight from the previous
flop's output, so the path is one clock-to-output and a short wire, which
at the fast corner is less than the 10 ps hold uncertainty, the flow's
15 ps margin and the flop's hold time together. The capture clock is on
average earlier than the launch clock, so skew does not cause these. 3,272
of the tile's 4,778 SI pins have a buffer. The 82 other buffers are the
same case without scan: 53 of them sit between the pair register and the
strip buffer, which are joined flop to flop.

Input ports are budgeted from the tree's mean arrival with a minimum delay
of 0, but the port registers are clocked behind the port clock gates, on
average 19.9 ps after the mean at the fast corner and 34.6 ps at the slow
one. Each input path needs that much delay plus the uncertainty and the
margin, which takes about three buffers for each register pin.

The banks' typical Liberty view asks 50 ps of hold at every input, against
a few picoseconds for a flop, and at the fast corner the banks' clock
arrives on average 10 ps after the registers that feed them (their clock
pins are 26 to 39 ps after the registers' mean). The bank inputs therefore
need the most delay of any class, and the count rests on the SRAM's
typical-only model. At the slow corner the registers that feed the banks
are clocked later than the banks, so the fast corner sets these buffers.

What the classes do not show is which corner's violation inserted each
buffer, since the flow repaired hold with both corners loaded. The script
fails when it finds no hold buffer or a buffer on no timed hold path: on
the placed database (``3_place.odb``) it ends in ``FAIL measure_hold_buffers:
no hold buffers``, and with an SDC that creates no clock in
``FAIL measure_hold_buffers: 4748 hold buffers lie on no timed hold path``.

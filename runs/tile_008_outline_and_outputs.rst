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

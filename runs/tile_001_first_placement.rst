Tile run 001: first synthesis and placement
============================================

The first tile RTL that elaborated (the working tree of 04:39, before the
carry-save lanes) went through synthesis, floorplan and placement at
1.111 ns, with scan flops, clock gates, derates and uncertainty, at the
slow and fast corners, on 8 threads. Synthesis offered LVT, RVT and SLVT.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 35,848 (4,524 um2 of standard cells, 4 SRAMs)
   * - flops replaced by scan flops
     - 4,683, none kept out
   * - chains
     - 1,171, 1,171, 1,171, 1,170
   * - placed cells, area
     - 36,140, 5,007 um2
   * - utilization (cells, taps, SRAMs over the core)
     - 62.4%
   * - SLVT share
     - 30.9% of the cells (36.3% after synthesis)
   * - WNS / TNS, slow corner
     - -23.5 ps / -549 ps, 47 endpoints, all in ``g_accumulate``
   * - worst hold, fast corner
     - -6.6 ps (``scan_in`` to the first scan input, repaired after the tree)
   * - run time
     - synthesis 3:24, floorplan 2:26, placement 10:52

::

   tns max -549.14
   wns max -23.51
   [INFO GPL-1005] Routability final weighted congestion: 1.0640

Findings
--------

Three things failed and were fixed for the next runs.

The SLVT share was over the specification's 25% cap. ABC maps for delay and
picks SLVT wherever it is offered, and 36% of the synthesized cells were
SLVT. Synthesis now maps to LVT and RVT only, and SLVT is left to the
resizer's Vt swap on failing paths.

The CI check found 4,722 supply pins without a net on the globally placed
database. The port buffers and the placer's repair buffers join no supply
net until the final report runs ``global_connect``. The placement hooks now
connect them after global and after detailed placement.

::

   CI FAIL supply pin u_act/place6673/VSS is not connected

The M5 straps at the platform's 0.3 um offset ran along the side edges of
the SRAMs, where no via to the macros' M4 bars fits (109 warnings). The M5
offset is now 2.7 um, which keeps every strap pair clear of the macro edges.

::

   [WARNING PDN-0110] No via inserted between M4 and M5 at (17.7120, 1.6560) - (17.7520, 1.7520) on VDD

Open
----

Utilization is 62.4% against the specification's 54%. At 148 x 120 um the
core holds 17,164 um2; 54% would need about 19,800 um2 for this netlist.
Routing congestion is estimated at 1.06 in the worst 1% of the tile, which
routing will have to show. Hold was not repaired (that follows the tree).

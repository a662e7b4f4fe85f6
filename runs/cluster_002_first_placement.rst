Cluster run 002: first floorplan and placement of the top
=========================================================

The flat synthesis of run 001 went through the floorplan, the power grid
and placement at 1.111 ns, slow and fast corners together, on 8 threads.
The last placement took the RTL of ``e6f1a1e`` (17,165 cells, 2,163 um2
after synthesis), whose input stages steer no wide enable from a late
input and whose spine copies clear from local registers. The tile is placed eight times from an early abstract
written by the project from the tile's placed database (``3_place``,
before its clock tree): LEF and one Liberty view a corner. Every figure
that involves a tile pin rests on that view and is an estimate. It took
four attempts to reach a placed database, and three more placements to
settle the constraints; the figures below are from the last one.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - placed
   * - die
     - 700 x 300 um, core from y = 1.08 um
   * - tiles
     - 148 x 120 um at x = 36.0, 196.0, 356.0, 516.0 um; south row R0 at
       y = 1.08 um, north row MX at y = 179.97 um
   * - channels, end margins, spine
     - 11.98 um; 36.0 and 36.05 um; 58.9 um
   * - monitor keep-out
     - 210 to 240 um by 135 to 165 um, placement blockage and M1 to M7
       obstructions, 113 rows cut around it
   * - pins
     - 284 on the west edge (M4, y = 129 to 171 um), 266 on the east edge
       (M4, centred on the spine), 110 on the south edge (M5, x = 344.7 to
       355.3 um, in the centre channel)
   * - M8/M9 mesh
     - 1.6 um straps every 5 um; M9 supply straps under the six VDD_AON
       bumps carry VDD_AON from 118.5 to 176.5 um and VDD_TILE above and
       below, all others VDD_TILE over the full height; 97 bumps feed 802
       points

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (taps aside), area
     - 18,818, 2,670 um2 (3,060 um2 with 13,353 taps and end caps)
   * - scan chains
     - 8: 3,129 flops (``clk_core``), 9: 86 flops (``clk_fab``); 10 flops
       with asynchronous reset stay out
   * - clamp enable
     - 2,144 clamps, 64 group and 8 tile buffers, all fixed
   * - WNS / TNS, slow corner
     - -471.7 ps / -13.3 ns, 48 endpoints, all at tile scan and reset pins
       or ``scan_out`` ports
   * - worst hold, fast corner
     - -457.1 ps (tile outputs, from the early view; no hold repair yet)
   * - global route (separate run)
     - no overflow; the spine's nets pass the monitor using at most 50% of
       the M4 tracks in a strip
   * - floorplan check, supply nets
     - 13 of 13 pass; VDD_TILE, VDD_AON and VSS each in one piece
   * - run time
     - synthesis 0:30, floorplan 1:31, placement 8:00 (global 4:41),
       global route 0:49

::

   tns max -13282.55
   wns max -471.69

Worst paths by endpoint group at the slow corner:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst slack
     - failing
     - cause
   * - tile ``scan_in``
     - -471.7 ps
     - 32
     - tile view: 566 to 723 ps of clock tree inside the unbuilt tile
   * - tile ``rst_n``
     - -328.8 ps
     - 8
     - tile view, as above
   * - ``scan_out`` ports
     - -454.2 ps
     - 8
     - clamp enable through the clamps of the tiles' scan outputs, 400 ps
       outside
   * - top flops (D)
     - +35.4 ps
     - 0
     -
   * - tile ``act_*``, ``wgt_*``, ``run``, ``res_pop``
     - +77.8 ps
     - 0
     -
   * - outputs ``res_*``, ``act_ready``, ``wgt_ready``, ``ahb_*``
     - +94.0 ps
     - 0
     -

On the RTL of ``5e1fb50`` the same floorplan gave -483.3 ps and -82.0 ns:
852 top flops failed, 712 of them from the core reset synchronizer (one
flop drove every synchronous reset across 700 um, -156.8 ps) and 140 from
``act_valid`` (450 ps outside, 280 ps of wire to the input stage and the
load enable of 140 input registers, -218.4 ps). The RTL change removed both.

Findings
--------

pdngen could not join the rails of the centre channel to the grid::

   [WARNING PDN-0178] Remaining channel (346.1940, -0.0090) - (353.8080, 122.5890) on M2 for nets: VDD_AON, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M5 straps every 10.8 um missed the 7.7 um of rows inside the halos; they
now run every 5.4 um. The lowest rail was then still cut off by the 110
south pins on M5, so the core starts four rows (1.08 um) above the south
edge.

Tap cells were put inside the monitor keep-out, whose blockages leave no
rail there, and ``check_power_grid`` failed on VSS (PSM-0069). The rows
through the keep-out and along its edges are now cut 0.27 um short of it.

``check_power_grid``, run as sign-off runs it, found the north half of
VDD_TILE cut off::

   [WARNING PSM-0039] Unconnected instance g_tile\[4\].u_tile/VDD at location (109.980um, 240.030um).
   [ERROR PSM-0069] Check connectivity failed on VDD_TILE.

Every M9 supply strap changed to VDD_AON across the spine, so nothing
joined the two halves on the die (134 shapes and the four north tiles).
Only the straps under the six VDD_AON bumps change net now; the others carry
VDD_TILE through the spine, and all three nets are in one piece.

``dont_touch`` on the clamps stopped global placement, because the
resizer may not insert a buffer ahead of a pin that it may not touch::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_tile\[4\].u_tile_clamp/g_bit\[10\].u_clamp/B' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net clamp_pass

The clamp enable's tree is now built after synthesis (one BUFx12f per tile,
one BUFx4f per 34 clamps), and its two lower levels are fixed with their
nets. Repair still buffers the net from the sequencer to the eight tile
buffers.

The placer's routability mode inflated cells for a weighted congestion of
1.08 that did not move in four rounds (15 minutes). It is off now, and the
global route of the placed top shows no overflow.

``scan_en`` was first timed as an input of both clocks with 400 ps outside.
Its tree to 3,200 scan enables and eight tiles ended 1.7 ns after the clock
(-756 ps), and its ``clk_fab`` delay made every path into ``clk_core``
flops a crossing. Functional mode now holds it at 0, as the tile's does.
The scan-input checks of ASAP7's scan flops have no condition, so the shift
paths stay timed and hold-repaired.

A repair of setup at placement
------------------------------

On an earlier placement (``scan_en`` still timed, -433.8 ps, 1,162
endpoints), ORFS's optional step ``3_6_place_repair_timing`` was run to see
how much repair recovers before the tree. Setup repair took the worst slack
to -319.7 ps and the failing endpoints to 51, about the count of tile-pin
and scan-port endpoints alone, so the reset fan-out and the port enable
were repaired by sizing and buffering. Its hold repair then began to buffer
against the early view's -482 ps (4,286 buffers) and was stopped; no
database was kept.

::

       final |     289 |     676 |      148 |      2 |    10 |    +0.0% | -319.707 |   -39283.5 |    -7198.2 |     51 | g_tile\[0\].u_tile/scan_in[0]

Open
----

The tile-pin paths wait for the tile's own abstract after its clock tree,
and for the top's clock tree balanced to it. The early view has 566 to
723 ps of clock tree and 499 fF on the tile's clock pin, because the tile
had no tree yet. The ``scan_out`` paths need the clamp enable's root net
repaired (the flow repairs setup only after the tree) or a smaller output
budget for the test pins. Hold, the grid's drop and the IR check were not
run. ``check_power_grid`` without ``-dont_require_terminals`` still reports
VDD_TILE as having no terminals (PSM-0025), since only tile pins hang on it.

Tile run 004: scan enable held, setup repair before legalization
================================================================

Same RTL as run 003 (05:18, carry-save lanes). Two changes: the functional
SDC holds ``scan_en`` at 0, and a setup repair runs on the globally placed
tile before detailed placement, where SLVT comes in on failing paths only.

::

   [INFO RSZ-0094] Found 58 endpoints with setup violations.
   [INFO RSZ-0051] Resized 228 instances: 18 up, 0 up match, 0 down, 210 VT
   [INFO RSZ-0040] Inserted 10 buffers.
   tns max -48.51
   wns max -5.92

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
     - run 004
   * - placed cells, area
     - 33,749, 4,895 um2
     - 33,657, 4,882 um2
   * - utilization (cells, taps, SRAMs over the core)
     - 61.7%
     - 61.6%
   * - SLVT share
     - 0.6%
     - 1.2%
   * - WNS / TNS, slow corner
     - -86.5 ps / -5,175 ps
     - -5.9 ps / -48.5 ps
   * - failing endpoints
     - 105
     - 21, all in ``g_accumulate[0]``
   * - worst hold, fast corner (before hold repair)
     - -5.4 ps
     - -4.9 ps
   * - scan chains
     - 1,163, 1,163, 1,162, 1,162
     - 1,163, 1,163, 1,162, 1,162
   * - CI check (constraints, SRAMs, supplies)
     - pass
     - pass

The remaining failures are the first align-and-add stage of accumulator 0:
32 stages from the read select in ``u_ctrl`` through a small adder, ten
levels of compare and select, the magnitude adder and a five-level select.
That is logic depth, and it is written up for the RTL with the two other
points found on the way (the result outputs leave through a select after
their registers, and ``rst_n`` reaches the units unregistered).

Checks on the globally placed database: the flow's own CI check passes. The
sign-off command's early run passes lock, placement (taps), exceptions and
constrained, and fails ``sdc`` only because ``signoff/mxu_tile.toml`` has
no ``[[timing.port]]`` entry yet; with the tile's budget, driver and load
entered in a trial copy of that file it passes (SIGNOFF PARTIAL). The
project's floorplan check passes outline, pin sides and window, macro
orientation and placement, chains and routing layers, and fails
utilization (61.6% against 54% within 3 points).

Run times on 8 threads: synthesis 3:20, floorplan 3:06, placement 11:46
(global 5:57, resize 1:59, repair and detailed 2:58), 18:41 in all.

Not checked yet: hold (repaired after the tree), routing congestion beyond
the placer's estimate (1.06 weighted congestion), IR drop.

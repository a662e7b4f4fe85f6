Cluster run 001: first synthesis of the top
===========================================

The top RTL of 04:42 (the working tree on ``e312ac2``) was synthesized at
the slow corner with the tile as a black box, first with kept hierarchy and
LVT, RVT and SLVT, then flat with LVT and RVT. Each run took about 45 s on
one thread.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - hierarchical, LVT RVT SLVT
     - flat, LVT RVT
   * - cells (tiles aside)
     - 17,892
     - 15,896
   * - flops (asynchronous ones)
     - 3,209 (10)
     - 3,206 (10)
   * - clamps (AND2, kept)
     - 2,144
     - 2,144
   * - buffers
     - 1,667
     - 1,558
   * - SLVT share
     - 32.5%
     - 0%
   * - standard-cell area
     - 2,233 um2
     - 2,049 um2

The plan counted 14,000 cells for the top. The flat netlist has 15,896,
13% more, well under the specification's ceiling of 28,000. The clamps
alone are 2,144 cells and the flops 3,216.

Findings
--------

With SLVT offered, ABC mapped a third of the top's cells to it, mostly
buffers (1,280 ``BUFx2`` and ``BUFx3`` in SLVT), against the 25% cap. The top's
logic is a few gates deep between registers, so SLVT is no longer offered.

With the hierarchy kept, the constants at the west end of the result bus
(``west_*`` of merge stage 0) stopped at module ports and became tie cells
(279 ``TIELO`` at the floorplan) with live logic behind them. The flat run
sweeps them. Flat synthesis would also merge the column copies of the spine
registers (``column_*`` in the activation broadcast and weight router),
which are equal in logic, into one flop driving all four columns; a
canonicalization hook now marks every flop of those two units ``keep``. The
flat netlist has four copies of each, as the RTL has.

Reading the tile's RTL as a black box, the frontend copied the tile's
generate indices onto its instances, and the netlist reader stopped::

   [ERROR STA-0171] .../1_2_yosys.v line 45194, syntax error
     mxu_tile #(.bank(32'b...11), .lane(32'b...1)) \g_tile[0].u_tile (

The same hook removes those parameters. Once the tile's Liberty view exists,
synthesis takes the tile's ports from it and does not read the tile's RTL.

Open
----

Synthesis without the tile's views (as in CI) gives the same 15,904 cells.

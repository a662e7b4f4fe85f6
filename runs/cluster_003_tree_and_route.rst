Cluster run 003: clock tree and routing on the tile's real views
================================================================

The top of run 002 (RTL of ``e6f1a1e``, unchanged since) was placed again
on the tile's first real views and taken through the clock tree, global
and detailed routing, on 8 threads. The views are the tile's own, written
from its database after its clock tree (``4_cts``) with one corner a
session, and copied to ``build/flow_cluster/views_4_cts`` so that the run
does not change under us when the tile writes its routed views. The
tile's GDS from routing did not exist yet. Figures that involve a tile pin
rest on the ``4_cts`` view and are estimates until the top is balanced to
the routed tile.

Tile latency before the tree
----------------------------

The view gives the tile's clock tree path as ``min_clock_tree_path`` and
``max_clock_tree_path`` on its clock pin (240 to 312 ps at the slow corner,
151 to 218 ps at the fast one). With ideal clocks OpenSTA subtracts it at
the tile's clock pin, so placement already times a tile as if its flops
were clocked with the top's (here with the early view)::

   1081.0 ^ g_tile[0].u_tile/clk_core (mxu_tile)
   -280.2  800.8   macro clock tree delay

No latency has to be set by hand before the tree. The -472 ps of run 002
came from the early view, written from the tile before it had a
tree: its arcs held no clock latency, while its clock tree path was the
delay of the unbuffered clock net, so the subtraction made every path into
a tile pin that much too short.

Clock tree
----------

The tree builder makes one tree for the eight clock-stop gates, treating
each gate with its tile as a macro sink, and one for the 3,137 core
registers. It then delays the register tree with its own delay buffers to
meet the gates plus the tile's insertion delay. Three things were changed
around it.

The placer had left each clock-stop gate up to 150 um from its tile, with
an unbuffered net to the tile's clock pin, because the builder skips a net
with one sink. ``clock_gates.tcl`` now moves every gate under its tile's
clock pin after global placement. With the gates far away, the builder
took their long nets into the insertion delay and delayed the registers
about 350 ps too far.

The platform estimates clock wires at 51 ohm/um. ``pre_cts.tcl`` estimates
them as M5 (19 ohm/um), as the tile does.

``clock_balance.tcl`` checks the result against the view. A tile's flops
are taken to be clocked at its pin plus the middle of the view's clock
tree path. On the real view the builder left the tiles 27 ps late on
average, and the outer tiles later than the inner ones, so buffers went
ahead of four tile gates and three ahead of the register tree (17 in all).

::

   clock balance: tile view 240.4 to 312.5 ps inside, top registers 645.4 ps, tiles -27.5 ps early on average
   clock balance: g_tile\[0\].u_tile flops -3.1 ps from the top's mean
   clock balance: g_tile\[5\].u_tile flops 10.5 ps from the top's mean
   clock balance: 17 buffers added

Trials on the placement of run 002 with the tile's trial tree (the builder
alone, then with smaller register clusters) gave a spread of the top's
register latencies of 86 to 119 ps at the slow corner. The builder's own
clusters gave the least, so they stay.

.. list-table::
   :header-rows: 1

   * - clock figure, after the tree and its repair
     - slow
     - fast
   * - ``clk_core`` register latency, min / mean / max
     - 681 / 718 / 756 ps
     - 421 / 454 / 493 ps
   * - ``clk_core`` spread over the 3,137 registers
     - 75 ps
     - 72 ps
   * - tiles' flops (pin plus the view's middle) against the mean
     - -7 to +11 ps
     - not balanced separately
   * - ``clk_fab`` register latency, min / mean / max
     - 78.4 / 79.0 / 79.6 ps
     - 46.9 / 47.6 / 48.3 ps

The figures are from placement parasitics with clock wires on M5, one
corner a session. The clock-stop gates are clocked about 300 ps before
the registers, as the tiles' insertion delay asks, so the enable register
of the gates (``tile_clock_enable``) launches late against them and met
with 0.2 ps to spare after repair.

Clamp enable at the test outputs
--------------------------------

At placement every failing endpoint was a ``scan_out`` port of chains 0
to 7 (-371 ps, 7 endpoints). The tiles' own chain ends reach those ports
with 90 to 190 ps to spare. What failed was the clamp enable: from the
sequencer's ``pass`` register through the fixed two-level enable tree and
the clamp of each tile's last scan output, then across the spine to the
test pins in the centre channel::

   scan_out[3] (output)                 1407.60 1695.85 -288.26 (VIOLATED)
   scan_out[3] (output)                 1407.60 1238.99  168.61 (MET)

Nothing samples ``scan_out`` in functional mode, and in shift
``test_mode`` holds the clamps open, so the enable's register has no
capturing end there. The functional SDC now carries a false path from
that register to ``scan_out[0]`` to ``scan_out[7]``, with its reason.
The routed database was built with the SDC before this change, so the
flow's own figures below still show those ports.

Scan enable
-----------

The functional SDC holds ``scan_en`` at 0, and the resizer neither buffers
a port under case analysis nor repairs its net. After the tree the port's
net still drove 3,216 pins, the scan flops' enables and the eight tiles.
The first routing attempt was stopped in detailed routing, and
``pre_global_route.tcl`` now lifts the case analysis, buffers the port,
lets ``repair_design`` build the tree (75 buffers) and sets it again.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow
     - hold, fast
     - other
   * - run 002, placed, early view
     - -471.7 ps / -13.28 ns
     - -457.1 ps (no hold repair)
     -
   * - placed, ``4_cts`` view
     - +4.2 ps / 0
     - -5.5 ps (no hold repair)
     - 69% utilization with the tiles
   * - tree and repair
     - -28.1 ps / -0.04 ns (3 endpoints)
     - -19.5 ps (-4.6 ns)
     - 2,034 hold buffers, 3,146 um2 of cells
   * - global route, flow's own figures
     - -304.3 ps / -1.42 ns
     - +10.0 ps
     - no overflow, M4 at 19% and M7 at 0.02%
   * - detailed route
     - not reached
     - not reached
     - 2,885 violations after the first pass

Every figure above but the global route's is from one corner a session,
with the functional SDC as committed (so with the ``scan_out`` false
path). The global route's figures are the flow's, with both corners in
one session and the SDC from before the false path, whose only misses
are the ``scan_out`` ports.

The remaining setup misses are ``accepted[6]``, ``accepted[7]`` and
``act_ready`` of the activation broadcast, from ``act_first`` (450 ps
outside) through the count of the pass's accepted beats, with one 208 ps
stretch of wire from the west pins. The hold misses at the fast corner
are the west input registers of both streams (``in_data``, ``in_scale``, ``in_addr``),
whose clock arrives 30 to 40 ps after the mean from which the ports'
zero minimum delay counts. The flow's repair, with both corners in one
session, saw them met with its 10 ps margin::

   u_weight_router.in_data[3]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  502.20  482.68  -19.52 (VIOLATED)

The sign-off command's early run on the database after the tree passed
its constraint checks (``sdc``, ``constrained``, ``exceptions``), taps and
lock, with the false path in place.

Open
----

Detailed routing was slow with both levels routing at once on 15 cores:
the first pass took 25 minutes and left 2,885 violations, and the second
pass was at 50% (3,171) when this record was written. The final stage
(fill, extraction, SPEF) follows it in the background. The GDS merge
cannot finish until the tile's routed GDS exists.

Not run: the sign-off command on the routed top, hold and setup on
extracted parasitics, DRC and LVS, power and the drop analysis.

The top is balanced to the tile's ``4_cts`` view. Once the tile's routed
views exist, the tree should be built again against them, since a view
taken before routing can be some tens of ps off the routed tile's
latency. A larger hold margin (about 40 ps) would also cover the
fast-corner misses at the west input registers that the flow's own
two-corner session does not see.

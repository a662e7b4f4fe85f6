Tile run 007: clock tree, routing and sign-off
================================================

The RTL and settings of run 006 (current RTL, 33,331 synthesized cells)
were placed again and taken through the tree, global and detailed routing,
fill, extraction and GDS, on 8 threads. Placement was unchanged and ended
at -2.0 ps WNS and -4.2 ps TNS at the slow corner, 61.5% utilization.

Clock tree
----------

The tree is built from BUFx12 alone with clock wires estimated on M5
(``set_wire_rc -clock -layer M5``), where the platform's default assumes
51 ohm/um. The builder still makes one tree for the 25 clock gates and one
for the 757 ungated registers, and balances the 25 gated branches with 14
delay buffers. The four banks are taken off the tree before it is built.
Hung straight on the nearest register leaf, they sat 46 to 94 um from its
driver and were clocked 35 to 80 ps after the registers, which would have
added that much hold delay to every one of the 556 bank inputs. Each pin
channel now gets a BUFx12 beside its two clock pins, fed by one trunk
buffer from the register tree's root net.

::

   slow: 4778 registers, latency min 270.0 mean 293.2 max 309.7 ps, spread 39.8 ps
   fast: 4778 registers, latency min 153.1 mean 167.8 max 178.8 ps, spread 25.7 ps
   g_bank\[0\].u_sram/u_macro/clk: slow 297.3 ps
   g_bank\[3\].u_sram/u_macro/clk: fast 172.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - trial tree of run 005 (stock settings)
     - run 007
   * - register clock latency, slow corner
     - 177 to 420 ps
     - 270 to 310 ps (mean 293)
   * - register clock latency, fast corner
     - not recorded
     - 153 to 179 ps (mean 168)
   * - spread of the register latencies, slow / fast
     - 242 ps / not recorded
     - 40 ps / 26 ps
   * - bank clock pins against the register mean, slow / fast
     - on the gates' tree (174 um of sink wire)
     - -7 to +4 ps / +4 to +14 ps
   * - setup after the tree and repair
     - -5.0 ps
     - -0.01 ps
   * - hold endpoints before repair, buffers inserted
     - 5,061, 4,023
     - 4,308, 4,618 (worst +15.0 ps with 15 ps asked)

Hold is repaired to the flow's 15 ps margin. Of the endpoints that the
repair log samples, 420 are scan inputs between neighbouring flops, 36 are
port registers (timed from the mean clock arrival with no outside delay)
and one is a bank input. The hold count did not fall with the skew,
because with a 15 ps margin nearly every short shift path needs a buffer
whatever the tree does.

Scan enable
-----------

The global router reported ``scan_en`` with 4,804 terminals. The
functional SDC holds it at 0, so neither ``buffer_ports`` nor
``repair_design`` touched it after run 004, and the scan and clock-gate
enables all hung on the port's own net, at 38 ns of slew::

   [WARNING GRT-0281] Net scan_en has a large fanout of 4804 terminals.
   g_lane[1].u_lane/final_rows[22]$_DFF_P_/SE  320.00 38340.16 -38020.16 (VIOLATED)

A pre-route hook lifts the case analysis, buffers the port, lets
``repair_design`` build the tree (85 buffers) and sets the case analysis
again. A first attempt inside the tree hook, with ``repair_design`` run
straight after the port buffer and no new parasitic estimate in between,
built nothing. With the estimate in between it built the tree.

Routing
-------

Global routing had no overflow anywhere (22.7% of the M2 to M6 resources
used, 283,527 um). After repair on its parasitics, setup was at -0.9 ps
and hold at +15.0 ps, so detailed routing was started.

Detailed routing converged in eight iterations to no violation, in 58
minutes, while the top was routed on the same machine::

   [INFO DRT-0199]   Number of violations = 9050.
   [INFO DRT-0199]   Number of violations = 1040.
   [INFO DRT-0199]   Number of violations = 682.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 221859 um.
   Total number of vias = 369447.

The first iteration's markers were mostly end-of-line keep-outs and
rechecks on M2 and M3 (2,847 and 1,694 on M2). The platform has no antenna
rules, and ``check_antennas`` found nothing.

Reading the extracted SPEF back, OpenSTA dropped nodes of the three SRAM
clock nets::

   [WARNING STA-1652] .../6_final.spef line 1853907, pin sram_clock_trunk:16 not found.

The tree hook had given each of those nets the name of the buffer that
drives it, so the reader took a net's inner node for a pin of the
instance. The hook now names the nets ``sram_clock_feed`` and
``sram_clock_pair_0`` and ``_1``. This database was not rebuilt for that.
Its three nets were renamed on the routed and filled databases by a
one-off odb script, and the final report, extraction and GDS were run
again from there.

Final report and sign-off
-------------------------

With the extracted parasitics, setup fell from -0.9 ps at global route to
-113.9 ps in the flow's final report, all of it on the result outputs.
The result buffer's ``read_pointer`` drives its 256 output selects through
a BUFx24 with 138 loads, spread over the width of the tile. The estimate at
global route was in budget, and the routed net is not::

   138  123.73   27.70   39.22  463.82 v u_result/place4881/Y (BUFx24_ASAP7_75t_SL)
                455.95  151.78  615.60 v u_result/_1187_/A (NAND2x1_ASAP7_75t_SL)
                               -113.90   slack (VIOLATED)

The sign-off command ran every check in both modes on the routed tile and
gave SIGNOFF FAIL, with 24 checks passed:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``slack:output_setup/func/*``
     - -115.5 ps at SS, -49.6 at TT, -27.3 at FF (59 of 268 outputs at SS)
     - the ``read_pointer`` net above
   * - ``electrical:slew/*``
     - 82 pins over 320 ps at SS, 95 at FF, worst 466 ps
     - every one is a load of the same net
   * - ``electrical:port_buffers``
     - ``scan_out[1]``
     - chain 1 ends on a flop whose net also feeds logic, and the stitching
       hook ties that net to the port when the port has no buffer
   * - ``ir:drop/VDD``
     - 0.74% (5.18 mV) against 0.6%
     - not analysed yet
   * - ``record``
     - no row in runs/signoff.csv
     - figures are recorded once the tile passes

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func
     - -115.5 ps
     - -49.6 ps
     - -27.3 ps
   * - setup, shift
     - 3.17 ns
     - 3.24 ns
     - 3.26 ns
   * - hold, both modes
     - 20.4 ps
     - 11.0 ps
     - 2.7 ps

Clock latency at the slow corner is 274 ps, skew 38.5 ps, clock slew
23.8 ps and the port registers lie within 11.8 ps of the mean arrival.
Hold was repaired to 15 ps on estimates and ended at 2.7 ps at the fast
corner after extraction. The cell area is 5,438 um2 (39,980 placed cells,
4,778 registers), utilization 64.9%, power 26.4 mW on the workload, and
DRC, LVS, routing, gate simulation, equivalence, coverage and mutants
pass.

Views for the top (``make tile-abstract``) were written from the tree
database as soon as it was repaired, then again from ``6_final`` with its
SPEF: ``mxu_tile.lef``, ``mxu_tile_slow.lib``, ``mxu_tile_typ.lib`` and
``mxu_tile_fast.lib`` beside ``6_final.v``, ``6_final.spef`` and
``6_final.gds``.

Open
----

The ``read_pointer`` net needs to be split. The quickest route is an ECO
round on the routed tile (``repair_design`` and ``repair_timing`` on the
extracted parasitics, incremental routing, fill), which also gives
``scan_out[1]`` its buffer. In the RTL, registering the select ahead of the
result outputs removes the path, which was written up for the RTL after
run 004. The stitching hook should insert a buffer wherever a chain ends on a
port without one. The VDD drop needs a look at the grid around the
datapath. None of this was run in this pass. Detailed routing took an hour
while the top was routed at the same time, so a further pass from the tree
to sign-off takes about two hours.

Mondulkiro-MXU integration notes
================================

Mondulkiro-MXU (``mxu_cluster``) is a hard block of 700 x 400 um with eight
INT8 GEMM tiles, 32 SRAM macros and the logic around them. The chip places it
1,024 times. The tiles are on the switched rail VDD_TILE, and everything else
in the cluster, including the clamps on every tile output and the rail
sequencer, is on the always-on rail VDD_AON. Activations and weights come in
at the west edge, results leave at the east edge, and the register port, the
rail handshake, the clocks, the resets and the test pins are on the south
edge.

What the ports and registers do is given in "Mondulkiro-MXU interface", and
how the cluster is built in "Mondulkiro-MXU specification".

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - placement
   * - west
     - ``act_*`` (140), ``wgt_*`` (144)
     - M4, at the spine's height, activation above its centre line and
       weights below, one pin every three tracks
   * - east
     - ``res_*`` (266)
     - M4, centred on the spine, one pin every three tracks
   * - south
     - ``ahb_*``, ``clk_core``, ``clk_fab``, ``rst_core_n``, ``rst_fab_n``,
       ``rail_req``, ``rail_good``, ``test_mode``, ``scan_en``,
       ``scan_in[9:0]``, ``scan_out[9:0]`` (110)
     - M5, in the 12 um channel between tiles 1 and 2, one pin every two
       tracks

Every stream pin goes straight into a register at the cluster's edge or
leaves one, and the port delays are those of the specification, "Port
budgets". The pin order inside each group comes from the flow's pin script
and is fixed in the LEF abstract.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - domain
   * - ``clk_core``
     - 1.111 ns (900 MHz), locked to the HBM3E data rate
     - 10 ns
     - streams, tiles, rail sequencer, core registers
   * - ``clk_fab``
     - 2.5 ns (400 MHz), asynchronous to ``clk_core``
     - 10 ns
     - AHB-Lite register port

Both clocks enter at the south edge. The cluster's ``clk_core`` tree is
balanced to the tiles' insertion delay, so the top's registers and the
tiles' registers see a clock edge at about the same time. The port budgets
of the specification ("Port budgets") count from the mean clock arrival at
the cluster's registers, which is the insertion delay below.

.. list-table:: Mean clock arrival at the cluster's registers (run cluster_010, sign-off)
   :header-rows: 1

   * - clock
     - slow (SS, 0.63 V, 100 C)
     - typical
     - fast
   * - ``clk_core``
     - 650.8 ps
     - 509.8 ps
     - 429.0 ps
   * - ``clk_fab``
     - 69.4 ps
     - 52.0 ps
     - 42.4 ps

Every register on a port path is within 18.3 ps of that mean (run
cluster_010, sign-off ``clocks``).

An input delay is counted from the clock edge at the cluster's registers.
For example, take a ``clk_core`` edge that enters the ``clk_core`` pin at
time 0 at the slow corner. It reaches the cluster's registers at 650.8 ps.
An activation beat launched by that edge on the chip's side may reach its
pin as late as 650.8 + 450 = 1,101 ps, and the next edge captures it at the
registers at 1,762 ps. The minimum delays are 0, so the beat must not reach
the pin before 650.8 ps. The chip therefore clocks its registers on the
other side of each interface with about the cluster's insertion delay, as
the cluster does for its tiles. The cluster's Liberty views carry the
insertion delay in their arcs, so chip-level timing with them needs no
further adjustment.

Outline and bumps
-----------------

Clusters abut on a 700 x 400 um step. Bumps are on a 50 um pitch, in 14
columns at x = 25 + 50i um (i = 0 to 13) and 9 rows at y = 50j um
(j = 0 to 8), counted from the cluster's south-west corner. The rows at
y = 0 and y = 400 um lie on the outline and are shared with the clusters to
the south and north. A bump carries a supply where i + j is odd and VSS
where it is even, so every supply bump has VSS bumps on its four sides. The
supply is VDD_AON in the spine row (j = 4) and VDD_TILE in every other row.
The bump at (225, 200) um falls on a VSS site and belongs to the monitor.
For example, the bump at (75, 50) um (i = 1, j = 1) is VSS, and its
neighbours at (25, 50) and (75, 0) um carry VDD_TILE.

The map continues across every seam. The 14 columns are an even count, so
column 0 of the eastern neighbour (i = 14 counted from this cluster) has the
parity that the checkerboard needs, and the 8 row pitches are an even
count, so a shared row is the same in both clusters. On the chip the
VDD_AON rows therefore fall every 400 um, at y = 200 + 400k um, and every
other row is VDD_TILE.

Under the bumps lies an M8 and M9 mesh of the three nets (``pdn.tcl`` of
the cluster's flow). Straps 1.4 um wide run every 2.5 um in both
directions, supply at 1.25 + 5k um and VSS at 3.75 + 5k um, east-west on M8
and north-south on M9, so that each net has 28% of each layer. Each bump
connects straight down to the three straps of its net under its pad. Over
the monitor's bump the mesh leaves a window of 20 x 20 um free on both
layers (section "Monitor keep-out"). The step is a multiple of 5 um both
ways, so the straps of two neighbours line up at the seam. Within 100 um of
the centre channel, the M9 supply straps that no pad covers carry VDD_AON
from the spine down to the south margin, to feed the cells there, and
VDD_TILE above the spine. These 28 straps stop 2 um short of the south
edge, so the VDD_TILE end of the neighbour's strap meets nothing. Every
other strap that reaches the outline carries the same net as the strap it
meets. On the cluster of run cluster_010 (the project's edge-strap measure,
``scripts/measure/edge_straps.tcl``), 140 VSS and 91 VDD_TILE M9 straps end
on both the north and the south edge, 42 VDD_TILE pieces of the spine's
supply columns and the 28 feed straps on one edge, and 80 VSS, 36 VDD_TILE
and 12 VDD_AON M8 straps on both the west and the east edge, with 64
VDD_TILE pieces of rows split around the centre channel and the south feed
on one edge each. The monitor window cuts four VSS and four VDD_AON M8 rows
and four VSS and four VDD_TILE M9 straps into pieces that reach one edge
each, so on the floorplan of the grid with the window 136 VSS and 87
VDD_TILE M9 straps and 76 VSS, 36 VDD_TILE and 8 VDD_AON M8 straps end on
both edges. Abutted clusters therefore join like nets only. Release 1.1 had
1.6 um straps every 5 um (16% of each layer a net); the denser mesh came
with the drop at the peak workload (section "IR drop").

The cluster's VDD_TILE port is a pin on each VDD_TILE M9 strap under each of
its 56 pads. VDD_AON and VSS have the grid's ports.

Monitor keep-out
----------------

A 30 x 30 um keep-out in the spine, centred at (225, 200) um, is left for the
chip's process and thermal monitor. The cluster places no cell there and
routes nothing below M8 across it, and the project's keep-out measure found
no cell, signal wire or supply shape below M8 inside it on the routed
cluster of run cluster_007. The bump above it is the monitor's and not one
of the cluster's VSS bumps. The chip places the monitor inside the keep-out
and connects it to that bump.

The path from the bump down to the monitor is the chip's own. M8 and M9
carry no strap, pin or via of the cluster in a window of 20 x 20 um centred
on the bump, from (215, 190) to (235, 210) um. That is the bump's 16 um pad
and 2 um on each side, more than the 1.0 um that the rules ask beside wires
over 1 um wide. The straps that would cross the window are cut 1 um outside
it:

.. list-table::
   :header-rows: 1

   * - layer
     - straps cut
     - pieces
   * - M8
     - VDD_AON at y = 191.25, 196.25, 201.25 and 206.25 um, VSS at
       y = 193.75, 198.75, 203.75 and 208.75 um
     - x = 0 to 214 um and 236 to 700 um
   * - M9
     - VDD_TILE at x = 216.25, 221.25, 226.25 and 231.25 um, VSS at
       x = 218.75, 223.75, 228.75 and 233.75 um
     - y = 0 to 189 um and 211 to 400 um

The 16 VSS vias between M8 and M9 at the crossings inside the window go
with them, and no via between M7 and M8 was there, since the keep-out has
no M7. Every piece still crosses rows or straps of its own net and is
joined to them by vias (each M9 piece by 34 or 38 vias, each M8 piece by at
least 6 to M9 and 19 to M7). The window's edges lie in the gaps between
straps, so the nearest straps that run past it (x = 213.75 and 236.25 um on
M9, y = 188.75 and 211.25 um on M8) are 0.55 um outside it and 2.55 um from
the pad, and the chip has the whole window for its pad and via stack, with
the keep-out below it. The monitor's bump feeds none of the cluster's nets,
so the feed points of the drop analysis are the same as before the window.
The floorplan check (``make cluster-check-floorplan``, and in CI on the
top's floorplan) and the keep-out measure fail on any shape on M8 or M9 or
any via in the window.

IR drop
-------

The static IR-drop limit of 3% holds at 1.25 times the peak workload's
power, which is 2.4% at the workload's power. The cluster takes all of it
between its bumps and its cells: 0.6% inside each tile and 1.8% in the
cluster grid (the derivation is in the specification, "IR-drop budget"). The
drop in the chip's package and bumps is therefore not part of the cluster's
budget and must be held separately by the chip.

The sign-off command takes power and drop over the peak window of the
workload (its passes 1 to 4). On run cluster_014 the cluster draws
299.2 mW there, 287 mW of it on VDD_TILE (each tile 35.86 mW, run
tile_014) and 12.3 mW on VDD_AON. The cluster grid, with the monitor window
cut out of its M8/M9 mesh (section "Monitor keep-out"), drops 0.965% on
VDD_TILE, 0.958% on VDD_AON and 0.926% on VSS, and the tile 0.216% on VDD
and 0.206% on VSS. Both levels together reach 1.476% on VDD_TILE, 1.198%
on VDD_AON and 1.415% on VSS at 1.25 times that power, against 3%.
``make ir-maps`` writes these figures as ``VDD_TILE.rpt`` and
``VDD_AON.rpt`` with their maps, and ``make handoff`` hands the reports
off.

Rail controller
---------------

The rail handshake is asynchronous to both clocks, and ``rail_good`` is
synchronized inside the cluster. The chip's rail controller keeps one
handshake with every cluster:

* it raises a cluster's ``rail_good`` once VDD_TILE is within its limits
  after that cluster's ``rail_req`` has risen,
* it returns ``rail_good`` low after ``rail_req`` has fallen, even when
  VDD_TILE stays up because other clusters still request it,
* it keeps VDD_TILE up while any cluster's ``rail_req`` is high, and may turn
  it off once no cluster requests it.

So ``rail_good`` acknowledges this cluster's own ``rail_req`` and is not a
power-good of the shared rail. The cluster raises ``rail_req`` only after it
has seen ``rail_good`` low, and it needs no bound on the controller's
delays. Microsecond delays are normal, and the testbench's regulator model
uses 1.0 to 1.4 us.

Power-up and power-down
~~~~~~~~~~~~~~~~~~~~~~~

Software powers the tiles up by writing ``power_on`` in ``CTRL``. The
sequencer then:

#. waits until it has seen ``rail_good`` low, and raises ``rail_req``,
#. waits for ``rail_good``,
#. runs the tile clocks for 16 cycles with the tile reset asserted,
#. releases the tile reset, and a cycle later the clamps.

``STATUS.tiles_on`` is then set. The weights were lost with the rail, so
software loads them through the weight stream, sets ``run_enable`` and
starts the activation stream with a pass's first beat.

Writing ``power_on`` as 0 powers the tiles down. The sequencer closes the
clamps, clears the valid bits of the top's stream pipelines, stops the tile
clocks, asserts the tile reset, drops ``rail_req`` and waits for
``rail_good`` low. A pass in flight is abandoned and ``EVENTS.abandoned``
records it.

If ``rail_good`` falls while the tiles are powering up or on, the cluster
takes it as a rail fault. It closes the clamps at the third or fourth
``clk_core`` edge after the fall, powers down and sets
``EVENTS.rail_fault``.

Rail hold after a fault: the chip's rail controller must keep VDD_TILE
within its limits for at least 10 ns after any fall of ``rail_good`` that
comes while ``rail_req`` is high. The cluster needs the rail until its last
clamp has closed. The project's clamp measure times that at the slow corner
on the final netlist and its parasitics: at most four ``clk_core`` periods
after the fall (4,444 ps), plus 1,403 ps from the ``clk_core`` edge at the
pin through the pass register and its buffer tree to the last of the 2,136
functional clamps (the eight on the tiles' last scan outputs serve only in
test mode), less the clock's 613 ps to the synchronizer's first
stage, that is 5.23 ns, and the 10 ns leave 4.77 ns of margin (run
cluster_010, sign-off netlist and SS parasitics). Once the clamps have closed, the top no longer reads any tile
output, so VDD_TILE may then go. The power-cycle case ``rail fault``
checks the cluster's side: the clamp at the third or fourth edge, and no
unknown value past it.

The cycle-level rules are in "Mondulkiro-MXU interface", "Rail handshake"
and "Quiet ports".

Resets
------

Each domain has its own reset, active low, asserted asynchronously and
released through a synchronizer in the cluster. The two can be applied
alone:

* ``rst_core_n`` alone closes the clamps and drops ``rail_req`` as soon as
  it is asserted, and the sequencer ends in its off state. The tiles lose
  their weights, and the rail controller sees an ordinary power-down
  request. After the reset software must power the tiles up, reload the
  weights and enable run again. ``act_ready``, ``wgt_ready`` and
  ``res_valid`` stay low until then.
* ``rst_fab_n`` alone resets only the register port and the fabric side of
  the crossings. The streams, the tiles and the rail go on as they are, a
  command in flight is applied whole or dropped whole, and
  ``ahb_hreadyout`` is low until the port has left reset, except in the
  data phase of an IDLE or BUSY to the port.

How transfers around each reset are served is given in "Mondulkiro-MXU
interface", "Clocks and resets" and "Register port".

Scan and test mode
------------------

The cluster has ten scan chains on ``scan_in[9:0]`` and ``scan_out[9:0]``.
A chain never mixes the two clocks, and every chain shifts at 10 ns with
``test_mode`` and ``scan_en`` high.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - contents
   * - 0 to 7
     - ``clk_core``, through tile n's clock-stop gate
     - 4,778 each
     - the four chains of tile n (1,195, 1,195, 1,194 and 1,194 flops) in
       turn, joined through the tile's clamps
   * - 8
     - ``clk_core``
     - 3,108
     - the top's core-domain flops
   * - 9
     - ``clk_fab``
     - 86
     - the top's fabric-domain flops

The tile chains are stitched by the tile's flow (run tile_008) and chains 8
and 9 by the top's (runs cluster_007 and cluster_008, which share the placement), each by placement. The lengths are
those of the two runs' scan chain reports, and run cluster_010's are the same. A full load takes 4,778 shift
cycles, 47.8 us at 10 ns. The scan flops have only an inverted output, so
every chain inverts at each flop, and the patterns must allow for it. No
chain ends on the first stage of a synchronizer.

With ``test_mode`` high the resets come straight from their pins, the clamps
pass, the sequencer keeps its state and ``rail_req`` is held high. The
controller should answer that request as usual, because the tiles need
VDD_TILE for scan and the sequencer does not look at ``rail_good`` in test
mode. ``test_mode`` must be low in functional operation. How test mode is
entered is given in "Mondulkiro-MXU interface", "Test".

Hand-off views
--------------

``make handoff`` collects the views of both levels into
``build/handoff/mxu_tile/`` and ``build/handoff/mxu_cluster/``, and
``make handoff-check`` then reads them back: the LEF, the Liberty views and
the netlists of each level must agree on every port, each Liberty view must
time in a session of its own, and the UPF is read against the cluster's
final netlist. Every view comes from the level's routed database
(``6_final``) or from the sign-off command's run on that database. Apart
from the cluster's LEF and Liberty, ``make handoff`` only collects what the
targets in the table have built.

.. list-table::
   :header-rows: 1

   * - view
     - files (LEVEL is ``mxu_tile`` or ``mxu_cluster``)
     - built by
     - rests on
   * - GDS
     - ``LEVEL.gds``
     - ``make tile-final``, ``make cluster-final`` (``make cluster-eco``
       after a timing ECO)
     - the routed database; the cluster's GDS has the eight tiles' GDS
       merged
   * - LEF abstract
     - ``LEVEL.lef``
     - ``make tile-abstract``; the cluster's in ``make handoff``
     - the routed database
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``make tile-abstract``; the cluster's in ``make handoff``, each
       corner in a session of its own
     - the routed database with, for the cluster, the sign-off parasitics of
       that corner and the tile's Liberty views, and for the tile the
       flow's extracted parasitics
   * - netlist
     - ``LEVEL.v``, and ``LEVEL.pg.v`` with supply pins
     - the sign-off command (``make signoff``)
     - the routed database
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the sign-off command (``make signoff``)
     - the routed database, extracted at each corner
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - copied by ``make handoff``
     - ``constraints/``, one file per mode
   * - UPF
     - ``mxu_cluster.upf`` (cluster only)
     - copied by ``make handoff``
     - ``flow/mxu_cluster.upf``
   * - IR-drop reports
     - ``VDD_TILE.rpt``, ``VDD_AON.rpt`` (cluster only)
     - ``make ir-maps``
     - the drops of both levels' sign-off runs, added over the cluster at
       1.25 times the workload's power

``make handoff`` stops, and copies nothing for that level, when a sign-off
netlist or SPEF is older than the routed database, when the tile's LEF or
Liberty was not written from ``6_final`` or is older than it, or when an IR
report is missing. The ``6_final.sdc`` that the flow writes next to the
database is its working copy of the functional constraints and is not
handed off.

The SDC files count the port delays from the mean clock arrival at the
registers (see "Clocks and port timing"). They take that reference from
the sign-off command's ``sdc.tcl``, so a chip flow that reads them needs
that file, or must replace each ``at_mean_arrival`` reference with the
latency given there.

The UPF has two domains. PD_TILE holds the eight tile instances and PD_AON
the rest. The clamps are ordinary AND2 cells in the RTL, so the UPF records
them as the isolation of the tile outputs and asks for no new cell. Both
rails run at 0.7 V, so there are no level shifters.

SRAM model
~~~~~~~~~~

The SRAM macro has only a typical Liberty view. Its arcs are used at every
corner with a 10% derate, so these figures are estimates:

* the timing of paths into and out of the banks. In the sign-off timing of
  the routed tile of run tile_008, the worst setup slack into a bank is
  430 ps and out of a bank 671 ps at the slow corner, and the worst hold
  slack into a bank is 19.2 ps at the fast corner. The tile's worst paths
  (+23.6 ps setup, +9.0 ps hold) pass through no bank.
* the banks' power. Each bank counts its typical Liberty power (2.67 to
  2.79 mW over the peak window in run tile_010, of which 2.43 mW is the
  clock energy at 900 MHz and 0.13 mW leakage) plus a fixed amount, so
  that each counts at least 5 mW as the specification asks (5.22 to
  5.34 mW with the 2.55 mW adder). The banks are 21.1 mW of the tile's
  35.86 mW (run tile_014) and about 169 mW of the cluster's 299.2 mW (run
  cluster_014), and the IR-drop figures of both levels rest on this power.

Every tile port is registered, so no arc of the tile's Liberty views, and
no path that the cluster's views describe, passes through a bank.

Sign-off status
---------------

Both levels were built from their sources by one ``make signoff`` on a
clean checkout of commit ``e4b8d67`` (runs tile_014 and cluster_014). The
tile's netlist is the same as in runs tile_008 to tile_011, and its
recording sign-off run gave SIGNOFF PASS with 28 checks, the lock among
them. The top, with the monitor window in its mesh, was routed to GDS with
the tiles merged and repaired by the scripted ECO stage, and its recording
sign-off run gave SIGNOFF PASS with 29 checks, the lock among them (setup
+30.7 ps at SS, hold +6.2 ps at FF, no slew, routing or DRC marker, LVS,
drop and gate-level simulation passing). Every check of ``make verify``
passed in the same run. On these databases ``make handoff`` and
``make handoff-check`` passed (13 view items at each level and 31 UPF
items; runs/excerpts/cluster_014_handoff.txt), and their views are the
hand-off views.

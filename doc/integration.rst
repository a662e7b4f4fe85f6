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

Hand-off views
--------------

The flow of each level runs in ORFS under ``build/orfs/LEVEL``, and the views
are left in its results folder, ``build/orfs/LEVEL/results/asap7/LEVEL/base``
(LEVEL is ``mxu_cluster`` or ``mxu_tile``). Constraints and power intent are
kept in the source tree.

.. list-table::
   :header-rows: 1

   * - view
     - cluster
     - tile
   * - GDS
     - ``6_final.gds``
     - ``6_final.gds``
   * - netlist
     - ``6_final.v``
     - ``6_final.v``
   * - LEF abstract
     - not written by the Makefile yet
     - ``mxu_tile.lef`` (``make tile-abstract``)
   * - Liberty
     - not written by the Makefile yet
     - ``mxu_tile_slow.lib``, ``mxu_tile_fast.lib`` (``make tile-abstract``)
   * - SPEF
     - ``6_final.spef``
     - ``6_final.spef``
   * - SDC
     - ``constraints/mxu_cluster.func.sdc``,
       ``constraints/mxu_cluster.shift.sdc``
     - ``constraints/mxu_tile.func.sdc``,
       ``constraints/mxu_tile.shift.sdc``
   * - UPF
     - ``flow/mxu_cluster.upf``
     - covered by the cluster's

The ``6_final.sdc`` that ORFS writes next to the netlist is the flow's working
copy of the functional constraints. Integration should take the two files
per mode from ``constraints/``. The SRAM macro has only a typical Liberty
view, so every timing view of either level rests on a derated typical model,
and its figures for paths through the macros are estimates.

The UPF has two domains. PD_TILE holds the eight tile instances and PD_AON
the rest. The clamps are ordinary AND2 cells in the RTL, so the UPF records
them as the isolation of the tile outputs and asks for no new cell. Both
rails run at 0.7 V, so there are no level shifters.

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
power-good of the shared rail. A ``rail_good`` that falls while the tiles
are powering up or on is taken as a rail fault: the cluster clamps its tiles
and powers down. The cluster raises ``rail_req`` only after it has seen ``rail_good``
low, and it needs no bound on the controller's delays. Microsecond delays are
normal, and the testbench's regulator model uses 1.0 to 1.4 us.

Clocks and resets
-----------------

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
balanced to the tiles' insertion delay, and the port budgets count from the
mean clock arrival at the cluster's port registers.

Each domain has its own reset, active low, asserted asynchronously and
released through a synchronizer in the cluster. The two can be applied
alone. A ``rst_core_n`` alone powers the tiles down through the rail
handshake and loses the weights, so software must power up, reload the
weights and enable run again. A ``rst_fab_n`` alone resets only the register
port and leaves the streams, the tiles and the rail as they are. The details,
and how transfers around each reset are served, are in "Mondulkiro-MXU
interface", "Clocks and resets" and "Register port".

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

Outline and bumps
-----------------

Clusters abut on a 700 x 400 um step. The outline is 14 bump columns wide,
an even count, so the cluster's bump pattern continues into its neighbour
and clusters repeat on the chip's bump map without a seam. The bump rows on
the north and south outlines are shared with the clusters above and below.
The map itself (which bump carries VDD_TILE, VDD_AON or VSS) is given in the
specification, "Bumps". The cluster's M8 and M9 mesh of the three nets lies
directly under the bumps, and each bump connects straight down to it.

Monitor keep-out
----------------

A 30 x 30 um keep-out in the spine, centred at (225, 200) um, is left for the
chip's process and thermal monitor. The cluster places no cell there and
routes nothing below M8 across it. The bump above it is the monitor's and
not one of the cluster's VSS bumps. The chip places the monitor inside the
keep-out and connects it to that bump.

IR drop
-------

The static IR-drop limit of 3% holds at 1.25 times the peak workload's
power, which is 2.4% at the workload's power. The cluster takes all of it
between its bumps and its cells: 0.6% inside each tile and 1.8% in the
cluster grid (the derivation is in the specification, "IR-drop budget"). The
drop in the chip's package and bumps is therefore not part of the cluster's
budget and must be held separately by the chip.

Scan and test mode
------------------

The cluster has ten scan chains on ``scan_in[9:0]`` and ``scan_out[9:0]``.
Chains 0 to 7 each run through the four chains of tile 0 to 7, chain 8 holds
the top's ``clk_core`` flops and chain 9 its ``clk_fab`` flops, so no chain
mixes the two clocks. Both clocks shift at 10 ns, with ``test_mode`` and
``scan_en`` high. The chains are stitched by the flow after placement, and
their lengths are set there.

With ``test_mode`` high the resets come straight from their pins, the clamps
pass, the sequencer keeps its state and ``rail_req`` is held high. The
controller should answer that request as usual, because the tiles need
VDD_TILE for scan and the sequencer does not look at ``rail_good`` in test
mode. ``test_mode`` must be low in functional operation.

Sign-off status
---------------

Sign-off has not yet been run at either level, and the design is not signed
off. So far the reference model's tests and the testbench's eleven runs
pass on the RTL, and the workload run measures 256 products per cycle. The
flows of both levels have reached placement. Nothing has been routed, so the
GDS, final netlists and SPEF in the table above do not exist yet, and no
timing, power, IR-drop, DRC or LVS figure of a routed level is available.
The gate-level simulations, the power-cycle simulation of the final
netlists and the scan shift and capture simulation have not been run.

Cluster run 008: slew, hold and routing closed before the ECO
=============================================================

Run cluster_007 routed the top with the designed trunk and failed sign-off
on four classes: data slew, hold at the fast corner, the trunk's routing
markers and the DRC width markers that came with them. Its ECO, which was to
repair slew and hold on the routed database, did not finish routing. This
run keeps synthesis, floorplan and placement of run cluster_007 (their
inputs did not change) and rebuilds the top from the tree stage with the
fixes below, so that the routed database needs almost no ECO. Each section
gives the tool's lines, the diagnosis, the fix and the figures before and
after. The tile is that of run tile_008.

Commits: flow ``626e27a`` for the tree, global and detailed route stages,
``76360f1`` for the ECO's route stage (see "ECO routing").

Routing and DRC on the trunk
----------------------------

Run cluster_007's detailed routing took 99 minutes and stopped after 64
iterations with 9 markers, all on trunk nets::

   violation type: Rect   net:clock_trunk_spine_2_1_net   (M5)
   violation type: Rect   net:clock_trunk_spine_2_2_net   (M5)

and sign-off's DRC drew 71 width markers on the same nets (M4.W.3 to
M7.W.3, M5.AUX.3). From iteration 20 on, every marker the router reported
was on a trunk net. The trunk's non-default rule doubled the width, which
the kit forbids on M4 to M7 for widths that are even multiples of the
minimum, and the router's jogs on such wires break the rectangle-only rule.
The rule is now double spacing alone (commit ``fc99f3d``).

This run's detailed routing took 42.6 minutes and 15 iterations, and ended
with no marker (7437 -> 6624 markers after the first iteration; 107 to 43
from iteration 5 to 14, all at the west edge, where the stream pins on M4
meet the via stacks of the first M5 supply strap, 0.3 um from the edge; the
router cleared them, as it did in run cluster_007 between iterations 10 and
20).

Data slew
---------

Sign-off of run cluster_007 read 112, 87 and 161 pins over the 320 ps limit
at SS, TT and FF::

   _16421_/A                               0.320000    0.419714   -0.099714 (VIOLATED)
   g_merge[0].u_result_merge.word_data[174]$_DFFE_PP_/SE    0.320000    0.349836   -0.029836 (VIOLATED)

The worst pins are the far ends of 150 um spine nets driven by a BUFx5. On
the global route's estimate ``_16421_/A`` read 294 ps; extracted, its net
has 36 fF, of which 28 fF couple to two neighbours along its M4 run, and
29 ohm/um against the estimate's 20, so 420 ps at SS. The scan enable of 93
merge-stage flops read 313 ps on the estimate and 350 ps extracted. The
repairs before routing ran with no margin, so every net within 43% of the
limit could fail once routed; the ECO then had to repair 404 nets, which
sped up their paths and set off the hold repair that did not route.

``post_global_route.tcl`` and ``pre_global_route.tcl`` (the test pin trees)
now repair slew and capacitance with a 30% margin. At global route that
buffered 158 nets (159 buffers) before the timing repair and 330 nets (451
buffers) in the design repair, against 5 nets (53 buffers) in run
cluster_007. The routed database then had 2 pins over the limit at SS on
the flow's extraction, the clamp enable's two farthest tile buffers::

   clamp_enable_tile7_buffer/A           320.00  345.17  -25.17 (VIOLATED)
   clamp_enable_tile3_buffer/A           320.00  344.60  -24.60 (VIOLATED)

The ECO's design stage keeps a margin of 15% (it was 30%), since it reads
the extracted wires; it repaired 31 nets with 30 buffers.

Hold at the fast corner
-----------------------

Sign-off of run cluster_007 read::

   Startpoint: g_tile[2].u_tile ... Endpoint: g_merge[2].u_result_merge.word_data[34]$_DFFE_PP_   -0.0011   slack (VIOLATED)

Two causes, both measured:

* The balance set the tiles against the top's registers at the slow corner
  alone. The trunk's long wires scale less from slow to fast than the
  tiles' gate-dominated trees, so the tiles came out 19 ps early at the
  fast corner, which is hold on their result outputs into the merge stages.
  With the spacing-only trunk rule (more resistance), the half-buffer
  tolerance of the balance also left them 8.8 ps early at the slow corner,
  and the tree stage then needed 3,955 hold buffers.
* The global route's hold repair (10 ps margin) left endpoints at +10.0 ps
  that read -1.05 ps once routed and extracted.

``clock_balance.tcl`` now balances the mean of the slow and fast offsets,
takes arrivals midway between early and late (as the SDC's mean register
arrival does) and trims with a BUFx2 that is kept only if it brings the
means closer (here it did not, and was taken out)::

   clock balance: tile view 229.8 and 141.6 ps inside at slow and fast, top registers 544.0 and 363.5 ps, tiles -142.0 ps early on average
   clock balance: trim buffer taken out again (-13.8 ps against 3.3 ps)
   clock balance: g_tile\[0\].u_tile flops -1.9 ps from the top's mean (slow 9.7 ps, fast -13.4 ps)
   clock balance: g_tile\[7\].u_tile flops -4.8 ps from the top's mean (slow 6.5 ps, fast -16.1 ps)

The global route's hold repair keeps a 15 ps margin with up to 10% of the
instances as buffers (a 20 ps margin under the old 3% cap stopped at
+4.5 ps after 1,265 buffers). Figures:

.. list-table::
   :header-rows: 1

   * - figure
     - run cluster_007
     - run cluster_008
   * - tiles against the top's registers, slow
     - -3.0 to -0.5 ps (late arrival)
     - +6.5 to +10.1 ps (mid arrival)
   * - tiles against the top's registers, fast
     - about -19 ps
     - -13.3 to -16.1 ps
   * - hold buffers, tree stage
     - 2,156
     - 1,131
   * - hold buffers, global route
     - 766 (10 ps margin)
     - 1,859 (15 ps margin)
   * - global route: setup, hold (both corners, estimate)
     - +2.95 ps, +9.63 ps
     - +1.35 ps, +14.74 ps
   * - routed, on the flow's extraction: setup at SS, hold at FF
     - +22.1 ps, -1.05 ps (sign-off)
     - +36.2 ps, +6.1 ps (ECO's sessions)

ECO routing
-----------

The ECO's timing sessions found no hold or setup miss; the design stage's
30 buffers touched 60 nets. Detailed routing of those nets stopped 8
minutes in::

   [ERROR DRT-1231] Pin u_act_broadcast.column_data\[483\]$_SDFF_PP0_/SE does not have access point

on a scan enable net that the ECO had not touched. Taking that net's wires
out and calling ``detailed_route`` again in the same session did not help:
the second call kept the first one's 655 markers and repeated 60 iterations
without clearing them. The route stage is now ``make cluster-eco-route``:
a session that stops on DRT-1231 adds the pin's net to the touched nets
and asks for another session, which routes it afresh, up to three
sessions.

The second session, with the scan enable net among 61 touched nets, routed
in 34 minutes (853, 233, 207, 2 and 0 markers). A clean clone running
``make signoff`` met the same DRT-1231 on the same pin, and
``make cluster-eco-route`` routed it in its second session to the same
final DEF. Stage lines: runs/excerpts/cluster_008_eco.txt.

Sign-off
--------

``signoff run signoff/mxu_cluster.toml --record`` on the routed database
after the ECO (76 minutes at 8 threads)::

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row mxu_cluster:electrical:slew/*: remove the row
   FAIL  slack        39 of 40 items passed
           fail pending/hold/*/FF: nothing fails under the pending row mxu_cluster:slack:hold/*/FF: remove the row
   FAIL  routing      5 of 6 items passed
           fail pending/rules/*: nothing fails under the pending row mxu_cluster:routing:rules/*: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/rule/*: nothing fails under the pending row mxu_cluster:drc:rule/*: remove the row
   figures: ... cell_area_um2=3151.4 wire_length_um=5.2625e+05 power_mw=223.54 period_ns=1.111 setup_slack_ns=0.036536 hold_slack_ns=0.006194 ...

Every design check passed (25), and the four failures were the pending rows
of the classes above, which are removed. The clocks check puts every port
register within 17.8 ps of the mean arrival (28.6 ps on run cluster_007) and
the worst register clock slew at 43.5 ps; the drop reads VDD_TILE 1.32%,
VDD_AON 0.79% and VSS 1.19%. ``make verify`` passes every check on these
netlists (46 minutes), flat timing included: hold at the fast corner is
+6.2 ps, and +26.7 ps on the paths out of the tiles that read -2.5 ps on run
cluster_007. Verdict lines: runs/excerpts/cluster_008_signoff.txt and
runs/excerpts/cluster_008_verify.txt.

.. list-table::
   :header-rows: 1

   * - class
     - run cluster_007 (before its ECO)
     - run cluster_008 (after the ECO)
   * - setup, SS
     - +27.6 ps
     - +36.5 ps
   * - hold, FF
     - -1.05 ps, 3 endpoints
     - +6.2 ps
   * - data pins over 320 ps, SS / TT / FF
     - 112 / 87 / 161
     - 0 / 0 / 0
   * - router markers
     - 9
     - 0
   * - DRC markers in the drawn windows
     - 71
     - 0
   * - flat timing, hold at FF out of the tiles
     - -2.5 ps
     - +26.7 ps
   * - power on the workload
     - 223.4 mW
     - 223.5 mW

Cluster run 007: closing the top's sign-off misses
==================================================

Run cluster_006 routed the top but failed sign-off on the rows of
``signoff/pending``. This run takes the fixes for each class of miss, rebuilt
the top from synthesis on the views of tile run 008 (unchanged), and
repaired it with the scripted ECO stage. Each section gives the tool's
lines, what they show, the fix and the figures before and after.
The figures of the routed top and its sign-off run are in the last section.

Gate-level simulation
---------------------

Sign-off's ``gatesim`` passed none of its 22 runs on run cluster_006::

   fail synth/test=workload: fails from ones: %Error: mxu_strip_buffer.sv:65: Assertion failed in ...u_g_tile[0].u_tile.u_strip
   fail final/test=workload: fails from seed1, seed2, ones: %Error: mxu_result_buffer.sv:62: Assertion failed in ...u_g_tile[3].u_tile.u_result

Both failures come at the first clock edge (1000 ps). The tiles' reset
``tile_reset_n``, their clock enable and the sequencer state behind them
were registers that the core reset cleared only on a clock edge, so from a
random or all-ones start the tiles were out of reset at that first edge
with random state. The result-buffer failure of ``final/test=workload``
under seeds 1 and 2 is the same fault: it fires at 1000 ps in tile 3's
result buffer, which pops an empty buffer (``assert (!pop || word_valid)``)
because the tile is already running. The RTL bench did not show it because
it starts every register at zero.

``scripts/sim/random_start.sh`` now runs the RTL bench from three random
starts and from all ones, in CI. On the frozen RTL 11 of 44 runs pass, all
failing at 1000 ps. The fix (specification, "RTL freeze") resets those
registers asynchronously; 40 of 44 runs then passed. The four left were the
``test_mode`` runs: the bench raised ``test_mode`` with the core reset
released, so the tiles, never powered up and clocked from then on, ran from
random state. The specification now makes test-mode entry a reset (16 core
cycles with ``rst_core_n`` asserted), the bench follows it, and 44 of 44
runs pass. Sign-off's ``gatesim`` passes 11 of 11 synthesis runs on the new
netlist.

The sequencer's nine state and control flops now have an asynchronous
reset, and no scan flop of the kit has one, so they are left out of the
chains (23 flops of the top are outside the chains, against 14 before).

Clock tree
----------

The tree builder's H-tree over the spine left the register leaves of run
cluster_006 217 ps apart, which 836 delay buffers and 22 balance buffers
closed. ``clock_trunk.tcl`` now lays the trunk by script before the tree
builder: three BUFx24 stages from the pin up the centre channel to a root in
the middle of the spine, an eight-tap H-tree along the spine for the
registers, a tap for the 61 registers at the foot of the channel, and a
separate branch of equal length to each column of clock-stop gates. The
trunk nets get double width and spacing. The tree builder makes only the
local trees below the taps (``-clk_nets``), and the taps are trimmed to the
latest one. Measured by ``scripts/measure/clock_figures.tcl``, one corner a
session, on the placed estimates after the tree stage:

.. list-table::
   :header-rows: 1

   * - figure
     - run cluster_006
     - run cluster_007
   * - register insertion, slow (min / mean / max)
     - 746 / 759 / 785 ps
     - 735 / 751 / 769 ps
   * - register skew, slow / typical / fast
     - 39 / 72 / 95 ps
     - 34 / 29 / 29 ps
   * - clock-stop gates, spread at slow
     - 44 ps
     - 2 ps
   * - tile flops against the top's registers, after the balance
     - -8.7 to +19.4 ps
     - -3.0 to -0.5 ps
   * - clock buffers (trunk, tree builder, leaf chains, balance, trim)
     - 0, 217, 836, 22, 0 = 1,075
     - 48, 236, 120, 8, 5 = 417
   * - worst clock slew at register pins, slow / typical / fast
     - 90 / 85 / 84 ps
     - 46 / 41 / 40 ps
   * - clock power of the top, typical
     - 6.45 mW
     - 5.51 mW
   * - hold buffers of the tree stage
     - 3,533
     - 2,156

The tile clock pins still see 134 ps of slew at the slow corner, from the
ICGx1 clock-stop gate driving the tile's root buffer; sign-off's clock slew
limit applies to register clock pins and passed there in run cluster_006.
The leaf chains stay, at 120 buffers, for the 30 ps that the tree builder
leaves between leaves within a tap.

Global routing took 1.5 minutes with no overflow (run cluster_006: 51
minutes and 11 extra rounds).

Drop in the cluster grid
------------------------

On the ECO trial of run cluster_006 sign-off's drop analysis read::

   Net              : VDD_AON      Worstcase IR drop: 1.64e-02 V    Percentage drop  : 2.35 %
   Net              : VSS          Worstcase IR drop: 1.69e-02 V    Percentage drop  : 2.41 %

against the cluster grid's share of 1.8%. The voltage maps showed two
causes:

* VDD_AON: the worst points were in the south margin and the centre channel
  (x 275 to 400 um), where the register port, the resets and the clock's
  root sit beside the south pins. The VDD_AON mesh lay only over the spine,
  so their current came down one 0.544 um M7 strap of the centre channel
  and along the top's M6, about 27 ohm. Those cells draw only 0.4 mW.
* VSS: one hot spot, 16.8 mV at tile 2's clock-stop gate in the first row
  above the south tiles. The top's straps ended on that row's edge, the
  halo, and the VSS rail on the edge lost the vias there: 9 of 26 M2 to M5
  stacks over x 360 to 500 um were left.

The grid now stops the top's straps 1.8 um from a tile's north and south
edges, inside the rows' 2.16 um halo (26 of 26 stacks on that rail), and a
VDD_AON feed reaches the south margin and the centre channel: within
100 um of the channel the M8 supply rows of the south margin that no pad
covers, and the M9 supply straps that no pad covers, carry VDD_AON from the
spine down, and each M8 supply row over the south tile row has a VDD_AON
piece over the centre channel. The feed's straps stop 2 um short of the
south edge, where the south neighbour's VDD_TILE ends abut. The VDD_TILE
net also got its port, a pin on each of its M9 straps under each of its 56
pads, so that the abstract, the netlists and the UPF name it.

A trial on run cluster_006's placed database, with the grid rebuilt and
sign-off's per-instance power (matched instances only, no clock tree yet),
gave VDD_AON 0.78% before and 0.44% after; the worst point moved from the
south margin (348, 8 um) to the west end of the spine. VSS stayed at 1.18%,
set by the tiles' own current at their pins.

Timing ECO
----------

Sign-off of run cluster_006 read hold at the fast corner at -9.8 ps on 89
endpoints::

   fail hold/func/FF: -0.009811 ns (at least 0), act_data[98] to u_act_broadcast.in_data[98]$_SDFFE_PN0P_/D; 89 of 8686 endpoints miss

The flow repairs hold with the slow and fast corners loaded together, and
in that session these paths looked met. ``eco_timing.tcl`` (``make
cluster-eco``) now runs on the routed database in sessions of one corner
each, in the order design (slow: the test pin trees, slew and capacitance
with a 30% margin, far clock sinks), hold (fast), setup (slow), hold again
(fast), hold in the shift mode (fast), and route. Each timing session reads
the extracted SPEF before the SDC, because the port budgets count from the
mean clock arrival when the SDC is read; with the SDC first, the fast
corner read -16.3 ps against sign-off's -9.8. Every other cell is locked
while the new and resized cells are legalised, and the route stage moves
the pins of each touched net to a fresh net of the same name, so that the
incremental global route sees it. On a copy of run cluster_006 this gave
hold +1.1 ps at the fast corner in both modes, setup +1.4 ps, no clock pin
over 60 ps and all supplies connected, with 12 data pins left 4 to 24 ps
over the 320 ps slew limit; two of them were on untouched nets whose load
the reroute had raised from 26 to 32 fF, which is why the margin went from
20 to 30%.

The design stage also routes again the nets that detailed routing left
with violations, without their non-default rule. In this run detailed
routing stopped after 64 iterations (99 minutes) with 9 rectangle-only
markers on two trunk nets: their double-width jogs on M4 and M5 break the
rule, and the router cannot mend them.

On run cluster_007 the fast session found what the flow had not::

   [INFO RSZ-0046] Found 627 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -17.407 | -4205.875 | g_merge[2].u_result_merge.word_data[34]$_DFFE_PP_/D
       final |       0 |    1407 |            0 |    +0.1% |   4.022 |   0.000 | g_merge[3].u_result_merge.word_data[25]$_DFFE_PP_/D

These are the merge stages' captures from the tiles' outputs. The trunk
balances the tiles against the registers at the slow corner, and at the
fast corner the tiles' own trees make them 19 ps early, against 13 ps with
the stock tree. The design stage added 423 buffers on 404 nets over the
30% slew margin, the setup session found nothing to repair, and the shift
session no hold miss. 3,642 nets were routed again.

Flat timing
-----------

Flat timing over both netlists read -10.1 ps of setup and -30.8 ps of hold
on run cluster_006, against +0.7 ps and -9.8 ps in sign-off. Both gaps came
from the script. Port delays count from the register nearest the mean
clock arrival, and sign-off reads the tiles as macros and leaves them out of
the mean. The flat session counted the 38,256 tile registers too, and the
register it chose was a tile register with a wider early-to-late spread::

   reference                                         session          early    late
   g_tile[5].u_tile/u_act/g_entry[1].low_word[46]    flat FF before   370.4    424.0 ps
   g_merge[0].u_result_merge.word_data[99]           flat FF after    391.4    444.7 ps  (sign-off: 391.4)

The script now disables the tiles' clock-stop gates while it reads the SDC,
so the reference is the top's own register, and the slacks equal sign-off's
(+0.7 ps and -9.8 ps on run cluster_006). On paths out of the tiles the
flat figure is right and the tile's view is 1.0 ps optimistic at the worst
endpoint (-2.2 ps flat, -1.2 ps in sign-off): the view's clock-to-output
arcs come from late paths only, and it is written with an ideal edge where
the clock-stop gate delivers 56 ps (fast) to 128 ps (slow) of slew. The two
errors nearly cancel at the fast corner; at the slow corner the view is
about 26 ps optimistic on clock-to-output, where the paths have over 300 ps
of margin. The views are left as they are, and flat timing judges hold
across the tile outputs.

In the shift mode OpenSTA drops the ICG's default arc, the only one with a
rising edge, once a conditional arc's condition holds, so with SE held at 1
no clock reached the tiles. The script sets every ICG enable held at 1 to
unknown (``set_logic_dc``, 200 pins in shift mode), and fails if any tile
register gets no rising clock edge. Every session now clocks all 38,256
tile registers.

The ECO did not complete on this run. Its detailed routing of the 3,642
touched nets covers the whole die again (7,950 markers after the first
pass) and then converged slowly, each pass taking longer as its memory
grew::

   [INFO DRT-0199]   Number of violations = 7950.
   [INFO DRT-0199]   Number of violations = 432.
   ...
   [INFO DRT-0199]   Number of violations = 76.
       elapsed time = 00:06:16, memory = 33615.69 (MB).

It was stopped after 6 passes, so the sign-off run below is on the routed
database before the ECO. Two things should go into the next round. The
hold buffers come mostly from the design stage's own slew repair, which
sped up the paths it buffered: sign-off reads the routed database before
the ECO at -1.05 ps on 3 endpoints, against the 627 endpoints that the
fast session found after that repair. And in the main routing, most
markers after the 10th pass sat at the west edge, where the stream pins on
M4 meet the via stacks of the top's first M5 strap (the same as in run
cluster_006); where the ECO's markers sat was not read.

Sign-off of run cluster_007
---------------------------

``signoff run signoff/mxu_cluster.toml --record`` on the routed database
before the ECO (``runs/excerpts/cluster_007_signoff.txt``) gave SIGNOFF FAIL
with 20 checks passing, against 21 on run cluster_006. DRC flags the
trunk's double-width rule, which the kit forbids::

   fail rule/M4.W.3: 40 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (470.54, 193.02) ...
   fail rule/M7.W.3: 6 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (253.39, 219.44) ...

The trunk's rule is now double spacing alone. The crossings check failed
on an entry that named ``u_core_regs.discards[15]``: synthesis now keeps
the merged top bit of the binary and Gray discard counts under the Gray
name, and the entry names that flop since (``--only crossings`` passes on
this database). Gate-level simulation, grid, clocks and ir passed, and
their pending rows were removed.

.. list-table::
   :header-rows: 1

   * - figure
     - run cluster_006
     - run cluster_007
   * - setup slack, SS
     - +0.7 ps
     - +27.6 ps
   * - hold slack, FF
     - -9.8 ps, 89 endpoints
     - -1.05 ps, 3 endpoints (before the ECO)
   * - data pins over 320 ps, SS / TT / FF
     - 225 / 86 / 104
     - 112 / 87 / 161 (before the ECO)
   * - clock slew at register pins, worst
     - 68.7 ps at TT
     - 36.4 ps
   * - gate-level runs passing
     - 0 of 22
     - 22 of 22
   * - drop of the cluster grid, VDD_AON / VSS / VDD_TILE
     - 2.35 / 2.41 / 1.20% (ECO trial)
     - 0.78 / 1.19 / 1.32%
   * - drop of both levels at 1.25 times, VDD_TILE / VDD_AON
     - 1.75 / 2.93%
     - 1.91 / 0.98%
   * - power on the workload
     - 222.8 mW
     - 223.4 mW
   * - top cells synthesized
     - 17,117
     - 16,824
   * - router markers / DRC markers
     - 0 / 0
     - 9 / 71 (trunk rule)

The project's checks on the final netlists of this run: reset and scan
pass, all seven power-cycle cases pass (35 minutes, four at a time), the
UPF check passes 31 items, every measure passes, and flat timing passes
both modes at the slow corner and misses hold at the fast corner by
-2.5 ps on the paths out of the tiles (``runs/excerpts/cluster_007_verify.txt``).
Not run on this database: the ECO's own routed result, and ``signoff run
--release`` at the top, which would fail on the open items.

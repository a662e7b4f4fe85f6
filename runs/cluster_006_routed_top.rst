Cluster run 006: the routed top at 700 x 400 um
==============================================

The top of the frozen RTL (``fd22954``; the freeze commit ``cfd7ada`` only
changed a comment) was taken from synthesis to GDS on the routed views of
tile run 008, on 8 threads, with the tile's GDS merged at the end. Runs 004
and 005 before it were trials on the tile's views from after its tree; they
found the RTL and flow faults that this run no longer has (runs/runs.csv).

Trials 004 and 005
------------------

Placed at 700 x 400 um, ``act_first`` missed by 136 ps into the count of
accepted beats, and after a first fix by 116 ps into ``act_ready``: about
280 ps of wire from the west pins and eight gates that the mapper had
rebuilt around the late input. ``act_ready`` now follows registers alone
(specification, "RTL freeze"), and in this run no path from a stream input
is among the worst.

The tree stage of trial 004 stopped when hold repair reached its buffer
limit (``[ERROR RSZ-0060] Max buffer count reached`` after 7,427 buffers,
-93.6 ps left at the merge stages). This was first put down to the clock
gates of the new output stage and replaced them by enables. Trial 005,
without the gates, failed the same way, and its register latencies showed
the cause: the tree builder's H-tree over the 700 x 60 um spine clocked
the spine's ends up to 210 ps after its middle::

   clock leaves: 152 leaf buffers, means 648.8 to 859.2 ps

``clock_leaves.tcl`` now puts a chain of delay buffers ahead of every early
leaf buffer, sized from the measured delay of one buffer and rounded down,
in rounds, up to the latest leaf as built. On trial 005's placement that
brought the registers to 792 to 829 ps with 720 buffers.

Trial 005 also stopped the tree stage with ``Empty command name ""``:
the tree builder had put one root buffer on the clock port's net, so the
balance found no register root to delay. ``clock_balance.tcl`` now searches
down from the port for the net where the gates' and the registers' trees
part.

Placement and tree
------------------

Placement ended at -104 ps, all of it at ``scan_out[4]`` and its
neighbours: the north tiles' chain ends run about 450 um to the centre
channel on the south edge, against the functional bound of 400 ps outside.
Nothing drives or samples the scan ports in the functional mode, so their
bound is now 100 ps (constraints and ``[[timing.port]]``); the new bound was
read by the tree stage's repair onwards.

::

   clock leaves: 150 leaf buffers, means 543.9 to 760.5 ps
   clock leaves: round 1, 133 chains, 25.5 ps a buffer, means 746.1 to 770.2 ps
   clock leaves: 836 buffers added
   clock balance: tile view 205.3 to 254.3 ps inside, top registers 711.9 ps, tiles 109.6 ps early on average
   clock balance: trees part at net net9069, 1 toward the gates, 1 toward the registers
   clock balance: 22 buffers added

After the tree the tiles' flops were -8.7 to +19.4 ps from the registers'
mean at the slow corner. Setup was repaired to +1.4 ps and hold to +7.0 ps
with 3,533 buffers (10 ps asked).

Global route
------------

Global routing needed 11 extra rounds and then had no overflow (5.7% of
M2 to M7 used). The flow's repair after it fixed setup (+1.7 ps) and then
kept adding hold buffers without moving its worst endpoint::

      380 |  0 |  595 |  0 | +0.0% | -7.330 | -139.377 | g_merge[3].u_result_merge.word_data[249]$_DFFE_PP_/D
      920 |  0 | 1190 |  0 | +0.1% | -7.330 | -139.377 | g_merge[3].u_result_merge.word_data[249]$_DFFE_PP_/D

The path runs from tile 7's ``res_data[249]`` through its clamp into merge
stage 3. The same clamp carries the clamp enable's path from the rail
sequencer, which arrives 700 ps after its register at the slow corner and
had 18.7 ps of setup slack left. Any hold buffer after the clamp is on that
path, and a buffer between a tile and its clamp is not allowed, so with the
flow's 10 ps margin the repair had nothing it could do. The run was stopped
and global routing started again with the flow's repair replaced by a hook
of the project's (``post_global_route.tcl``), which caps the hold repair at 3% of
the instances and writes the guides again. It stopped at the cap with
``worst slack min -7.33`` and ``worst slack max 1.69``; about 40 endpoints
were left between -7.3 and -0.1 ps for the routed database's hold ECO.

Detailed route and final
------------------------

Detailed routing converged in 12 iterations and 45 minutes::

   6584. 778. 497. 137. 103. 96. 94. 94. 40. 34. 22. 22. 0.
   Total wire length = 527619 um.

The flow's final report, with both corners in one session, read -29.7 ps
from ``res_ready`` into the output stage's load enables and -0.8 ps of
hold. The GDS has the eight tiles' own GDS merged.

Sign-off
--------

``signoff run signoff/mxu_cluster.toml`` (both modes, patience 4) on the
routed top; the verdict of each check is in runs/excerpts/cluster_006_signoff.txt.
The configuration of the run did not yet list the crossings and the unused
register bits, which it does now (see the ECO trial below).

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - ``slack``
     - hold -9.8 ps at the fast corner, 89 endpoints (-0.37 ns in all);
       setup met
     - the west input registers of both streams, and the merge stages
       behind the clamps; the flow repairs hold with both corners in one
       session and does not see them
   * - ``electrical``
     - 225 pins over the 320 ps slew limit, worst 2.2 ns
     - ``test_mode`` had no buffer tree (now built before global routing)
   * - ``clocks``
     - 68.7 ps of clock slew at 5 pins (typical corner) against 60 ps
     - one leaf of the spine's register tree
   * - ``grid``
     - 4,416 supply pins on no net
     - the kept clamps refused global_connect (now connected with their
       dont_touch lifted)
   * - ``gatesim``
     - 0 of 22 runs pass
     - at the first clock edge the tiles leave reset and see a pop:
       ``tile_reset_n`` and the tiles' controls come from registers that a
       core reset clears only synchronously, so with the simulator's random
       or all-ones start they are briefly out of reset. The RTL bench starts
       from zeros and passes. The fix is an asynchronous assertion of those
       registers, an RTL change after the freeze.
   * - ``structure``, ``crossings``
     - 8 constant and 30 unread ports; 144 crossings unlisted
     - listed now with their reasons

ECO trial
---------

``make cluster-eco`` was tried on a copy of the run's folder. It builds the
test pins' trees on the routed database, repairs setup and then hold to a
2 ps margin on the extracted parasitics, legalises the new cells with every
other cell locked, destroys and routes again only the 395 touched nets, and
connects every supply. Detailed routing still took 30 minutes, since the
router's first passes cover the whole die. The sign-off command's timing,
electrical, grid, clock, structure and crossing checks on the result
(``--only``):

.. list-table::
   :header-rows: 1

   * - check
     - before the ECO
     - after the ECO
   * - hold, fast corner
     - -9.8 ps, 89 endpoints
     - -4.2 ps, 85 endpoints
   * - setup, slow corner
     - met
     - -1.2 ps at one ``head`` register, from ``res_ready``
   * - pins over the slew limit
     - 225, worst 2.2 ns (``test_mode``)
     - 89, worst 0.49 ns (nets of the ECO's own buffers)
   * - structure, crossings
     - fail (not listed then)
     - pass

The ECO session loads both corners, as the flow does, and with them its
hold repair saw the fast-corner misses only in part (its margin was met
after 190 buffers). The next round repairs hold in a session of the fast
corner alone and takes the slew of its new nets into the repair. The
database of record stays the one before the ECO.

The drop analysis, which could not run on the database of record, ran on
the ECO trial's copy (``--only power,ir``)::

   fail drop/VDD_AON: 2.3451 % (at most 1.8), 16.4 mV at clkbuf_1_0_0_clk_core_regs (347.112, 115.83)
   fail drop/VSS: 2.4091 % (at most 1.8), 16.9 mV at clock_balance_tile2_19922 (457.272, 172.26)

VDD_TILE passes. The worst VDD_AON point is a clock buffer in the centre
channel between tiles 1 and 2: the VDD_AON mesh on M8 and M9 lies only over
the spine, so the top's cells in the channel and in the south margin draw
their current through the top's M5 to M7 grid. With the tile's own run the
combined script gives 1.75% on VDD_TILE and 2.93% on VDD_AON at 1.25 times
the workload's power, against 3%, and finds banks 0 and 1 at 4.96 and
4.97 mW against the 5 mW each must count.


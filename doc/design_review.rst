Mondulkiro-MXU design review
============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each fault below was shown with a concrete failing
case, and the plan was fixed before the RTL started (R1 to R9). Later changes
that touched the architecture got the same review (L1 to L6, A1 and A2).
A3 to A5 record findings on release 1.1 and what they changed.

Severity is high where results are wrong, data is lost or a mode cannot work,
and medium where a target is missed. A run named ``test=...`` is a run of the
cluster testbench. Where the stage that brings a check is not built yet, the
last column says "open" and names that stage.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 16 30 8 24 18

   * - case
     - finding
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The strip buffer is overwritten before its last read.
     - If a lane reads row 0 whole and then row 1, it needs the strip's last
       pair in cycle 4 and reads the low half of row 1 in cycle 5, when the
       next strip's first pair has already replaced elements 0 to 7. Rows 1
       and 3 get half their products wrong, or each strip takes five cycles
       and the cluster does 205 products a cycle.
     - high
     - Each lane reads by column halves (first row low, second row low,
       first row high, second row high) and keeps two half sums. The
       align-and-add accepts a block product in any cycle.
     - ``test=workload``: six back-to-back passes at full rate on weights
       whose strip rows and half rows all differ, bit-exact against the
       model. Passes 1 to 4 take 512 cycles each and give
       ``products_per_cycle`` 256. The strip buffer's overwrite assertion is
       compiled into every run.
   * - R2
     - The cluster outline did not close.
     - Two 133 um tiles and a 50 um spine need 316 um of a 300 um outline.
       Squeezed to 300 um, the monitor leaves 2 um beside it for about 590
       nets, and with bump rows at 25 + 50k um no row lies over the spine or
       the monitor.
     - high
     - Tiles of about 148 x 120 um, a spine of about 60 um (15 um each side
       of the monitor), bump rows at y = 0 to 300 um in 50 um steps, the
       monitor centred at x = 225 um under a bump. The width was later
       changed again (L3).
     - Floorplan check of the placed top (outline, channels, spine,
       keep-out, bump map) and the top's global route beside the monitor.
       Both scripts exist, but CI checks only the tile's floorplan: open,
       floorplan check in CI.
   * - R3
     - The pass direction is known too late.
     - The first beat of a transposed pass reaches the tile's queue in cycle
       4, but the first strip's weights must be addressed in cycle -1. Every
       change of direction costs 3 to 4 cycles, 4 in 516.
     - medium
     - Each tile queues four segments, kept full by the stream's spare rate,
       and the controller takes each strip's direction from the queued tags
       of its segment when it selects the strip.
     - ``test=workload`` with alternating directions: exactly 512 cycles a
       pass. ``test=stalls``: a pass at exactly the lanes' rate takes 512
       cycles, one at that rate with extra gaps takes 512 cycles plus its
       gap cycles, and both end 38 cycles after their last beat.
   * - R4
     - A stall loses the SRAM read.
     - The macro model drives unknowns while ``ce_in`` is low, and a write
       replaces its output. A one-cycle gap in the activations either puts X
       into the products or drops one pair and uses the next twice.
     - high
     - Every read is captured in the pair register in the cycle it arrives.
       A stall holds the stages after that register together. No weight
       write reaches a bank while a pass is in flight.
     - ``test=stalls``: five passes with random activation gaps (1 to 3
       cycles at and above the lanes' rate, 0 to 3 at full rate, and 16 to 40
       cycles that drain the queues), ``res_ready`` low for 1 to 40 cycles at
       random, and a weight update offered during two passes, bit-exact
       against the model. The gaps fall at random strip phases, not at each
       phase in turn. The same on the netlist: open, gate-level simulation.
   * - R5
     - A power-down in mid-pass leaves stale state.
     - After the clamp the top still holds segment 76 and some result words.
       At power-up the stale beats enter tiles whose weights are gone, and
       every later pass is misaligned. The platform's SRAM model ORs writes
       into an unknown word, so a reload after power-down stays X in a
       four-state simulation.
     - high
     - At the clamp every valid bit of the top is cleared and the pass is
       flagged as abandoned. The ports stay not ready while the tiles are
       off. After the reload and run-enable the top discards beats until
       ``act_first`` and counts them. The project's simulations use an SRAM
       model that loses its contents at power-down.
     - ``test=power_cycle``: power-down in mid-pass at three beat phases,
       one cycle apart (twice with a beat pending and words held in the
       result path, once with the stream idle), then a reload, discards up to
       the next ``act_first`` and two passes bit-exact. The bench's SRAM model
       loses its contents with the rail. The four-state power-cycle
       simulation of the final netlists (``make verify-power-cycle``) forces
       the tile outputs unknown while the rail is off, in seven cases: three
       beat phases, result words held in the merge stages, a pending
       activation beat, a power-down over the register port and a rail
       fault.
   * - R6
     - A reset of one domain alone breaks a handshake.
     - A core reset drops ``rail_req`` for a few cycles, and the sequencer
       raises it again while ``rail_good`` is still high, releasing the
       clamps just before the rail falls. After a fabric reset, a write in
       the first cycle is taken by the bus while the slave is still in reset
       and ends OKAY without effect.
     - high
     - The sequencer's reset state is off with the clamps on. It raises
       ``rail_req`` only after seeing ``rail_good`` low, and treats
       ``rail_good`` falling while on as a fault (clamp, then off). The
       AHB-Lite slave holds ``ahb_hreadyout`` low until its reset
       synchronizer has released, except in the data phase of an IDLE or
       BUSY to it, which gets a zero-wait OKAY.
     - ``test=core_reset``: a core reset in mid-pass with weights and a
       command in flight and a regulator model of 1.0 to 1.4 us, reads during
       it and at the first ``clk_fab`` edge after it, no beat taken while
       off, then power-up, reload and bit-exact passes. ``test=fab_reset``:
       writes completed with the pin low and at edges 1 to 4 after its
       release, reads 0 to 4 cycles after a reset in mid-traffic, and a
       command cut at four delays. ``test=rail_fault``: ``rail_good`` drops
       while on; ``test=registers``: while powering up.
   * - R7
     - The shift mode had no test controls.
     - Shifting 0101 through chains that hold the sequencer and the reset
       synchronizers toggles the tile resets, stops the tile clocks, clamps
       the tiles' scan outputs and switches ``rail_req``.
     - high
     - With ``test_mode`` high, resets come from the pins, clock gates are
       enabled for test, the clamps pass, ``rail_req`` is held high and the
       sequencer keeps its state. No chain mixes clock domains.
     - ``test=test_mode`` on RTL: test mode with the sequencer off and in
       mid-traffic (``rail_req`` held, no state change, no event), and a
       core reset from the pin in test mode. The scan shift and capture
       simulation through every chain of both levels, checking that
       ``rail_req``, the tile resets and the clamp enable stay constant:
       open, scan shift and capture simulation.
   * - R8
     - Converting a block to FP32 before the add overflows or rounds twice.
     - A block of -2^127 and then one of 2^128 give +infinity, where the sum
       is 2^127. 2^-149 + 2^-150 gives 2^-149, where a single rounding gives
       2^-148.
     - high
     - The integer block product and its exponent enter the align-and-add
       unrounded, and each addition rounds once, to nearest even.
     - ``test=numerics``: seven passes of directed cases at the overflow and
       underflow edges and with NaN scales, and random cases with exponent
       sums near the limits, bit-exact against the model. The reference
       model's own tests (``make model-test``, in CI) hold the model to
       hand-worked values.
   * - R9
     - The IR budget does not close with one feed point per bump.
     - At 1.3 to 1.6 W/mm2 the platform's measured 2.7% drop at one feed
       point per bump scales to 2.2 to 2.7%, over the cluster grid's 1.8%.
       The SRAM's Liberty already gives about 2.5 mW, so adding 5 mW on top
       would count 7.5 mW.
     - medium
     - Feed points across each bump's pad footprint, M8 and M9 straps sized
       for about 12 mA per VDD_TILE bump, and 2.5 mW added to each SRAM's
       Liberty power to make 5 mW.
     - ``signoff`` IR check at both levels with the pad-footprint feeds, and
       the project's combined IR script (tile plus cluster drop at 1.25 times
       peak power against 3%, each SRAM counted at no less than 5 mW): open,
       IR maps with the combined-IR script.

Later review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 16 30 8 24 18

   * - case
     - finding
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - ``rail_good`` was taken as the state of the shared rail.
     - VDD_TILE is shared by clusters. When another cluster keeps it on,
       ``rail_good`` never falls after this cluster drops ``rail_req``, so
       the sequencer waits in its last power-down state for ever, and a
       cluster could never power down and up on its own.
     - high
     - ``rail_good`` is the four-phase acknowledge of this cluster's own
       ``rail_req``. The chip's rail controller returns it low after
       ``rail_req`` falls, whether or not the rail goes down.
     - ``test=power_cycle``: the bench's regulator model holds VDD_TILE up
       and returns ``rail_good`` low; the cluster reaches off and powers up
       again with the rail still on.
   * - L2
     - A transfer taken during the fabric reset completed silently.
     - With ``ahb_hready`` driven by another slave, the bus completes an
       address phase to this slave while it is in reset. When the slave
       leaves reset, the data phase ends OKAY, and a write is lost or a read
       returns zero without any sign.
     - high
     - The slave leaves reset through a two-cycle ERROR response. If
       ``ahb_hready`` is high in its first cycle, the data phase on the bus
       is not this slave's, so the second cycle is dropped.
     - ``test=fab_reset``: the bench's ``ahb_hready`` follows
       ``ahb_hreadyout`` only while the data phase is this slave's. Writes
       completed with the pin low and at edges 1 and 2 are refused with
       ERROR and have no effect, and those at edges 3 and 4 are served.
   * - L3
     - The 650 um width does not repeat on the bump map.
     - 650 um holds 13 bump columns, an odd count. Side by side, two
       clusters meet with two equal bumps at the seam, or one cluster's VSS
       falls on the other's VDD_TILE sites.
     - high
     - The cluster becomes 700 x 300 um with 14 bump columns (A1).
     - Outline and bump map of the placed top: open, floorplan check in CI.
       IR maps of both rails: open, IR maps with the combined-IR script.
   * - L4
     - Weight beats could change a pass already accepted.
     - ``wgt_ready`` fell only while activation beats of a pass were still
       due. After the last activation beat is accepted, the tiles still have
       up to four strips of that pass to read, and a reload offered then
       overwrites micro-tiles before they are read.
     - high
     - ``wgt_ready`` is low from a pass's first beat until its last result
       word has left the cluster.
     - ``test=reload``: a reload offered in the cycle after the last
       activation beat of a pass is held off until that pass's last result
       word, which is bit-exact against the old weights. The next two
       passes are bit-exact against the new ones.
   * - L5
     - Run-enable survived a core reset.
     - Power-on and run-enable were kept in the fabric domain. After a core
       reset alone, the tiles are off and their weights lost, but the
       registers still show run enabled, and the next power-up accepts beats
       before software has reloaded the weights.
     - high
     - Power-on and run-enable live in the core domain, are written by
       commands through the crossing, and are cleared on a core reset and
       whenever the sequencer leaves its on state.
     - ``test=core_reset``: ``CTRL`` and ``STATUS`` show the tiles off and
       run disabled during and after the reset, ``EVENTS`` and ``DISCARDS``
       read zero after it, and no beat is taken until power-up and
       run-enable. ``test=registers``: reset values, commands and refusals.
   * - L6
     - The tiles got no clock in scan capture.
     - The tile clock-stop gates took their test enable from ``scan_en``. In
       capture ``scan_en`` is low and the frozen sequencer keeps the tile
       clocks stopped, so no tile flop captures and the tiles cannot be
       tested.
     - high
     - The eight tile clock-stop gates take their test enable from
       ``test_mode``. The gates inside the tiles stay on ``scan_en``.
     - ``test=test_mode``: a pass goes on with ``test_mode`` high and
       ``scan_en`` low and finishes bit-exact, so the tile clocks run. A
       capture cycle: open, scan shift and capture simulation.

Outline change
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 16 30 8 24 18

   * - case
     - change
     - cases worked
     - severity
     - result
     - test or run
   * - A1
     - The cluster grows from 650 x 300 um to 700 x 300 um (for L3).
     - End margins grow from about 11 to 36 um with tiles at x = 36, 196, 356
       and 516 um. The monitor stays at x = 225 um, on a bump column and 8 um
       west of a third of the width. It now lies over local x 14 to 44 um of
       tiles 1 and 5, so their pin-free window moves to about 8 to 50 um.
       Bumps: 35 VDD_TILE, 7 VDD_AON, so about 12 mA per VDD_TILE bump at 1.25
       times peak power, as the straps were sized. The longest broadcast hop,
       from the west input register to the spine register of tile column 3,
       grows by 25 um to about 550 um.
     - none found
     - No change beyond the outline, the bump map and the pin window. The
       longer hop is within one cycle on paper.
     - Outline and pin window: open, floorplan check in CI. The hop's timing
       in the placed top: open, timing of the placed top.
   * - A2
     - At RTL freeze the tile grows from 148 x 120 um to 148 x 140 um and the
       cluster from 700 x 300 um to 700 x 400 um, because the routed tile
       (run tile_007) filled 64.4% of its core against 54%.
     - Core of the new tile 20,090 um2: the routed area of run tile_007
       gives 55.0%, its placed area 52.5%. Tiles at y = 30 to 170 and 230
       to 370 um keep the 60 um spine, 15 um each side of the monitor, which
       moves to (225, 200) on the new middle bump row. Nine bump rows: 49
       VDD_TILE, 7 VDD_AON and 55 VSS bumps; the spine row's supply sites
       move to the odd columns, so the mesh's VDD_AON pieces move with them
       and the monitor's bump is a VSS site. The banks keep their place on
       the tile edge away from the spine, and the datapath band grows from
       36 to 56 um. Pin edges, the pin window, channels and the broadcast's
       hops are unchanged, since the tile width is.
     - none found
     - Outline, rows, pin window, mesh and bump map change together in the
       floorplan, grid and bump scripts.
     - Floorplan check in CI (outline, utilization within 3 points of 54%)
       and on the placed top (outline, channels, spine, keep-out, pins);
       bump feed points written from the placed top.

Grid change and the peak workload
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 16 30 8 24 18

   * - case
     - finding or change
     - cases worked
     - severity
     - result
     - test or run
   * - A3
     - Release 1.1 took power and static drop as the mean over the whole
       workload run, not over the peak workload that the IR-drop budget
       names.
     - The workload's passes 1 to 4 (11,084 to 13,359 ns) are the peak: a
       tile draws 35.86 mW there against 26.4 mW over the run. The release
       1.1 cluster grid then reads about 1.80% on VDD_TILE at tile 1
       (grid trial), at its 1.8% share, and about 2.0% with 11% more
       current; most of the drop lies in the M8/M9 mesh and in the tiles'
       M7 pins between M8 rows 10 um apart.
     - medium
     - The limits take power and drop over the peak window. The mesh goes
       from 1.6 um straps every 5 um to 1.4 um straps every 2.5 um, with the
       same bump map, layers, keep-out and channels: 0.94% at the peak in
       the grid trial.
     - Runs tile_010 and cluster_010, sign-off ``power`` and ``ir`` at both
       levels, ``make ir-maps``; runs/cluster_010_peak_grid.rst.
   * - A4
     - No figure said how long VDD_TILE must stay within its limits after
       ``rail_good`` falls unexpectedly.
     - The clamp closes at the third or fourth ``clk_core`` edge after the
       fall; with the pass register's buffer tree to 2,136 clamps it is
       complete 5.23 ns after the fall at the slow corner.
     - medium
     - The chip's rail controller must hold VDD_TILE for 10 ns after such a
       fall (interface, "Rail handshake"; integration notes, "Rail
       controller"), a margin of 4.77 ns.
     - The clamp measure, ``scripts/measure/clamp_time.tcl``; power-cycle
       case ``rail_fault``.
   * - A5
     - Test mode entered from the on state: the core reset drops
       ``rail_req`` and ``test_mode`` raises it again while ``rail_good`` is
       still high.
     - Against the four-phase rule, the controller sees ``rail_req`` fall
       and rise within about one core cycle.
     - medium
     - The interface ("Test") states the entry order: reset, wait for
       ``rail_good`` low, raise ``test_mode``, wait for ``rail_good``, then
       16 reset cycles.
     - Documented; the testbench's ``test_mode`` case, which is the
       specification's, still enters one cycle after the reset.

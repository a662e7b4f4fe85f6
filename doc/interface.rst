Mondulkiro-MXU interface
========================

Mondulkiro-MXU (``mxu_cluster``) is a cluster of eight INT8 GEMM tiles with
block scaling. Each tile holds one 128 x 128 INT8 weight matrix and computes
either y = W x (forward pass) or y = W^T x (transposed pass) against an
activation vector that the cluster broadcasts to all eight tiles. This document
gives what is seen at the cluster's ports and registers. The data format and
the arithmetic are defined in the Mondulkiro-MXU specification, section
"Arithmetic".

The tiles sit on a switched rail (VDD_TILE). Everything else in the cluster,
including the register port, the rail sequencer and the clamps, is on the
always-on rail (VDD_AON).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk_core``
     - in
     - core clock, 1.111 ns (900 MHz); all stream ports are on it
   * - ``clk_fab``
     - in
     - fabric clock, 2.5 ns (400 MHz), asynchronous to ``clk_core``; the
       register port is on it
   * - ``rst_core_n``
     - in
     - core-domain reset, active low, asserted asynchronously, released
       through a two-stage synchronizer on ``clk_core``
   * - ``rst_fab_n``
     - in
     - fabric-domain reset, active low, asserted asynchronously, released
       through a two-stage synchronizer on ``clk_fab``

A reset of one domain alone has these effects:

* ``rst_core_n`` alone clears every core-domain register of the top: the
  stream pipelines, the power-on and run-enable state, the event flags and the
  discard counter. The rail sequencer goes to its reset state, which is off
  with the clamps on, the tile clocks stopped, the tile reset asserted and
  ``rail_req`` low. The tiles therefore lose their weights. After the reset
  ends the tiles stay off until software writes a power-on command.
  ``act_ready``, ``wgt_ready`` and ``res_valid`` are low from the assertion
  of the reset until the tiles are on again (and, for ``act_ready``, run is
  enabled). A
  command that was in flight across the crossing when the core reset began is
  either applied whole after the reset ends, or not at all.
* ``rst_fab_n`` alone clears the register port and the fabric side of the
  crossings. It leaves the core domain, the sequencer and the rail untouched.
  A command in flight across the crossing is either applied whole or dropped
  whole. While the fabric domain is in reset, ``ahb_hreadyout`` is low
  outside an IDLE or BUSY data phase, and the transfers around the reset are
  served as given in "Register port".

Streams
-------

All three streams use valid/ready on ``clk_core``. A beat is transferred in a
cycle in which both valid and ready are high. Valid, once high, must stay high
with its payload unchanged until the beat is transferred. Ready may rise and
fall at any time and never depends on valid in the same cycle. The one
exception is a power-down, at which ``res_valid`` falls without a transfer
(see "Quiet ports").

Activation stream (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``act_valid``
     - in
     - 1
     - beat valid
   * - ``act_ready``
     - out
     - 1
     - beat accepted
   * - ``act_data``
     - in
     - 128
     - 16 INT8 elements, element e of the beat in bits [8e+7:8e]
   * - ``act_scale``
     - in
     - 8
     - E8M0 scale of the segment that the beat belongs to
   * - ``act_pass``
     - in
     - 1
     - pass direction: 0 forward (y = W x), 1 transposed (y = W^T x)
   * - ``act_first``
     - in
     - 1
     - marks the first beat of a pass

The activation vector x has 128 INT8 elements in four segments of 32
(segment s holds x[32s] to x[32s+31]) with one E8M0 scale each. A segment is
sent as two beats: elements 0 to 15 of the segment, then elements 16 to 31.

A pass is 256 beats: the four segments of x, in the order 0, 1, 2, 3, sent
32 times over. In a forward pass, repeat r serves micro-tile row r of every
tile's weights; in a transposed pass it serves micro-tile column r. The
upstream sends the same x in every repeat; the cluster keeps no copy of it.
Beat b of a pass is half (b mod 2) of segment ((b / 2) mod 4) in repeat b / 8.

``act_first`` must be high on beat 0 of every pass and low on every other
beat. The cluster counts beats, and the count, not ``act_first``, decides
where a pass starts. A beat whose ``act_first`` disagrees with the count sets
the event flag ``framing`` and is otherwise processed by its position.
``act_pass`` and ``act_scale`` are sampled from the first beat of each pass
and of each segment respectively; their values on other beats are ignored.

Passes follow each other without a gap as long as the upstream keeps
``act_valid`` high: the cluster consumes one segment every four cycles and the
stream can deliver one every two. A cluster built with the size parameter
P = 16 ("Mondulkiro-MXU specification", "Size parameter") consumes one segment
every eight cycles.

``act_ready`` is high only when the tiles are on, run is enabled (register
``CTRL``) or a pass is still being finished, and the tiles' segment queues
have room. ``act_ready`` is a register that follows registered state alone.
So while run is disabled, it is low in the cycle after each cycle in which
it offered the last beat of a pass, whether or not that beat was taken, and
in the cycle after the first beat of a pass was taken. After run is enabled, the cluster accepts beats and discards them
until the first beat whose ``act_first`` is high. Each discarded beat
increments the register ``DISCARDS``. Discarded beats take no room in the
queues, so with nothing queued they can be accepted in every cycle.

Weight-load stream (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``wgt_valid``
     - in
     - 1
     - beat valid
   * - ``wgt_ready``
     - out
     - 1
     - beat accepted
   * - ``wgt_data``
     - in
     - 128
     - one micro-tile of weights, or the tile's 16 block scales
   * - ``wgt_tile``
     - in
     - 3
     - destination tile, 0 to 7
   * - ``wgt_addr``
     - in
     - 10
     - micro-tile coordinates {r[4:0], c[4:0]}; ignored for a scale beat
   * - ``wgt_scale``
     - in
     - 1
     - 0: weight beat; 1: scale beat

A tile's weight matrix W is 128 x 128 INT8 and is divided into a 32 x 32
grid of 4 x 4 micro-tiles. Micro-tile (r, c) holds W[4r+i][4c+j] for i, j in
0 to 3; in a weight beat, element (i, j) is in bits [8(4i+j)+7 : 8(4i+j)] of
``wgt_data``. W is also divided into 4 x 4 blocks of 32 x 32; block (p, q)
holds rows 32p to 32p+31 and columns 32q to 32q+31. In a scale beat, the E8M0
scale of block (p, q) is in bits [8(4p+q)+7 : 8(4p+q)].

A weight beat replaces the whole micro-tile. A scale beat replaces all 16
scales of the tile. Beats may come in any order; the last beat to an address
wins.

``wgt_ready`` is high only when the tiles are on and no pass is in flight. A
pass is in flight from the transfer of its first beat until its last result
word (all eight tiles) has been transferred on the result stream.
``wgt_ready`` is also low in the cycle after any activation beat is
transferred, because the cluster recognises a pass's first beat only in the
cycle after its transfer. Weights and
scales therefore never change under a pass that has started, including one
whose activation beats have all been accepted. A weight beat transferred in
the same cycle as the first activation beat of a pass is written before the
pass reads it. Weights are lost whenever the tiles power down.

Result stream (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``res_valid``
     - out
     - 1
     - word valid
   * - ``res_ready``
     - in
     - 1
     - word accepted
   * - ``res_data``
     - out
     - 256
     - eight FP32 results, result k of the word in bits [32k+31:32k]
   * - ``res_tile``
     - out
     - 3
     - tile that produced the word
   * - ``res_index``
     - out
     - 4
     - word index i within the pass: results y[8i] to y[8i+7]
   * - ``res_pass``
     - out
     - 1
     - direction of the pass that produced the word

Each pass gives 16 words from each of the eight tiles, 128 words in all.
Words of one tile leave in index order and in pass order. The order between
tiles is free; ``res_tile`` and ``res_index`` identify every word, and
``res_pass`` gives the direction of its pass. A tile produces one
word every 32 cycles at full rate (64 at P = 16), so the stream is busy a
quarter of the time (an eighth at P = 16). While ``res_ready`` is low the
words back up into the cluster, and once its buffers are full all tiles stop
in the same cycle; nothing is lost.

Register port (AHB-Lite, south edge)
------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 8
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type (IDLE 0, BUSY 1, NONSEQ 2, SEQ 3)
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size; only 2 (32 bits) is supported
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - bus-wide ready: the previous transfer has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - this slave's ready
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - read data, in the data phase

An address phase is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. Transfers complete with no wait state, except for the
two-cycle ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then
both high). A transfer is answered with ERROR when its size is not 32 bits or
its address is not word aligned, or when it writes ``CTRL`` or ``EVENTS``
while an earlier command is still pending. An address that maps no register
reads as zero and ignores writes, with OKAY.

While ``rst_fab_n`` is asserted, and until its synchronizer releases at the
second ``clk_fab`` edge after the pin rises, ``ahb_hreadyout`` and
``ahb_hresp`` are both low. The data phase of an IDLE or BUSY to this slave
is the exception. Every cycle of it gets ``ahb_hreadyout`` high and
``ahb_hresp`` low, in the reset and as the slave leaves it, so a master
parked on the slave is never stalled. A bus may still complete an address
phase to this slave in that time, driven by another slave's ready or by such
an IDLE. Such a transfer is refused, and to show it the slave leaves reset
through a two-cycle ERROR response. In its first cycle (``ahb_hreadyout``
low, ``ahb_hresp`` high), a high ``ahb_hready`` shows that the data phase on
the bus is not a transfer of this slave's, so the second cycle is dropped.
Otherwise the second cycle follows (``ahb_hreadyout`` and ``ahb_hresp``
high) and ends the refused transfer. A bus that did not select the slave
ignores the response.

Counted in ``clk_fab`` edges after the pin rises, an address phase to this
slave is served as follows.

.. list-table::
   :header-rows: 1

   * - address phase completed
     - slave's response in that cycle
     - outcome
   * - while the pin is low, or at edge 1 or 2
     - ``ahb_hreadyout`` 0, ``ahb_hresp`` 0
     - refused with ERROR, no effect
   * - at edge 3 (first ERROR cycle, ``ahb_hready`` high)
     - ``ahb_hreadyout`` 0, ``ahb_hresp`` 1
     - served normally
   * - at edge 4 or later
     - normal
     - served normally

A transfer whose data phase is under way when ``rst_fab_n`` is asserted also
ends with this ERROR response and has no effect. A write whose data phase
has ended before the reset is a command in flight and is applied whole or
dropped whole (see "Commands").

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x00
     - ``CTRL``
     - R/W
     - commands and state of the core domain (below)
   * - 0x04
     - ``STATUS``
     - R
     - sequencer and rail state
   * - 0x08
     - ``EVENTS``
     - R/W1C
     - sticky event flags of the core domain
   * - 0x0C
     - ``DISCARDS``
     - R
     - activation beats discarded while waiting for ``act_first``
   * - 0x10
     - ``ID``
     - R
     - 0x4D58_0020: identifier 0x4D58 and P = 32 in bits [7:0] (0x4D58_0010
       at P = 16)

Bits that the field tables below do not list read as 0 and ignore writes.
A write of 1 to ``CTRL.pending`` is ignored too.

``CTRL`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - reset
     - description
   * - 0
     - ``power_on``
     - 0
     - write 1 to power the tiles up, 0 to power them down; reads the core
       domain's power-on state
   * - 1
     - ``run_enable``
     - 0
     - write 1 to accept activation beats; reads the core domain's run-enable
       state
   * - 31
     - ``pending``
     - 0, or 1 after a fabric reset that cut a command's handshake, until
       the rule in "Commands" clears it
     - read only: a command has been written and not yet taken by the core
       domain

``STATUS`` fields (read only):

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - description
   * - 0
     - ``tiles_on``
     - the sequencer is in its on state; streams may run
   * - 1
     - ``in_transition``
     - the sequencer is in a state other than ``OFF`` and ``ON`` (it reads 0
       while the sequencer waits in ``OFF`` for ``rail_good`` low)
   * - 2
     - ``rail_req``
     - the value driven on ``rail_req``
   * - 3
     - ``rail_good``
     - ``rail_good`` as synchronized into the core domain; the synchronizer
       has no reset, so the field shows the pin again as soon as a core
       reset ends
   * - 4
     - ``busy``
     - a pass is in flight
   * - 5
     - ``discarding``
     - run is enabled and no ``act_first`` has been seen yet

``EVENTS`` fields (sticky, set in the core domain, cleared by writing 1):

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - description
   * - 0
     - ``abandoned``
     - a pass was in flight when the tiles powered down
   * - 1
     - ``rail_fault``
     - ``rail_good`` fell while the tiles were powering up or on
   * - 2
     - ``framing``
     - an ``act_first`` bit disagreed with the beat count

``DISCARDS`` is a 16-bit count in bits [15:0] that stops at 0xFFFF. It is
cleared by a core-domain reset and when run is enabled.

A flag of ``EVENTS`` that is set in the same core cycle as a write clears it
stays set.

Every core-domain field that the register port reads crosses to ``clk_fab``
through a two-stage synchronizer for each bit (``DISCARDS`` in Gray code), so
a read reflects the core domain with a delay of two to three ``clk_fab``
cycles, and two fields that change in the same core cycle may be seen a read
apart. While the core domain is in reset, every core-domain field reads as 0.

A count of ``DISCARDS`` changes one bit of its Gray code, so a read returns the
old or the new count. A clear changes several bits at once, so a read whose
synchronizers sample during the clear (up to three ``clk_fab`` cycles after
the core cycle of the clear) can return a mix of the old count and zero. A
read that starts later returns the true count.

Commands. A write to ``CTRL`` or ``EVENTS`` is a command to the core domain.
The fabric side holds the command and its data stable and passes it through a
four-phase request and acknowledge handshake. ``CTRL.pending`` is high from
the data phase of the write until the acknowledge has been seen low again and
four ``clk_fab`` cycles have passed since the request fell, whichever is
later. The four cycles are there for a request cut short by a fabric reset,
which the core domain can still acknowledge about three cycles later. That
acknowledge must not be taken for the next command's. A second command while
one is pending is answered with ERROR and dropped. The core domain applies a
command at the third ``clk_core`` edge after the ``clk_fab`` edge that ends
the write's data phase, or one edge later when the request reaches the
synchronizer too close to a ``clk_core`` edge. Where the rules below and
under "Registers" speak of a command's core cycle, they mean the cycle that
ends at this edge. The command takes effect in that single cycle:

* ``CTRL`` with ``power_on`` 1: the sequencer powers the tiles up from off.
  In any other state the request is kept and acted on when the sequencer
  reaches off or on.
* ``CTRL`` with ``power_on`` 0: the tiles power down (from on) or stay off.
  Run-enable is cleared, and ``power_on`` 0 overrides the ``run_enable``
  bit of the same write (``DISCARDS`` is kept).
* ``CTRL`` with ``run_enable`` 1: taken only if the sequencer is in ``ON``
  in the cycle that applies it; a command applied in ``RELEASE`` is dropped
  without any sign, so software waits for ``STATUS.tiles_on`` first. The
  discard counter is cleared and the cluster discards beats until
  ``act_first``. Writing 1 while run is already enabled changes nothing.
  Writing 1 while a pass stopped by an earlier 0 is still being finished
  lets that pass go on: nothing is discarded and the pass's beat count is
  not restarted, while ``DISCARDS`` is cleared as for any enable.
* ``CTRL`` with ``run_enable`` 0: the cluster stops accepting activation
  beats at the next pass boundary. A pass of which some beats were accepted
  is taken to its end first, so no pass is ever left half sent.
* ``EVENTS``: each flag written with 1 is cleared.

Power-on and run-enable are cleared by a core-domain reset, by a rail fault,
and whenever the sequencer leaves its on state for any reason. A ``CTRL``
write applied in the same core cycle as a rail fault, or as the sequencer
leaving its on state, still sets ``power_on`` to the written value, while
run-enable is cleared and ``DISCARDS`` is kept. A power-on written then
survives: the sequencer completes its power-down, sets ``rail_fault`` if
that was the cause, and powers the tiles up again once it is off with
``rail_good`` low.

Rail handshake (south edge)
---------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``rail_req``
     - out
     - request for VDD_TILE, from a core-domain register
   * - ``rail_good``
     - in
     - acknowledgement from the chip's rail controller, asynchronous

``rail_req`` and ``rail_good`` form a four-phase handshake of this cluster
alone. The rail controller raises ``rail_good`` once VDD_TILE is within its
limits after ``rail_req`` has risen, and returns it low after ``rail_req`` has
fallen, whether or not it turns the rail off. VDD_TILE may stay up, shared
with other clusters; the cluster then treats the tiles as powered down
all the same and reloads nothing from them.

Power-up: with ``rail_good`` seen low, the sequencer raises ``rail_req``,
waits for ``rail_good`` (synchronized), runs the tile clocks with the tile
reset asserted for 16 cycles, releases the tile reset, and then releases the
clamps. Power-down: clamp, clear every valid bit of the top's activation,
weight and result pipelines, stop the tile clocks, assert the tile reset,
drop ``rail_req``, wait for ``rail_good`` low, off. If ``rail_good`` falls
after it was seen high (tiles powering up or on), the sequencer sets
``rail_fault``, clamps and powers down. The clamp comes at the third
``clk_core`` edge after the fall, or at the fourth when the fall comes too
close to an edge for the synchronizer's first stage to take it.

Rail hold after a fault: when ``rail_good`` falls while ``rail_req`` is
high, the chip's rail controller must keep VDD_TILE within its limits for
at least 10 ns after the fall. The cluster needs VDD_TILE only until every
clamp has closed: at most four ``clk_core`` periods after the fall
(4.44 ns at 900 MHz), plus the pass register's clock-to-output and the
pass net to the last clamp, less the clock's arrival at the synchronizer's
first stage. The project's clamp measure (``scripts/measure/clamp_time.tcl``)
times this at the slow corner on the final netlist and its parasitics; the
figure and its margin against the 10 ns are in "Mondulkiro-MXU integration
notes", "Rail controller". Once the clamp has closed, the tiles' outputs no
longer reach the top, and the rail may go.

Quiet ports
~~~~~~~~~~~

``act_ready``, ``wgt_ready`` and ``res_valid`` are low:

* while ``rail_req`` is low, and while the core domain is in reset (all three
  fall as soon as ``rst_core_n`` is asserted),
* from the rise of ``rail_good`` through the 16 tile reset cycles until the
  tiles are on. The earliest cycle in which ``wgt_ready`` can be high is the
  second ``clk_core`` cycle of the sequencer's on state,
* from the clamp on, that is from the first cycle of a power-down, including
  one after a rail fault.

In the cycle before the clamp a transfer can still take place on any of the
three streams. A result word that is valid at the clamp and not yet
transferred is dropped: ``res_valid`` falls without a transfer, because the
power-down rule wins over the stream rule. Its pass is abandoned like every
pass in flight.

While the tiles are off or in transition, the top also drives every tile
input low, and no result leaves the cluster.

Test
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``test_mode``
     - in
     - 1
     - test mode; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 10
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - scan chain outputs

With ``test_mode`` high, both resets come straight from their pins, the
clamps pass, ``rail_req`` is held high, the sequencer keeps its state, the
eight tile clock-stop gates are enabled by ``test_mode`` (so that tile flops
capture as well as shift), and every other clock gate is enabled by
``scan_en``. Chains 0 to 7 each run through the four chains of tile 0 to 7
in turn; chain 8 holds the top's ``clk_core`` registers and chain 9 its
``clk_fab`` registers. Both clocks shift at 10 ns.

Test mode is entered with ``rst_core_n`` asserted. The core reset drops
``rail_req`` at once (its register resets asynchronously), and ``test_mode``
raises it again, so the four-phase rule of the rail handshake asks for this
order:

#. assert ``rst_core_n``;
#. if the tiles were powering up, on or powering down, wait until
   ``rail_good`` is low (from the off state it already is);
#. raise ``test_mode``, which raises ``rail_req``;
#. wait for ``rail_good``, then hold ``rst_core_n`` for at least 16 more
   ``clk_core`` cycles, because the tiles' registers clear only on a clock
   edge and the tiles' clocks run from ``test_mode`` on;
#. release ``rst_core_n``.

Raising ``test_mode`` while ``rail_good`` is still high gives the rail
controller a ``rail_req`` that falls for about one ``clk_core`` cycle and
rises again before ``rail_good`` has fallen, which the four-phase rule does
not allow. The cluster itself does not look at ``rail_good`` in test mode,
so it scans either way. The testbench's ``test_mode`` case takes neither
wait: it raises ``test_mode`` one cycle after the reset, from the off state
and from the on state, and counts the 16 cycles from there.

Tile partition ports
--------------------

The tile (``mxu_tile``) is hardened once and placed eight times. Its ports
are driven and read only by the top. Every tile output is active high and
passes an AND clamp in the top.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - tile clock from the top's clock-stop gate
   * - ``rst_n``
     - in
     - 1
     - tile reset, active low, synchronous; held for at least 16 clock cycles
   * - ``run``
     - in
     - 1
     - lockstep advance: the compute pipeline moves only when high
   * - ``act_valid``, ``act_first``, ``act_pass``, ``act_scale[7:0]``,
       ``act_data[127:0]``
     - in
     - 
     - one activation beat a cycle at most; ``act_first`` from the top's beat
       count, ``act_pass`` held for the whole pass
   * - ``act_credit``
     - out
     - 1
     - one pulse for each segment that leaves the tile's segment queue
   * - ``wgt_valid``, ``wgt_scale``, ``wgt_addr[9:0]``, ``wgt_data[127:0]``
     - in
     - 
     - one write a cycle at most, sent only while no pass is in flight
   * - ``res_valid``, ``res_pass``, ``res_index[3:0]``, ``res_data[255:0]``
     - out
     - 
     - head of the tile's result buffer
   * - ``res_pop``
     - in
     - 1
     - takes the head word in the cycle it is high. The head moves at once,
       so the next word, if any, drives ``res_*`` in the next cycle.
       ``res_pop`` is never high while ``res_valid`` is low.
   * - ``res_full``
     - out
     - 1
     - the result buffer is full; the top stops all tiles
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - 
     - the tile's four scan chains

``run``, ``act_*`` and ``wgt_*`` reach all eight tiles in the same cycle. How
the top meters the activation stream with ``act_credit`` and stops the tiles
with ``run`` is given in the specification, "Lockstep and stalls".

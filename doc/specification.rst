Mondulkiro-MXU specification
============================

Mondulkiro-MXU (``mxu_cluster``) is a cluster of eight INT8 GEMM tiles with
block scaling, built in ASAP7 for 900 MHz. Each tile (``mxu_tile``) holds a
128 x 128 INT8 weight matrix W in four SRAM banks and computes y = W x (the
forward pass) or y = W^T x (the transposed pass) against an activation vector
x that the top broadcasts to all eight tiles. Every tile multiplies 32 INT8
pairs a cycle, so the cluster does 256 products a cycle. Weights and
activations carry one E8M0 scale per block of 32, and each output is an FP32
sum of four scaled block products.

The tiles are on a switched rail (VDD_TILE). The top, which holds the stream
ports, the register port, the rail sequencer and the clamps on every tile
output, is on the always-on rail (VDD_AON). The ports, registers and the
behaviour seen at them are given in "Mondulkiro-MXU interface" and are not
repeated here.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core clock ``clk_core``
     - 1.111 ns (900 MHz)
   * - fabric clock ``clk_fab``
     - 2.5 ns (400 MHz), asynchronous
   * - products per tile per cycle (P)
     - 32 (legal: 16, 32)
   * - products per cluster per cycle
     - 256
   * - one pass of a tile
     - 512 cycles
   * - cluster outline
     - 700 x 400 um
   * - tile outline
     - 148 x 140 um, 54% utilization
   * - SRAM
     - 4 x ``fakeram_256x128`` per tile, 32 in the cluster

Data format
-----------

Scales
~~~~~~

An E8M0 scale is an 8-bit code e. Codes 0 to 254 stand for 2^(e-127), and
code 255 is NaN. There is no zero and no sign.

Weights
~~~~~~~

W is 128 x 128 INT8 (two's complement). It is divided two ways:

* into a 32 x 32 grid of 4 x 4 micro-tiles. Micro-tile (r, c) holds
  W[4r+i][4c+j] for i, j in 0 to 3, and its 128-bit word has element (i, j)
  in bits [8(4i+j)+7 : 8(4i+j)].
* into a 4 x 4 grid of 32 x 32 blocks. Block (p, q) holds rows 32p to 32p+31
  and columns 32q to 32q+31 and has the E8M0 scale ws[p][q]. The 16 scales of
  a tile are loaded by one scale beat, with ws[p][q] in bits
  [8(4p+q)+7 : 8(4p+q)], and are held in flops.

Because the blocks are square, the transposed pass uses the same scales as
the forward pass: the block that holds W[m][n] is (m/32, n/32) in both.

Storage
~~~~~~~

The four banks are 256 words of 128 bits. Micro-tile (r, c) is stored in bank
(r + c) mod 4 at word address {r[4:0], c[4:2]}. Along any row of the
micro-tile grid, four consecutive micro-tiles starting at a multiple of 4 go
to four different banks, and the same holds down a column, so the tile can
read two neighbouring micro-tiles of a row or of a column in the same cycle.

For example, micro-tile (5, 22) is in bank 3 at word 0x2D (r = 00101,
c[4:2] = 101). Its neighbour (5, 23) is in bank 0 at the same word.

Activations
~~~~~~~~~~~

The activation vector x has 128 INT8 elements in four segments of 32. Segment
s holds x[32s] to x[32s+31] and has the E8M0 scale xs[s]. A segment is sent
as two beats of 16 elements, elements 0 to 15 first. A pass is 256 beats: 32
repeats of the four segments in the order 0, 1, 2, 3. Repeat r of a forward
pass serves micro-tile row r of every tile. Repeat c of a transposed pass
serves micro-tile column c.

Results
~~~~~~~

A pass gives 128 FP32 results y[0] to y[127] in each tile. They leave in 16
result words of 256 bits. Word i holds y[8i] to y[8i+7], with y[8i+k] in bits
[32k+31 : 32k]. Word i is complete after repeats 2i and 2i+1.

Arithmetic
----------

The arithmetic is exact up to a single rounding per block, and the Python
reference model (package ``model``) is bit-exact to this section.

Block product
~~~~~~~~~~~~~

For an output and a segment s, the block product p is the sum of the 32
products of INT8 weights and INT8 activations:

* forward pass, output y[n]: p = sum over m of W[n][32s+m] x[32s+m], with the
  weight scale ew = ws[n/32][s].
* transposed pass, output y[n]: p = sum over m of W[32s+m][n] x[32s+m], with
  ew = ws[s][n/32].

In both cases m runs from 0 to 31 and the activation scale is ea = xs[s]. The
product p is a signed integer of magnitude at most 2^19, so it fits 21 bits
signed.

The block value is v = p x 2^(ew + ea - 254). It is exact. The exponent ranges
from -254 to +254, so v can lie far outside the FP32 range.

Accumulation
~~~~~~~~~~~~

Each output adds its four block values in segment order, rounding once after
each addition:

* acc_0 = round(v_0)
* acc_s = round(acc_{s-1} + v_s) for s = 1, 2, 3
* y = acc_3

The sum acc_{s-1} + v_s is exact, because v_s enters unrounded. round() is
IEEE 754 binary32 rounding to nearest, ties to even, with these rules:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - exact sum of zero
     - +0 (0x0000_0000)
   * - nonzero sum that rounds to zero (magnitude at most 2^-150)
     - a zero with the sign of the sum
   * - magnitude below 2^-126
     - subnormal, rounded at 2^-149 (gradual underflow, never flushed)
   * - magnitude at least 2^128 - 2^103
     - infinity with the sign of the sum
   * - acc_{s-1} infinite
     - acc_{s-1} (v is always finite)
   * - ew = 255 or ea = 255
     - NaN for this block and every later block of the output
   * - any NaN
     - 0x7FC0_0000

Note that 2^128 - 2^103 is halfway between the largest finite value
(2^128 - 2^104) and 2^128, and the tie goes up because the largest finite
significand is odd. A NaN scale anywhere in an output's four blocks makes the
output NaN, and a NaN output is always the single pattern 0x7FC0_0000.

Rounding once matters at both ends of the range. Converting a block to FP32
before adding it would give these wrong answers, which the testbench and the
model check:

.. list-table::
   :header-rows: 1

   * - blocks in order
     - exact result
     - convert first, then add
   * - -2^127, then 2^128
     - 2^127 (0x7F00_0000)
     - +infinity
   * - 2^-149, then 2^-150
     - 2^-148 (0x0000_0002)
     - 2^-149
   * - 2^24, 1, 1, 2
     - 2^24 + 2 (0x4B80_0001)
     - the same, but summing 1, 1, 2 first gives 2^24 + 4

The last row shows why the segment order is part of the definition.

Hardware form
~~~~~~~~~~~~~

Since p has a magnitude of at most 2^19, every block value is exact as a 24-bit
significand with a 10-bit signed exponent, so the accumulator is an ordinary
floating-point adder with a wider exponent range on one input. Exponents in
the hardware are those of the significand's LSB, biased by 150, so that the
LSB exponent of an FP32 operand equals its exponent field (1 for zeros and
subnormals).

The block scale works in two steps. The first adds ew and ea, sets the NaN
flag for a scale of 255, takes the block product to sign and magnitude and
finds its leading one. The second shifts the magnitude up to a 24-bit
significand and forms the LSB exponent, ew + ea - 127 plus the position of
the leading one. A block product of zero gets the lowest exponent, so that it
never sets the alignment.

The align-and-add is also two steps. The first reads the accumulator (or +0
for segment 0, with the LSB exponent of the smallest normal, so that a tiny
first block rounds at 2^-149), shifts the operand with the smaller exponent
right into 24 bits plus guard, round and sticky bits, and adds or subtracts
the magnitudes. The second normalizes, rounds to nearest even at 24
significant bits or at 2^-149, whichever is coarser, detects overflow to
infinity and writes the accumulator. The normalizing shift stops at 2^-149,
which gives gradual underflow. Shifts of 0, 1 and 2 are rounded in parallel,
and a longer shift only follows a cancellation, which is exact. Each
accumulator is kept as sign, exponent, 24-bit significand and infinity and
NaN flags, and is packed into FP32 on its way to the result buffer.

Tile schedule
-------------

Strips
~~~~~~

The tile works through a pass one strip at a time. A strip is 4 x 32 weights,
eight micro-tiles read two a cycle, and it meets one activation segment. There
are 128 strips in a pass, one for each segment of the stream, in stream order.

.. list-table::
   :header-rows: 1

   * - pass
     - strip of repeat r, segment s
     - strip row k, element m
     - output
   * - forward
     - micro-tiles (r, 8s) to (r, 8s+7)
     - W[4r+k][32s+m]
     - y[4r+k]
   * - transposed
     - micro-tiles (8s, r) to (8s+7, r), each transposed
     - W[32s+m][4r+k]
     - y[4r+k]

The eight micro-tiles of a strip are read as four pairs of neighbours, pair j
holding micro-tiles 2j and 2j+1 of the strip. The two micro-tiles of a pair
sit in banks (r + c) mod 4 and (r + c + 1) mod 4, which differ, so each pair
is one read from each of two banks. Two banks are read every cycle and two are
idle.

The rotation and transpose network takes the two bank words and puts them in
logical order. Each byte of its output is a one-hot selection from the four
banks, either straight or transposed, so the network is a single mux level per
byte. In a forward pass, element (i, j) of micro-tile (r, 8s+u) goes to strip
row i, element 4u+j. In a transposed pass, element (i, j) of micro-tile
(8s+u, r) goes to strip row j, element 4u+i.

For example, the forward strip of repeat 5, segment 2 is micro-tiles (5, 16)
to (5, 23). Its pairs read banks 1 and 2, then 3 and 0, then 1 and 2, then 3
and 0, at words 0x2C, 0x2C, 0x2D and 0x2D.

Lanes and the strip buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The strip buffer has four rows of 256 bits. Pair j writes elements 8j to 8j+7
of all four rows. Two lanes read the buffer, each with 16 multipliers and an
adder tree. Lane 0 owns strip rows 0 and 1 and lane 1 owns rows 2 and 3. Each
lane reads by column halves, and both lanes use the same half-segment of the
activation in a cycle:

.. list-table::
   :header-rows: 1

   * - lane cycle
     - lane 0
     - lane 1
     - activation
   * - 0
     - row 0, elements 0 to 15
     - row 2, elements 0 to 15
     - elements 0 to 15
   * - 1
     - row 1, elements 0 to 15
     - row 3, elements 0 to 15
     - elements 0 to 15
   * - 2
     - row 0, elements 16 to 31
     - row 2, elements 16 to 31
     - elements 16 to 31
   * - 3
     - row 1, elements 16 to 31
     - row 3, elements 16 to 31
     - elements 16 to 31

Each lane makes two 20-bit half sums per row, so a strip takes four cycles
and a pass 512. The half sums are not kept in registers of their own. The
lane's sum register holds the low half of a row for one cycle, and the high
half of the same row, two cycles behind it, adds it back in (see "Lane
arithmetic" below).

The buffer is single, and this read order is what lets it be. The next strip's
pairs overwrite the buffer while the lanes still read the current strip. The
table below counts cycles from the write of pair 0. A write is visible from
the next cycle, and a read in the cycle of a write still sees the old entry.

.. list-table::
   :header-rows: 1

   * - cycle
     - buffer write
     - lane reads
   * - 0
     - pair 0 (elements 0 to 7)
     - previous strip, rows 1 and 3, low half
   * - 1
     - pair 1 (8 to 15)
     - previous strip, rows 0 and 2, high half
   * - 2
     - pair 2 (16 to 23)
     - previous strip, rows 1 and 3, high half
   * - 3
     - pair 3 (24 to 31)
     - rows 0 and 2, low half
   * - 4
     - next strip, pair 0
     - rows 1 and 3, low half
   * - 5
     - next strip, pair 1
     - rows 0 and 2, high half
   * - 6
     - next strip, pair 2
     - rows 1 and 3, high half
   * - 7
     - next strip, pair 3
     - next strip, rows 0 and 2, low half

Rows 1 and 3 read elements 0 to 7 for the last time in cycle 4, as the next
strip's pair 0 overwrites them, and elements 16 to 23 in cycle 6, as pair 2
overwrites them. The order has no slack there, and the strip buffer asserts
it in every simulation. Reading a row's two halves back to back from cycle 3 would read
the high half of row 0 in cycle 4 and the low half of row 1 in cycle 5, after
the next strip's pair 0 has replaced its elements 0 to 7.

Lane arithmetic
~~~~~~~~~~~~~~~

A lane has three stages. The first selects one half row of weights and one
half of the segment, forms the Baugh-Wooley partial products of its 16
products (eight rows each, plus one constant row that carries their sign
corrections), and reduces these 129 rows to 12 with 3:2 carry-save
compressors. The second reduces the 12 rows to two, and on a high half it
takes the row's low half sum from the sum register as a 13th row. The third
adds the two rows with a 21-bit Kogge-Stone adder into the sum register, so
the register holds a low half sum after the first two phases and the row's
block product after the last two. The wide adders of the tile (lane sum,
negation, exponent difference, significand add and rounding increment) are
all one Kogge-Stone adder, which gives a + b and a + b + 1 together. The
short exponent adders are left to synthesis.

Accumulators and results
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has two FP32 accumulators, one for each strip row that it owns, and
one two-stage align-and-add that both share. A lane gives its two block
products in consecutive cycles and then none for two cycles, so each
accumulator receives a block every four cycles and its two-cycle loop closes.
The strip of segment 0 loads the accumulators, and the strip of segment 3
leaves four finished outputs, y[4r] to y[4r+3], which go to the result
buffer. A result word is complete after two repeats, that is every 32 cycles.
The next pass's first strip loads the accumulators like any segment 0, so
passes of either direction follow each other without a gap.

Tile pipeline
-------------

Cycles are counted from the address stage of a strip's first pair. Each stage
is one cycle and ends in a register. A cycle range gives the stage's cycles for
pairs 0 to 3, or for the strip's first and second row where the stage works
on block products.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - -1
     - strip select
     - the controller takes the tags of the oldest complete segment in the
       queue (direction, repeat, segment, scale) into its address stage
   * - 0 to 3
     - address
     - one pair a cycle, bank selects and word addresses for two banks,
       registered in the macro
   * - 1 to 4
     - SRAM read
     - macro output (218 ps typical) through the rotation and transpose mux
       into the pair register, with nothing else after the macro
   * - 2 to 5
     - strip buffer
     - the pair register writes its column group of all four rows
   * - 4
     - segment register
     - the segment moves from the queue to the segment register and frees
       its queue entry; ``act_credit`` pulses in cycle 5
   * - 5 to 8
     - products
     - each lane selects a half row and a half segment, forms 16 products as
       partial-product rows and compresses them to 12 rows
   * - 6 to 9
     - tree
     - 12 rows (13 with the fed-back low half sum) compressed to two
   * - 7 to 10
     - lane sum
     - Kogge-Stone add into the sum register: low half sums in cycles 7 and
       8, block products of the first and second row in cycles 9 and 10
   * - 10, 11
     - block scale, first step
     - weight scale by block number, ew + ea, NaN flag, sign and magnitude,
       leading one
   * - 11, 12
     - block scale, second step
     - 24-bit significand and LSB exponent
   * - 12, 13
     - accumulate, first step
     - accumulator read (+0 for segment 0), alignment, add or subtract
   * - 13, 14
     - accumulate, second step
     - normalization, rounding, accumulator write
   * - 15
     - result buffer
     - after segment 3, the four accumulators are written into the low half
       (even repeat) or the high half (odd repeat) of the tail word

Each accumulator is read in cycle 12 or 13 and written at the end of the next
cycle, and the same row of the next strip reads it four cycles later, so the
loop is two cycles long with two cycles to spare. The result buffer reads the
accumulators in cycle 15, after the last write at the end of cycle 14 and
before the next strip's first write at the end of cycle 17.

The controller reads a strip's tags in cycle -1, six cycles before its first
products, and this is the lookahead that the segment queue must cover. From
the transfer of a pass's first beat at the west pins in cycle A, with the
queues empty, the beat is in the queue in cycle A + 4, the first strip is
selected in cycle A + 5 once the second beat has arrived, and the first
result word (repeats 0 and 1) is at the head of the tile's result buffer in
cycle A + 50. At the lanes' rate the last result word of a pass leaves the
cluster 38 cycles after the transfer of the pass's last beat (``test=stalls``).
At P = 16 (see "Size parameter") it leaves 42 cycles after the last beat,
four cycles later, because the last strip takes eight cycles.

Lockstep and stalls
-------------------

The eight tiles receive the same activation beats in the same cycle and make
the same decisions, so they stay in step without any signal between them. The
top adds one control, ``run``, which it sends with the activation's latency.

Segment queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile has a segment queue of four segments (eight beats) behind its tile
port register, and a segment register that holds the segment in use. A
segment leaves the queue for the segment register at the end of the cycle
before its strip's first products, and the tile then pulses ``act_credit``.

The top meters the stream with a credit count of queue beats, kept at the
west edge. It starts at eight beats, is charged one when a beat leaves the
west input register toward the tiles, and is refunded two in a cycle in which
all eight tiles pulse ``act_credit``. Beats discarded while waiting for
``act_first`` never reach the tiles and are not charged. ``act_ready`` comes
from a register, and while it is high the count keeps one credit in hand for
the beat that may be accepted in the current cycle and is charged only in
the next.

The round trip, counted in the cycles of the tile pipeline above:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 4
     - the segment register loads and the queue entry is free
   * - 5
     - ``act_credit`` pulses at the tile's output register
   * - 6
     - the top's feedback register sees all eight pulses, and the refund
       enters the count and the ready register
   * - 7, 8
     - ``act_ready`` is high, and the two beats of a segment are accepted
   * - 11, 12
     - the two beats are in the queue, and the segment is complete in cycle
       12
   * - 15
     - the strip four strips later is selected, using that segment

The queue therefore holds each strip's segment three cycles before the
controller needs it, and the stream never limits the lanes while the upstream
keeps ``act_valid`` high.

A stream that delivers exactly one beat every two cycles also keeps the lanes
busy once the first strip has started, but then nothing is queued ahead, and
every cycle by which the stream falls behind is a cycle lost by the lanes. A
pass at that rate takes 512 cycles plus its gap cycles, and its last result
leaves as long after its last beat as without the gaps (``test=stalls``
checks both).

Strip start
~~~~~~~~~~~

The controller selects a strip only when both beats of its segment are in the
queue. Otherwise it starts no strip in that cycle, and the tile's later
stages finish the strips already started. When the stream runs dry, every tile
therefore stops starting strips in the same cycle and drains its results, and
the gap moves down the pipeline as a whole number of strips. A strip is never
split: its four pairs are addressed in four consecutive running cycles.

The tile numbers the segments of a pass from the ``act_first`` that the top
regenerates from its own beat count, so the tile and the top always agree on
where a pass starts.

Run and stall
~~~~~~~~~~~~~

The top drives ``run`` low while any tile's result buffer is full, and while
the tiles are not on. The eight ``res_full`` outputs are ORed into a
feedback register, ``run`` is a register at the west edge, and it then passes
a spine register and the tile port register like an activation beat. When a
push fills a tile's result buffer at the end of cycle t, ``res_full`` is high
in cycle t + 1 and the tile port register holds ``run`` low from cycle t + 5.
``run`` rises again with the same latency after ``res_full`` falls.

Inside the tile, ``run`` enables the strip select and address stages. The
pair register loads in every cycle that follows a read, and every stage after
it is enabled by ``run`` delayed by one cycle, which is high in that same
cycle. So a read in the macro is captured in the pair register in exactly the
cycle it arrives, and all later stages hold together. This is needed because
the macro's output is not kept: its model drives unknowns while ``ce_in`` is
low, and a write changes it. The strip buffer and the lanes always see the
same enable, so the overwrite order of the table above holds through any
stall.

Weight writes reach a tile only while no pass is in flight (see "Mondulkiro-MXU
interface", "Weight-load stream"), so a write never meets a read in flight. The
weight path has the same input, spine and tile port registers as the activation
path, and a weight beat is written three cycles after it is accepted. A weight
beat accepted in the same cycle as a pass's first beat is therefore written at
least three cycles before that pass's first read.

Result buffer
~~~~~~~~~~~~~

The result buffer holds two words, in a head register and a spare entry. A
word is assembled in the spare entry: the four results of an even repeat go
into its low half, and those of the following odd repeat, with the tags,
push the word. The push writes the word into the head register when the head
is free or popped in the same cycle, and into the spare's high half
otherwise. A pop of a full buffer moves the spare into the head. The head
register drives the tile's ``res_*`` outputs straight from its flops, and
``res_valid`` and ``res_full`` are registers too. ``res_pop`` reaches only the
count, these two flags and the head's clock gate, and the head's data select
follows ``res_full`` alone, because a full buffer takes no push.

Two entries are enough, because the tile never writes a half word into a
full buffer. After the push that fills the buffer, the next low half comes 16
running cycles later, and ``run`` holds the address stage from the fifth
cycle after the push and the later stages from the sixth, as given above. At
full rate with ``res_ready`` high, the merge takes every word long before the
next one is pushed, and ``run`` never falls.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - pipeline
   * - ``mxu_act_broadcast``
     - West input register, one spine register per tile column driven from
       it, tile port register, queue. Four cycles from the pin to the queue.
       It counts beats (256 a pass) to regenerate ``act_first`` and to hold
       ``act_pass`` and the segment's scale, keeps the credit count, discards
       beats until ``act_first`` after run is enabled, and counts the beats
       accepted in the open pass, so that clearing run-enable stops the
       stream at the pass boundary. ``run`` and the credit and full feedback
       registers are here too.
   * - ``mxu_weight_router``
     - West input register with the tile number decoded, one spine register
       per tile column, tile port register, bank write or scale flops. Only
       the addressed tile sees ``wgt_valid``.
   * - ``mxu_result_merge``
     - One 256-bit merge register per tile column on a bus that runs east. A
       stage passes the word from the west first, or else takes its south
       tile's head word, or else its north tile's, and only when its own
       register is sure to be free in the next cycle. Grants are decided a
       cycle ahead from registers, so ``res_pop`` and the take from the west
       stage leave flops. A tile just popped is skipped for two cycles.
   * - ``mxu_result_output``
     - A two-word buffer at the east edge. The head register drives
       ``res_*``, and a spare register takes a word that arrives while the
       head waits for ``res_ready``. The stage takes a word from the last
       merge stage only when it is sure of room in the next cycle, so
       ``res_ready`` goes no further than this stage's count and the head's
       clock gate. The head reads as zero while no word is held.
   * - ``mxu_clamp``
     - One AND2 cell per tile output, each a kept instance. The enable comes
       from the sequencer through a buffer tree on VDD_AON.
   * - ``mxu_rail_sequencer``
     - Core domain, with ``rail_good`` through a two-stage synchronizer and
       every output from a register.
   * - ``mxu_ahb_regs``
     - AHB-Lite slave on ``clk_fab`` with an address phase register and
       zero-wait data phase.
   * - ``mxu_cdc_handshake``, ``mxu_sync``, ``mxu_reset_sync``
     - Four-phase command handshake with held data, two-stage
       synchronizers, and reset synchronizers that assert asynchronously and
       release after two cycles.

The ``act_credit`` pulses of the eight tiles are equal in lockstep. The top
refunds a segment only in a cycle in which all eight tiles pulse, so a tile
that fell out of step would stop the stream rather than overrun its queue.

A pass is in flight from its first beat until the 128th result word of the
pass has been transferred, and ``wgt_ready`` is low while any pass is in
flight. The top counts words owed for this, not passes: 128 are added when a
pass's first beat leaves the west input register, and one is taken off for
every word transferred at the east edge.

Rail sequencer
--------------

The sequencer is in the core domain. Its outputs are the clamp enable, the
enable of the eight tile clock-stop gates, the tile reset and ``rail_req``,
all from registers (the clamp enable, the tile reset and ``rail_req`` are
overridden by ``test_mode``). The table gives the outputs during each state.

.. list-table::
   :header-rows: 1

   * - state
     - clamps
     - tile clocks
     - tile reset
     - ``rail_req``
     - next
   * - ``OFF``
     - on
     - stopped
     - asserted
     - low
     - ``REQUEST`` when power-on is set and ``rail_good`` is low
   * - ``REQUEST``
     - on
     - stopped
     - asserted
     - high
     - ``WAKE`` when ``rail_good`` is high
   * - ``WAKE``
     - on
     - running
     - asserted
     - high
     - ``RELEASE`` after 16 cycles
   * - ``RELEASE``
     - on
     - running
     - released
     - high
     - ``ON``
   * - ``ON``
     - off
     - running
     - released
     - high
     - ``CLAMP`` when power-on is cleared
   * - ``CLAMP``
     - on
     - running
     - released
     - high
     - ``STOP``
   * - ``STOP``
     - on
     - stopped
     - released
     - high
     - ``RESET``
   * - ``RESET``
     - on
     - stopped
     - asserted
     - high
     - ``DROP``
   * - ``DROP``
     - on
     - stopped
     - asserted
     - low
     - ``OFF`` when ``rail_good`` is low

``rail_good`` here is the synchronized value. The edge that enters
``CLAMP`` also clears the ready registers of both input streams and the east
output buffer. The edge that leaves ``CLAMP`` clears every other valid bit of
the top's activation, weight and result pipelines, and sets ``abandoned`` if
a pass is still in flight in ``CLAMP``. If ``rail_good`` is low in ``WAKE``,
``RELEASE`` or ``ON``, the sequencer goes to ``CLAMP`` at the next edge, and
that edge sets ``rail_fault``. Power-on and run-enable are cleared when the sequencer
leaves ``ON`` and on a rail fault, so the sequencer does not retry by itself.
A power-on command taken in the same cycle keeps power-on set, and the
sequencer then powers up again from ``OFF`` ("Mondulkiro-MXU interface",
"Commands").

``rail_good`` acknowledges this cluster's own ``rail_req`` and returns low
after ``rail_req`` falls even when VDD_TILE stays up for other clusters. A
cluster can therefore power its tiles down and up alone while the shared rail
stays on, and it reloads its weights as after any power-down.

The tile reset is synchronous in the tile, so the reset asserted in
``RESET`` takes effect only during the 16 running cycles of ``WAKE``. The clamps
stay on until the tile reset has been released for a cycle, so a tile output
that leaves reset never reaches the top unclamped while it settles.

A core-domain reset closes the clamps and drops ``rail_req`` at once, because
those two registers are reset asynchronously. The state, the tile clock enable
and the tile reset follow at the next ``clk_core`` edge, which puts the
sequencer in ``OFF``. After the reset the sequencer waits for ``rail_good``
low before it raises ``rail_req`` again, so the tiles are never released on a
rail that is about to fall.

Test mode and scan
------------------

With ``test_mode`` high, both resets come straight from their pins, the clamps
pass, ``rail_req`` is held high and the sequencer keeps its state. The eight
tile clock-stop gates take their test enable from ``test_mode``, so the tiles
get their clock in capture as well as in shift. Every other clock gate, in the
top and in the tiles, takes its test enable from ``scan_en``.

The tiles' registers clear only on a clock edge. Test mode is therefore
entered with ``rst_core_n`` asserted, and the tester holds it for at least
16 core clock cycles with ``test_mode`` high, as the sequencer does on
power-up. A tile that the sequencer never powered up would otherwise run,
with its clamps open, from whatever state its flops powered up in.

Each tile has four scan chains. The cluster has ten: chains 0 to 7 each run
through the four chains of tile 0 to 7 in turn, chain 8 holds the top's
``clk_core`` flops and chain 9 its ``clk_fab`` flops. A chain never mixes the
two clock domains. A chain never ends on the first stage of a synchronizer, so
no scan output is driven by a flop that can go metastable in functional
operation.

Size parameter
--------------

``P`` in the RTL package is the number of products per tile per cycle. Its
legal values are 16 and 32, and the ``ID`` register shows it. At P = 16 each
lane has 8 multipliers, the tile reads one bank a cycle, the lanes read by
column quarters in the same interleaved order, a block product leaves each
lane every four cycles and a pass takes 1024 cycles (128 products a cycle for
the cluster). P = 48 would split a 32-element block into uneven lane steps and
is not supported.

The plan estimated 26,000 cells for a tile and 14,000 for the top, about
222,000 for the cluster. Synthesis at P = 32 gives more:

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized at P = 32
     - run
   * - tile
     - 26,000
     - 33,176
     - tile_008
   * - top, tiles aside
     - 14,000
     - 17,117
     - cluster_006
   * - cluster, 8 x tile + top
     - 222,000
     - 282,525 (about 282,500)
     -

The tile's figure is the ``synth_cells`` of run tile_008's sign-off record,
and its synthesis report counts 33,180 cells with the four SRAM macros. The
top's figure is the ``synth_cells`` of run cluster_006's sign-off run, and
its synthesis report counts 17,125 with the eight tile instances. Both stay
under the specification's ceilings of twice the planned counts (52,000 and
28,000 cells), and the tile's outline was computed from its routed area at
this size (see "Floorplan").

P stays at 32. The requirements set the cluster's throughput at 256
products a cycle, each tile's read at two banks a cycle and each tile's
arithmetic at 32 products a cycle, and all three hold only at P = 32. P = 16
would halve each of them, and the cluster would miss its throughput.

Schedule at P = 16
~~~~~~~~~~~~~~~~~~

At P = 16 the tile keeps the strips, the strip buffer, the stage tags and the
accumulators of P = 32, and only the read and lane steps are halved. A strip's
eight micro-tiles are read one a cycle, micro-tile u of the strip in read u
from bank (r + u) mod 4, so one bank is read every cycle and three are idle.
The rotation and transpose network has a single slot, and the strip buffer is
written one micro-tile a cycle, elements 4u to 4u+3 of all four rows. Each
lane has 8 multipliers and reads a quarter row against the same quarter of
the segment, in the interleaved order of the half rows at P = 32:

.. list-table::
   :header-rows: 1

   * - lane cycle
     - lane 0
     - lane 1
     - elements and activation
   * - 2q (q = 0 to 3)
     - row 0
     - row 2
     - 8q to 8q+7
   * - 2q + 1
     - row 1
     - row 3
     - 8q to 8q+7

A strip therefore takes eight cycles and a pass 1024, and the stream keeps the
lanes busy at one beat every four cycles. The sum register adds each quarter
sum of a row to the row's sum so far, which the row's previous quarter, two
lane cycles earlier, left there. It holds the rows' block products after
their fourth quarters, in lane cycles 6 and 7. A quarter sum is at most 2^17
in magnitude, so the 21-bit sum and the lane's arithmetic modulo 2^21 stay as
they are. The first lane stage reduces the 65 rows of its 8 products to 7 in
the same six levels of 3:2 compressors, and the second reduces the 7 rows and
the sum so far to two.

The overwrite order of the strip buffer, counted as in "Lanes and the strip
buffer" from the write of micro-tile 0:

.. list-table::
   :header-rows: 1

   * - cycle
     - buffer write
     - lane reads
   * - 0
     - micro-tile 0 (elements 0 to 3)
     - previous strip, rows 1 and 3, elements 16 to 23
   * - 1
     - micro-tile 1 (4 to 7)
     - previous strip, rows 0 and 2, elements 24 to 31
   * - 2
     - micro-tile 2 (8 to 11)
     - previous strip, rows 1 and 3, elements 24 to 31
   * - 3
     - micro-tile 3 (12 to 15)
     - rows 0 and 2, elements 0 to 7
   * - 4
     - micro-tile 4 (16 to 19)
     - rows 1 and 3, elements 0 to 7
   * - 5
     - micro-tile 5 (20 to 23)
     - rows 0 and 2, elements 8 to 15
   * - 6
     - micro-tile 6 (24 to 27)
     - rows 1 and 3, elements 8 to 15
   * - 7
     - micro-tile 7 (28 to 31)
     - rows 0 and 2, elements 16 to 23
   * - 8
     - next strip, micro-tile 0
     - rows 1 and 3, elements 16 to 23
   * - 9
     - next strip, micro-tile 1
     - rows 0 and 2, elements 24 to 31
   * - 10
     - next strip, micro-tile 2
     - rows 1 and 3, elements 24 to 31
   * - 11
     - next strip, micro-tile 3
     - next strip, rows 0 and 2, elements 0 to 7

Here the overwrite has slack: a micro-tile's last read comes at least four
cycles before the next strip replaces it (elements 0 to 7 are last read in
cycle 4, and the next strip writes them in cycles 8 and 9). The close side is
the first read, two cycles after the write of the quarter's second
micro-tile, as at P = 32. The strip buffer's check is the same at both sizes:
every column group written is read once by the even rows and once by the odd
rows before it is written again.

The pipeline table of "Tile pipeline" holds with the ranges stretched to
eight reads. The address, read and strip buffer stages take cycles 0 to 7, 1
to 8 and 2 to 9, the products, tree and lane sum cycles 5 to 12, 6 to 13 and
7 to 14, and the block products of a lane's two rows reach the block scale in
cycles 14 and 15, the align-and-add in cycles 16 and 17 and the accumulators
at the end of cycles 17 and 18. The result buffer reads them in cycle 19. The
next strip's row reads its accumulator eight cycles after the row of this
strip, so the two-cycle loop has six to spare. The strip select in cycle -1,
the segment register in cycle 4 and ``act_credit`` in cycle 5 stay where they
are, and the segment queue, the credits, ``run`` and the result buffer work as
at P = 32 at half the rate. The strip four strips on is selected in cycle 31,
so the queue is further ahead of the lanes, and the next word's low half
comes 32 running cycles after a push. Each output still receives its four
block values in segment order, so every result is the same bit for bit as at
P = 32.

Throughput
----------

The testbench's sustained workload measures

    products_per_cycle = (passes x 8 x 16384) / cycles

over back-to-back passes with the stream never starved and ``res_ready`` high.
The cycles run from the transfer of the first beat of the first measured pass
to the transfer of the first beat of the pass after the last measured one.
At full rate every pass takes exactly 512 cycles, so the figure is exactly
256, and the specification's limit is 256.

Floorplan
---------

Tile
~~~~

A tile holds four SRAMs of 16.72 x 84 um (5,618 um2) and its logic. The plan
estimated 4,000 um2 of logic after scan insertion and repair and sized the
tile at 148 x 120 um. The routed tile of run tile_007 measured 5,438 um2 of
standard cells (39,980 cells, with the clock tree, 4,618 hold buffers and the
taps), 64.4% of its 17,164 um2 core together with the banks. At RTL freeze
the outline was computed again from that figure. At 54% the core needs
(5,438 + 5,618) / 0.54 = 20,470 um2. The width stays at 148 um, because it
sets the cluster's columns and the monitor window, and the height grows to
140 um. The core is then 145.8 x 137.7 um (20,090 um2), which puts the routed
area of run tile_007 at 55.0% and its placed area at 52.5%.

The four SRAMs stand upright in a row along the tile edge away from the spine,
in two mirrored pairs whose pins face a shared channel. They take about 67 um
of the 148 um width plus two pin channels, and 84 of the 140 um height. The
datapath fills the 56 um band toward the spine and the area beside the
macros. All signal pins are on the spine-facing edge. The window from about 8
to 50 um along that edge, measured from the tile's west corner, has no pins,
because in tiles 1 and 5 it faces the monitor. Every tile is the same hardened
block, so every tile keeps the window free. Tiles route signals on M1 to M6.

Cluster
~~~~~~~

The cluster is 700 x 400 um (1.75:1). Its width is 14 bump columns, an even
count, so the supply pattern continues across the seam into the neighbouring
cluster. An odd count (13 columns at 650 um) would put two equal bumps side
by side at every seam. The height is the two 140 um tile rows and the 60 um
spine, rounded up to eight bump rows so that the spine's centre line lies on
a bump row, which the monitor needs. The 30 um left at the north and south
edges carries the mesh, and the south margin the wires from the south pins.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - tiles 0 to 3 (south row)
     - 36, 196, 356, 516
     - 30 to 170
   * - spine
     - 0 to 700
     - 170 to 230
   * - tiles 4 to 7 (north row, mirrored about x)
     - 36, 196, 356, 516
     - 230 to 370
   * - monitor keep-out, 30 x 30 um
     - 210 to 240
     - 185 to 215

Four 148 um tiles with three 12 um channels take 628 um, which leaves end
margins of 36 um. The monitor sits at x = 225 um, on a bump column and 8 um
west of a third of the width, centred on the spine. Its keep-out carries
placement and routing blockages on M1 to M7, so only M8 and M9 cross it,
and the M8 and M9 mesh leaves a 20 x 20 um window free over the monitor's
bump, (215, 190) to (235, 210) um, for the chip's own path down to the
monitor. The keep-out lies over the spine-facing edge of tiles 1 and 5 at
local x = 14 to 44 um, inside their pin-free window.

The spine leaves 15 um above and below the keep-out for the buses that pass
it, about 590 nets. On the horizontal layers M4 and M6 (48 and 64 nm pitch)
each 15 um passage has about 310 + 230 tracks, so the two passages offer about
1,080 tracks, and the buses need a little over half. M2 is left to the cells.

The activation and weight streams enter at the west end of the spine and the
results leave at its east end. The AHB-Lite port, the rail handshake, the
clocks, the resets and the test pins enter at the south edge and reach the
spine through the centre channel between tiles 1 and 2 (x = 344 to 356 um).
The top routes signals on M1 to M7.

Power
-----

Bumps
~~~~~

Bumps are on a 50 um pitch at x = 25, 75, ... 675 um (14 columns) and
y = 0, 50, ... 400 um (9 rows). The rows at y = 0 and y = 400 are on the
outline and shared with the clusters to the south and north. The bump at
column i (x = 25 + 50i) and row j (y = 50j) carries the row's supply when
i + j is odd and VSS when it is even, so every supply bump has ground bumps on
all four sides. The row's supply is VDD_AON in the spine row (y = 200) and
VDD_TILE in every other row. The bump at (225, 200) falls on a VSS site and
belongs to the monitor.

.. list-table::
   :header-rows: 1

   * - net
     - bumps (shared rows counted as half)
   * - VDD_TILE
     - 49
   * - VDD_AON
     - 7
   * - VSS
     - 55, and the monitor's

M8 and M9 carry a mesh of the three nets under the bumps, split between the
tile regions and the spine, with the monitor's window cut out of it. Inside a tile the grid runs from the M1 rails to
M7 straps, which are the tile's supply pins.

IR-drop budget
~~~~~~~~~~~~~~

The limit is 3% static drop at 1.25 times the peak workload's power. Static
drop is proportional to current, so that is 2.4% at the workload's power. The
tile and the cluster grid are in series, and the budget is split as 0.6%
inside the tile and 1.8% in the cluster grid.

The peak workload runs every tile at full rate on random data, alternating
forward and transposed passes: passes 1 to 4 of the bench's workload run,
between the two times that it prints (11,084 to 13,359 ns). Power and drop
are taken over that window. Each SRAM counts at least 5 mW there (the
macro's Liberty gives 2.67 to 2.79 mW, of which 2.43 mW is its clock
energy at 900 MHz, and the limits add 2.55 mW), about 169 mW for 32
macros. The routed cluster of run cluster_014 measured 299.2 mW over the
window: 287 mW on VDD_TILE (35.86 mW a tile, run tile_014) and 12.3 mW on
VDD_AON. The whole-run mean, which release 1.1 took, was 223.5 mW. At 1.25
times the peak and 0.7 V, each of the 49 VDD_TILE bumps carries about
10.5 mA. That is about 1.3 W/mm2 over the cluster and 2.2 W/mm2 over the
tiles at 1.25 times. A single feed point per bump gives too much drop at
this density, so the IR analysis spreads each bump's current over feed
points across its pad footprint on the straps below it.

The M8 and M9 straps are 1.4 um wide every 2.5 um, each net 28% of each
layer. Release 1.1's mesh, 1.6 um straps every 5 um, reached the cluster
grid's 1.8% share on VDD_TILE at the peak (1.80%, grid trial); the denser
mesh, with the monitor window, drops 0.965% on VDD_TILE, 0.958% on VDD_AON
and 0.926% on VSS (run cluster_014), and with the tile's 0.216% both levels reach 1.476% on
VDD_TILE at 1.25 times, so 11% more current, for a faster grade of the
core clock, stays within every share.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - setup uncertainty
     - hold uncertainty
   * - ``clk_core``
     - 1.111 ns
     - 10 ns
     - 30 ps
     - 10 ps
   * - ``clk_fab``
     - 2.5 ns
     - 10 ns
     - 60 ps
     - 10 ps

The two clocks are asynchronous. ``clk_core`` enters at the south edge, runs
up the centre channel to the spine and feeds the top's flops and the eight
tile clock-stop gates, which sit in the spine next to each tile's clock pin.
The trunk is laid by script: three buffer stages up the channel to a root in
the middle of the spine, an H-tree along the spine with eight register taps,
a tap for the registers at the foot of the channel, and a branch of equal
length to each column of clock-stop gates. The tree builder makes only the
local trees below the taps. The register side is then balanced to the
tiles' insertion delay, taken from the tile's timing views, at the mean of
the slow and fast corners: the trunk's wires scale less between corners
than the tiles' trees, so the tiles arrive a little late at the slow corner
and a little early at the fast one (run cluster_008: +6.5 to +10.1 ps and
-13.3 to -16.1 ps against the top's mean register arrival). On run
cluster_007 the trunk left a register skew of 34, 29 and 29 ps at the slow,
typical and fast corners with 417 clock buffers, against 39, 72 and 95 ps
with 1,075 buffers when the tree builder built the whole tree (run
cluster_006). ``clk_fab`` feeds only the register port and the fabric
side of the crossings, near the south edge.

Setup is checked at SS, 0.63 V, 100 C with 5% derates, and hold at every
corner. The SRAM has only a typical Liberty view, so its timing is derated by
10% (218 ps clock to output becomes 240 ps). At most 25% of the cells may be
SLVT.

Port budgets
~~~~~~~~~~~~

Port delays apply in the functional mode, in both directions of each
interface, and are counted from the mean clock arrival at the port registers.
Stream inputs go straight into a register at the west or east edge, and stream
outputs leave a register there, so most of each budget below is wire.

.. list-table::
   :header-rows: 1

   * - interface
     - port delay
     - left inside the cluster
   * - activation (``act_*``)
     - 450 ps
     - 631 ps
   * - weight load (``wgt_*``)
     - 560 ps
     - 521 ps
   * - results (``res_*``)
     - 500 ps
     - 581 ps
   * - AHB-Lite (``ahb_*``)
     - 1.25 ns
     - 1.19 ns

The tile's ports are registered on both sides of the boundary. The tile is
constrained with 700 ps input and output delays against ``clk_core``,
counted from the mean clock arrival at the tile's registers. The top's
register, its spine wiring and repeaters (and, on outputs, the clamp) get
those 700 ps, and the tile keeps 411 ps. After the 30 ps setup uncertainty
that leaves 381 ps inside the tile, both from an input pin to its port
register and from its clock pin to an output pin. The tile was signed off
with these delays (run tile_008), and flat timing across both levels checks
the sum.

In the shift mode every port of the cluster has 4 ns input and output
delays, because the tester drives and samples at 40% of the 10 ns period,
and every port of the tile has 6.3 ns, the functional split scaled to the
period. In the functional mode the cluster's scan ports keep a bound of
100 ps, only so that they stay constrained, because nothing drives or
samples them there. The shift mode sets ``scan_en`` and ``test_mode`` to 1,
and the functional mode sets both to 0.

Timing exceptions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - paths
     - exception
     - reason
   * - ``clk_core`` to ``clk_fab`` and back
     - maximum delay of 1.111 ns, clock latency ignored
     - The clocks are asynchronous. Every such path ends at a synchronizer's
       first stage or at the held command register, and the Gray-coded
       ``DISCARDS`` can change every core cycle, so its bits must not skew by
       more than one core period.
   * - ``rail_good`` input
     - false path to its synchronizer
     - The handshake is asynchronous.
   * - ``rail_req`` output
     - maximum delay of 1.111 ns from its register
     - The handshake is asynchronous, and the bound keeps the port
       constrained.
   * - ``rst_core_n``, ``rst_fab_n`` inputs
     - false path to the asynchronous clear of their synchronizers
     - Assertion is asynchronous by design. The release leaves the
       synchronizer and is timed as recovery and removal in its domain.

Resets
------

Each domain's reset is asserted asynchronously and released through its own
two-stage synchronizer. What a reset of one domain alone does, and when each
port accepts transfers again, is given in "Mondulkiro-MXU interface",
"Clocks and resets" and "Register port". The tiles have their own reset from
the sequencer and are always reset on power-up.

RTL freeze
----------

The RTL is frozen at commit ``cfd7ada`` (2026-12-20), after the first routed
tile and the first placements of the top at 700 x 400 um. The last changes
before it each came from a run:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - Both levels' result outputs leave from a head register, and the late
       pop or ``res_ready`` reaches only the count, the flags and the head's
       load enable.
     - Routed tile of run tile_007: -115 ps at ``res_data``, through the read
       pointer's 138 output selects.
   * - ``act_ready`` and the count of accepted beats follow registers alone.
     - Placed top: -136 ps and then -116 ps from ``act_first`` through the
       count into ``act_ready``.
   * - The top's output stage loads through enables, not clock gates.
     - Trial tree of the top: hold repair ran out of buffers at the merge
       stages next to the gated head register. The same failure without
       the gates (run cluster_005) came from the register tree's spread,
       which the flow now balances; the enables stay, so that the top's
       register tree has no gated branch.
   * - After the freeze: the sequencer's state, ``tiles_on``, the tiles'
       clock enable and ``tile_reset_n`` are reset asynchronously by the
       core reset.
     - Gate-level simulation of run cluster_006 (sign-off ``gatesim``, 0 of
       22 runs): from random or all-ones starts the tiles left reset at the
       first clock edge, because these registers cleared only on an edge,
       and a tile then popped an empty result buffer. The RTL bench shows
       the same fault from a random start (``scripts/sim/random_start.sh``:
       11 of 44 runs pass on the frozen RTL).

From the freeze on, an RTL change needs a reason from a report, a review or
a failing test, and is added to this table. Coverage of the RTL (90% of
lines and branches at both levels) has been part of CI since the freeze.

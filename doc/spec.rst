Ageratum-TAA specification
==========================

Ageratum-TAA is a sparse ternary-weight adder array for LLM inference, built in
ASAP7 for 1.0 GHz. It computes 64 rows of a ternary weight matrix against the
INT8 activations of eight tokens, over up to 16,384 columns. The block is 16
copies of one hardened tile, ``taa_tile``, in four chains of four, and a top
level, ``taa_array``, with the ports, the register block, eight weight SRAMs
and four chain feeders. The ports and registers are specified in the
Ageratum-TAA interface document.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - levels
     - ``taa_tile`` (hardened, instances ``u_tile_C_T`` for chain C and
       position T from the west), ``taa_array`` (top)
   * - clocks
     - ``clk`` (compute, 1.0 GHz) and ``hclk`` (fabric, 500 MHz,
       asynchronous)
   * - modes
     - ``func``, and ``shift`` with both clocks at 100 MHz, ``scan_en`` = 1
       and ``test_mode`` = 1
   * - resets
     - ``rst_n`` (compute), ``hresetn`` (fabric)
   * - sizing parameter
     - ``LANES``, adder lanes per row, in ``taa_pkg``
   * - SRAMs
     - ``fakeram_256x128`` (bitmap), ``fakeram_256x64`` (sign stream), behind
       ``taa_sram_bitmap`` and ``taa_sram_sign``

Data flow
---------

An accepted activation chunk goes into a two-entry chunk buffer. Each chain's
feeder reads the buffer at its own pointer and sends the chunk east along its
chain, one tile per cycle. Every tile of every chain sees every chunk. A
chunk is freed when all four feeders have sent it.

Weights arrive on the weight port and are written into eight SRAM rings, one
bitmap ring and one sign ring per chain. Each feeder reads its two rings,
unpacks the sign stream into one 32-bit sign word per row, and sends each tile
one bitmap beat and one sign beat per column chunk over the chain's
weight-load signals. The feeder also works out each tile's cost per column
chunk and keeps an exact copy of each tile's schedule, so that it only sends a
chunk that every tile of the chain will have room for.

Each tile multiplies its four rows against each token chunk in one to three
cycles and accumulates 4 rows by 8 tokens. At the end of a pass the sums move
to a drain buffer. The result collector at the east end grants drains back to
the feeders, and a tile that receives a drain command sends 16 result beats
east along the result signals of its chain. The collector buffers them and
sends them out of the result port.

Chain signals
-------------

Each chain signal enters a tile on its west edge and leaves on its east edge
at the same offset and layer. Every one except ``scan_en``, ``test_mode`` and
``scan_in`` passes through one port register in each tile, and the register
output drives both the tile and the east pin. A signal held by the feeder's
output register in cycle f is therefore in the port register of tile T in
cycle f + 1 + T.

.. list-table::
   :header-rows: 1

   * - West input
     - Width
     - East output
     - Description
   * - ``west_act_valid``
     - 1
     - ``east_act_valid``
     - an activation chunk
   * - ``west_act_tag``
     - 5
     - ``east_act_tag``
     - [2:0] token, [3] first column chunk of a pass, [4] last column chunk
   * - ``west_act_data``
     - 256
     - ``east_act_data``
     - 32 activations
   * - ``west_wl_valid``
     - 1
     - ``east_wl_valid``
     - a weight-load beat, cleared on the east side when it was for this tile
   * - ``west_wl_dest``
     - 2
     - ``east_wl_dest``
     - number of tiles still to pass (0 for this tile), decremented on the
       way east
   * - ``west_wl_kind``
     - 2
     - ``east_wl_kind``
     - 0 bitmap, 1 sign, 2 drain command, 3 not used (flagged as a fault)
   * - ``west_wl_data``
     - 128
     - ``east_wl_data``
     - bitmap word, or four sign words (row r in [32r+31:32r])
   * - ``west_res_valid``
     - 1
     - ``east_res_valid``
     - a result beat
   * - ``west_res_hop``
     - 2
     - ``east_res_hop``
     - tiles passed since the beat was made, incremented in front of the
       register
   * - ``west_res_data``
     - 64
     - ``east_res_data``
     - result beat, with the row bits [53:50] and pass bits [63:56] zero
   * - ``west_rst``
     - 1
     - ``east_rst``
     - compute reset, active high
   * - ``west_err``
     - 1
     - ``east_err``
     - schedule fault seen by this or an earlier tile
   * - ``west_scan_en``
     - 1
     - ``east_scan_en``
     - buffered, not registered
   * - ``west_test_mode``
     - 1
     - ``east_test_mode``
     - buffered, not registered
   * - ``west_scan_in``
     - 4
     - ``east_scan_out``
     - the tile's four scan chains

A tile puts its own result beat into the register when ``west_res_valid`` is
low. A beat made in tile T reaches the collector with ``res_hop`` = 3 - T, so
the collector sets row bits [51:50] to T = 3 - hop and [53:52] to the chain
number. The ``err`` register takes ``west_err`` ORed with the tile's own
sticky fault flag, so ``east_err`` of tile 3 is high once any tile of the
chain has seen a fault.

Tile
----

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``taa_tile_ports``
     - port registers, the weight destination decrement, the result slot
       multiplexer and the error OR
   * - ``taa_window``
     - three-chunk lookahead, operand register and the sequencer
   * - ``taa_weight_buf``
     - pending and active bitmap and sign registers, with prefix popcounts and
       cost of the pending buffer formed when it is loaded
   * - ``taa_row`` x4
     - ``taa_compactor``, ``taa_crossbar``, ``taa_negate``,
       ``taa_adder_tree``
   * - ``taa_accum``
     - 4 x 8 accumulators of 24 bits and a drain buffer of the same size
   * - ``taa_drain``
     - sends the drain buffer as 16 result beats

Cost of a column chunk
~~~~~~~~~~~~~~~~~~~~~~

With n\ :sub:`r` the number of nonzero weights of row r in a column chunk, the
chunk's cost is c = max(1, max over r of ceil(n\ :sub:`r` / LANES)). Every
token chunk of that column chunk occupies the tile for c cycles. In cycle k
(0 to c-1) row r handles its nonzero weights with rank kL to kL + L - 1, the
rank of the weight at column e being the number of nonzero weights of the row
below e. Lane l of row r takes the activation whose rank is kL + l, and the
sign bit at that rank in the row's sign word.

Schedule
~~~~~~~~

The schedule below is exact. The feeder copies it, and the reference model
implements it cycle for cycle. All state changes at the rising edge that ends
a cycle.

Window. An activation chunk in the port register in cycle a is written into
the window at the end of cycle a and can move on from cycle a + 1. The window
holds three chunks. The tile flags a fault when a chunk arrives while the
window holds three and none leaves in that cycle.

Sequencer. The sequencer is free in a cycle when it holds no chunk, or holds
one in its last cycle (k = c - 1). When it is free and the window is not
empty, the oldest chunk moves into the operand register at the end of that
cycle (a take), and k starts at 0. A taken chunk whose token is 0 starts a
new column chunk. At that same edge the pending weight buffer becomes the
active buffer, and the chunk's cost is the pending buffer's cost. Any other
chunk keeps the active buffer and its cost. A chunk taken at the end of
cycle m is processed in cycles m + 1 to m + c.

Weight buffer. A bitmap beat in the port register in cycle a is written into
the pending bitmap at the end of cycle a. Its prefix popcounts and cost are
registered at the end of cycle a + 1. A sign beat in cycle a is written into
the pending sign words at the end of cycle a and marks the pending buffer
full. A swap at the end of cycle m therefore needs the bitmap beat in cycle
m - 2 or earlier and the sign beat in cycle m - 1 or earlier, and it empties
the pending buffer. A weight beat may arrive while the pending buffer is empty,
or in the cycle of a swap, when it goes into the pending buffer that the swap
has just emptied. The tile flags a fault for a weight beat at any other time,
and for a swap with the pending buffer not full.

Datapath. The operand register and the lane selects for cycle k are registered
together, so the pipeline from the west pin is: (1) port register, (2) window,
(3) operand register and lane selects, (4) crossbar into lane registers,
(5) negate into 9 bits and the first adder levels, (6) rest of the tree and
carry-propagate add, (7) accumulate. An operand processed in cycle s (stage 3)
updates its accumulator at the end of cycle s + 3. That is seven cycles from
the west pin to the accumulators, against a limit of eight.

Accumulators. The first update of a token in a pass (a chunk tagged first, in
its cycle k = 0) loads the row partial sum, and every later update adds it.
The last update of a token (a chunk tagged last, in its cycle k = c - 1) also
writes the sum into the drain buffer. The tile flags a fault when a drain
buffer word is written while the previous pass's contents have not been sent.

Drain. A drain command in the port register in cycle d starts the drain. The
tile sends beat b (b = 0 to 15, row r = b / 4, token pair p = b mod 4) into
its result port register at the first edge from the end of cycle d + 1 at
which ``west_res_valid`` is low, one beat per edge, and the drain buffer is
free again after the last beat. A drain command while no complete drain
buffer is waiting is a fault.

Feeder
------

The feeder decides in cycle f - 1 what its output register holds in cycle f.
It sends at most one activation chunk and one weight-load beat a cycle. The
rules below use the tile schedule above, with tile T in cycle f + 1 + T.

Activation chunk. The next chunk of the chunk buffer goes out in cycle f when
all of these hold:

- the chunk is in the chunk buffer in cycle f - 1
- in every tile T, the window will hold fewer than three chunks in cycle
  f + 1 + T, or one leaves it in that cycle
- for a chunk with token 0, all eight weight beats of its column chunk went
  out in cycles before f
- for the chunk with token 0 of a pass's last column chunk, every drain command
  of the previous pass went out in cycle f - 16 or earlier

Weight-load beat. The beats of each column chunk are sent in the order tile 0
bitmap, tile 0 sign, tile 1 bitmap, and so on to tile 3 sign, and the column
chunks in stream order. The next beat for tile T goes out in cycle f when the
pending buffer of tile T is empty in cycle f + 1 + T or a swap happens in that
cycle. A granted drain command goes before a weight beat.

Drain command. Tile T's drain buffer is complete four cycles after the last
operand cycle of token 7 of a pass's last column chunk. The feeder asks the
collector for a drain once it knows this, for its tiles in order 0 to 3, and
sends the drain command with destination T in the cycle after the grant or as
soon as it can after that.

Weight rings. The feeder reads its bitmap and sign rings ahead of the chain,
so that the next beats are ready when the rules above allow them. A read has
priority over a write at each SRAM. The sign stream is unpacked in stream
order, and at the end of each group the read position skips to the next beat
boundary, unless the group had no nonzero weight in this chain.

Result collection
-----------------

The collector takes the four chains' result beats at the east end into a
32-beat buffer and sends them out of the result port. It grants drains one at
a time, to one tile of one chain, only while it holds credit for 16 free
entries, and never to a chain whose previous burst has not fully arrived. The
credit counts 32 less the beats held and the beats granted but not yet
arrived, so the buffer cannot overflow and at most two bursts are in flight.
The feeders sit in the west strip and the collector in the east strip, so
the drain request and the grant are each registered once on the way. The
collector fills in the row and pass bits of each beat, counts 64 beats of
each chain per pass to know the pass number, and reports a pass as done when
its 256th beat leaves the result port.

Passes
------

A start command carries K across to the compute domain, where a two-entry pass
queue holds the pass being computed and the next one. The activation buffer
takes the chunks of the oldest pass that has not received all its chunks, and
tags each with its token, first and last. Each feeder walks the same queue for
its weight streams, which can run ahead of the activations. An entry leaves
the queue when the collector has sent all 256 beats of the pass, and the
command crossing waits while the queue is full.

Resets and crossings
--------------------

Both resets are synchronized on both edges, so that every register that a port
handshake depends on changes only at a clock edge. The compute domain's
internal reset starts two to three cycles after ``rst_n`` falls and is held for
32 cycles after the synchronized ``rst_n`` rises, which is longer than the
seven cycles that it takes to pass the four tiles of a chain. The ready
registers and ``res_valid`` are cleared at the edge where the internal reset
starts. Tiles take the reset from the ``west_rst`` chain, one hop per tile.
The collector is held in reset from the internal reset's start until the
``east_rst`` of all four chains has fallen, so it leaves reset last and no
beat of an aborted pass can reach the result port.

Commands cross from ``hclk`` to ``clk`` by a four-phase request and
acknowledge, with K held stable on the request side. Pass completions and tile
faults cross from ``clk`` to ``hclk``. A completion is an event (a toggle and
a synchronizer), and the fault flag and ``COMPUTE_BUSY`` are levels. While
either domain is in reset, both ends of every crossing are held in reset, the
far end through a synchronized copy of that reset. An event receiver reloads
its previous-value flop without reporting an event while in reset and for
three cycles after, so an event in flight at a reset is dropped and none is
invented, as long as each reset lasts its minimum (Ageratum-TAA interface,
section Resets): the fabric reset's covers the round trip of its copy through
the compute domain. After a fabric reset the register block refuses starts and
ignores completions until ``COMPUTE_BUSY`` has been seen low (the ``STALE``
bit), so a pass started before the reset is never counted against a pass
started after it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Plan
   * - tile pin to flop insertion
     - 350 ps
     - 220 ps
   * - tile skew
     - 80 ps
     - 60 ps
   * - top root to tile pin
     - 595 ps less tile insertion
     - 250 ps
   * - skew between tile pins
     - 100 ps less tile skew
     - 15 ps
   * - root to any flop, skew
     - 595 ps, 100 ps
     - 470 ps, 90 ps

The top drives each tile's ``clk`` pin, on M6 at the tile's centre, from an
H-tree whose horizontal branches run in the channels between chains and whose
vertical branches run on M7 over the tiles. The top's own flops and the SRAMs
get a separate tree, balanced to the tiles' port registers.

Chain hop budget
~~~~~~~~~~~~~~~~

The hop from one tile's port register to the next is one cycle across the
abutment, with about 150 ps of logic and wire against 1,000 ps, so setup is
easy and hold is the concern. Port registers may sit 30 ps from their tile's
mean arrival on either side, and tile pins may differ by 15 ps, which makes
75 ps of arrival difference between neighbours. With 5% OCV in sign-off, the
launch and capture clocks of two tiles in different halves of the H-tree
share almost none of their 470 ps, and the early and late derates add 47 ps
at the slow corner and about 26 ps at the fast corner, where the latency is
about 260 ps.

Each tile run already sees part of this. It times its own registers against
their own clock arrivals, and it derates its own capture latency (11 ps at
the slow corner). What neither tile run sees is the 15 ps of pin skew and the
rest of the derate, 36 ps at the slow corner and 15 ps at the fast one. The
budget therefore splits the hop as follows.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Value
     - Reason
   * - east output, hold
     - data stays 60 ps after the mean arrival
     - covers the launching register's 30 ps offset and leaves 30 ps
   * - west input, hold
     - data may change 0 ps after the mean arrival
     - 60 - 15 - 36 = 9 ps at the slow corner is kept for the difference
       between flat and block timing
   * - east output, setup
     - data settles 600 ps before the next edge
     - the port register to east pin path gets 400 ps
   * - west input, setup
     - data arrives 450 ps after the edge
     - with the above, a hop gets 890 ps less setup, and 80 ps covers the pin
       skew and the unshared derate

The same budget serves the feeder to tile 0 and tile 3 to collector hops.
Port budgets count from the mean clock arrival at the port registers. Flat
hold on every hop at both corners confirms the split.

Floorplan
---------

Tile
~~~~

The tile's outline is derived from its synthesized cell area at 54%
utilization and a height to width of 1.6. At 13 lanes the scan-replaced
netlist needs about 5,600 um2, which gives a core of 80.4 x 130.1 um, and with
a 1.08 um margin a die of 82.57 x 132.30 um (1.602 : 1). Each chain signal has
its west pin on M4 and its east twin at the same height on M4, grouped by bus
from south to north: control and test, weight load, activations, results.
That is 470 pins on each edge, far fewer than the 2,700 M4 tracks of the
edge. The ``clk`` pin is on M6 at the tile's centre, midway between two M6
straps. The grid has M1 and M2 rails and M5 and M6 straps on a 5.4 um pitch.
The tile routes on M2 to M6.

Top
~~~

The top is derived from the tile and SRAM sizes, with the strips around the
array sized from the top's synthesized area.

.. list-table::
   :header-rows: 1

   * - Direction
     - Contents, west to east or south to north
     - Size
   * - width
     - margin, activation strip (6 um), bitmap SRAM column (16.74 um, mirrored
       so that its pins face east), 2 um, feeders (6 um), 2 um, sign SRAM
       column (16.74 um, pins west), chain entry (4 um), four tiles, result
       collector strip (6 um), margin
     - 392.2 um
   * - height
     - margin, south strip (5 um), four chains of 132.3 um with three 8.24 um
       channels, north strip (4 um), margin
     - 565.4 um

Chain 0 is at the south. Tiles abut within a chain, and the channels between
chains carry the horizontal clock branches. Each chain starts on a multiple
of 0.192 um, the least common multiple of the M4 and M6 track pitches, so
that the tiles' M4 pins lie on the top's M4 tracks and their clk pin on an
M6 track. That makes each channel 8.24 um, about 30 rows. The SRAMs of each
chain sit level with it, so that both columns face the feeders between them
and leave free rows for the hold buffers on the SRAM pins. The weight port
enters at the north, the activation port at the west, the result port at the
east, and the AHB-Lite, scan, test and clock and reset pins at the south. The
grid adds M7 straps over the tiles and SRAMs and 1.6 um M8 and M9 straps on a
21.6 um pitch for the supply. The top routes signals on M2 to M7.

Power, test
-----------

Static IR drop is shared out as 1.0% inside the tile and 2.0% at the top, with
2.5 mW for each SRAM. SLVT cells stay under 25% of each level. Only control
state is reset, synchronously. Full scan replaces every flop but the
synchronizers by a scan flop. Each tile has four chains that run through the
four tiles of its chain, and the top has seven chains of its own compute
flops and one of its fabric flops. Clock gates use ``ICGx1_ASAP7_75t_R`` behind
``taa_clock_gate``, with the test enable driven by ``test_mode``.

Workload generator
------------------

The testbench and the reference model draw random weights and activations from
the same generator, so that the model can predict the testbench's cycle counts.
It is xorshift32 on 32 bits (``x ^= x << 13``, then ``x ^= x >> 17``, then
``x ^= x << 5``), seeded with a nonzero value. For weights, each column of
each row draws one number u, and the weight is 0 when
(u mod 1000) < 10 * zero percent, else -1 when bit 16 of u is set, else +1.
The draw order is row-major, for row i = 0 to 63 and, within a row, for
column 0 to 32K - 1. Activations then draw one number per chunk element, for
j, token t and element e in stream order, and take its low 8 bits as a signed
value. Each draw is the new state after the three shifts, so seed 1 gives
270369 and then 67634689. For several passes the generator runs on through
the weights of pass 0, its activations, then the weights of pass 1, and so on.

Throughput
----------

The reference model (``model/taa_model.py``) runs the schedule above cycle by
cycle, with the activation port always offered, the weight rings always ahead
and the result port always ready. In the RTL the rings stay ahead when the
weight beats of each group are interleaved beat by beat, one to each
destination in turn (Ageratum-TAA interface, section Weight streams). The
figure is the number of accepted activation chunks less one, divided by the
cycles from the first acceptance to the last, over one pass of K = 512 at 40%
zero weights. Seed 1 is the testbench's workload.

.. list-table::
   :header-rows: 1

   * - LANES
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - seed 5
     - lowest
   * - 12
     - 0.4395
     - 0.4369
     - 0.4396
     - 0.4382
     - 0.4382
     - 0.4369
   * - 13
     - 0.4855
     - 0.4889
     - 0.4838
     - 0.4865
     - 0.4885
     - 0.4838
   * - 14
     - 0.4987
     - 0.5002
     - 0.4997
     - 0.4994
     - 0.4993
     - 0.4987
   * - 15
     - 0.5002
     - 0.5002
     - 0.5002
     - 0.5002
     - 0.5002
     - 0.5002
   * - 16
     - 0.5002
     - 0.5002
     - 0.5002
     - 0.5002
     - 0.5002
     - 0.5002

From 14 lanes on, nearly every column chunk costs two cycles, and the rate
stays at one chunk every two cycles. The figure reads slightly high because
the first four chunks are taken one a cycle while the chunk buffer and the
skid buffer fill. Twelve lanes miss the 0.45 target on every weight set.
At 12 lanes and seed 1, all-nonzero weights give 0.334 (three cycles a chunk)
and all-zero weights 0.888, where the weight-load signals carry eight beats
per column chunk.

The chunk buffer has two entries, so the four chains can drift apart by at
most two chunks. With the eight entries first planned, the lowest rate at 13
lanes was 0.4901, and two entries cost 1.3% of it (0.4838) for about 6,000
fewer cells in the top.

Sizes
-----

LANES is the value from 12 to 16 that brings the tile nearest to its planned
29,000 cells, among the values for which the model gives at least 0.455 on all
five weight sets. The counts below come from the flow's own synthesis of the
tile (slow corner libraries, LVT, RVT and SLVT, plain flops mapped to
``DFFHQNx1`` with an output inverter, no scan yet), recorded in
``runs/lanes-sizing.rst``. The rates are the model's with the two-entry chunk
buffer.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Of which buffers
     - Area (um2)
     - Lowest modelled rate
   * - 12
     - 35,322
     - 2,277
     - 4,788
     - 0.4369
   * - 13
     - 37,712
     - 2,423
     - 5,083
     - 0.4838
   * - 14
     - 37,864
     - 2,452
     - 5,101
     - 0.4987
   * - 15
     - 39,197
     - 2,557
     - 5,286
     - 0.5002
   * - 16
     - 38,612
     - 2,492
     - 5,237
     - 0.5002

Every value is above 29,000 cells, so the smallest value that qualifies is
taken, LANES = 13, and the planned tile size is corrected to 38,000 cells.
About 6,800 of them are flops, and nearly as many are the inverters that
follow the kit's QN-only flops. With 16 tiles the block holds about 610,000
tile cells, against the 464,000 first planned.

The top's own logic synthesizes to 47,268 cells with buffers and ties left
aside, as the sign-off size check counts them, of which 14,200 are flops.
The plan expected about 20,000. Most of the flops are storage that the plan
asks for: the two skid buffers (about 1,030 bits), the two-entry chunk buffer
(512), the eight write buffers (2,048), the result buffer and its input
registers (about 2,400) and the four feeders (about 1,540 each, with about
6,800 cells of logic each). With eight chunk buffer entries the count was
53,266. About 6,300 inverters follow flops, because the kit's scan flops
have only a QN output.

The feeders' four sign unpackers took more than two cells per mux bit of
their two shifters and word window, because ABC rebuilt the muxes as AND
and OR trees. Synthesis now maps those muxes to AO22 and OAI22 cells before
ABC runs, and the top's own logic comes to 42,310 cells, under the 45,000
that the sign-off size check allows. The planned total is corrected to
about 43,000 cells for the top and 650,000 for the block.

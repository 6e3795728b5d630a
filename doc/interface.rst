Ageratum-TAA interface
======================

``taa_array`` multiplies a ternary weight matrix of 64 rows by the INT8
activation vectors of eight tokens. Activations enter on a 256-bit port at the
west edge, weights on a 256-bit port at the north edge, and 24-bit row sums
leave on a 64-bit port at the east edge. Software controls passes over an
AHB-Lite slave on the fabric clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - compute clock, 1.0 GHz
   * - ``rst_n``
     - in
     - compute reset, active low, asynchronous to every clock
   * - ``hclk``
     - in
     - fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - fabric reset, active low, asynchronous to every clock

Both clocks must run while either reset is low. Either clock may run below
its rated frequency, with the ``hclk`` period at most ten ``clk`` periods;
the crossings hold at any phase between the clocks in that range. The
``act_*``, ``wt_*`` and ``res_*`` ports belong to ``clk`` and the ``ahb_*``
ports to ``hclk``.

The block's port registers are clocked well after the clock pins, because
the top's tree is balanced to the tiles' own trees. Input and output timing
is therefore given from the mean clock arrival at the port registers, not
from the clock pin, and the integrating design should delay its own launch
and capture clocks for these ports by about the same amount or budget for
the difference. The figures below come from the top's sign-off run on the
build of ``runs/top-finish-1.rst`` (on the release build of
``runs/release-1.0.rst``, ``clk`` read 376 ps at TT and 332 ps at FF).

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Mean arrival at SS
     - at TT
     - at FF
   * - ``clk``
     - 1,151 (``act_*``, ``wt_*``, ``res_*``)
     - 459 ps
     - 377 ps
     - 333 ps
   * - ``hclk``
     - 53 (``ahb_*``)
     - 68 ps
     - 51 ps
     - 41 ps

The input and output budgets of each port group count from these arrivals.
They are given in the Ageratum-TAA integration notes, section Port budgets,
and the hop budget behind them in the Ageratum-TAA specification, section
Chain hop budget.

Data ports
----------

Each data port is a valid/ready port. A transfer happens at a rising edge of
``clk`` where valid and ready are both high. A valid beat must be held, with
its data unchanged, until it is taken. Every ready and ``res_valid`` comes
straight from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``act_valid``
     - 1
     - in
     - an activation chunk is offered
   * - ``act_ready``
     - 1
     - out
     - the block takes the offered chunk
   * - ``act_data``
     - 256
     - in
     - 32 INT8 activations, element e in ``act_data[8e+7:8e]``
   * - ``wt_valid``
     - 1
     - in
     - a weight beat is offered
   * - ``wt_ready``
     - 1
     - out
     - the block takes the offered beat
   * - ``wt_dest``
     - 3
     - in
     - 0 to 3 bitmap stream of chain 0 to 3, 4 to 7 sign stream of chain 0 to 3
   * - ``wt_data``
     - 256
     - in
     - weight beat
   * - ``res_valid``
     - 1
     - out
     - a result beat is offered
   * - ``res_ready``
     - 1
     - in
     - the consumer takes the beat
   * - ``res_data``
     - 64
     - out
     - result beat

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``test_mode``
     - 1
     - in
     - 0 in functional use, 1 to enable every clock gate for scan
   * - ``scan_en``
     - 1
     - in
     - shift enable of every scan chain, 0 in functional use
   * - ``scan_in``
     - 24
     - in
     - chain inputs, bit 4C+S for scan chain S of tile chain C, bits 16 to 22
       for the compute flops of the top, bit 23 for the fabric flops
   * - ``scan_out``
     - 24
     - out
     - chain outputs, numbered as ``scan_in``

``scan_en`` and ``test_mode`` must be 0 in functional use. ``scan_out`` is
defined only while ``scan_en`` is 1, in the shift mode. In functional use it
carries the state of the last flop of each chain and must not be sampled, so
its setup is not timed in functional mode, but its hold is.

Matrix, passes and column chunks
--------------------------------

Row i of the matrix belongs to tile T = (i / 4) mod 4 of chain C = i / 16, as
its row r = i mod 4. A pass computes, for each of the 64 rows and each of
eight tokens, the sum over K column chunks of 32 columns each (K = 1 to 512,
so up to 16,384 columns). Each weight is -1, 0 or +1 and each activation is a
signed 8-bit integer. Sums are 24-bit two's complement, exact, without
rounding or saturation. The largest magnitude, 16,384 x 128 = 2,097,152, fits.

Software writes K to ``PASS_LEN`` and then sets ``CTRL.START``. The block
accepts at most two passes ahead of the result port (one computing and one
armed). Passes are numbered from 0 after each compute reset, and the number
modulo 256 is carried in every result beat.

Activation stream
-----------------

A pass takes exactly 8K activation transfers, in column chunk major order: for
j = 0 to K-1, tokens 0 to 7. Transfer 8j + t carries the activations of
columns 32j to 32j+31 of token t. One transfer feeds every tile.
``act_ready`` is low while no pass is armed, so the chunks of a pass are taken
only after its start command has crossed into the compute domain (STATUS
``CMD_BUSY`` low and ``PASSES_STARTED`` counted). The chunks of the next pass
may follow the last chunk of a pass in the next cycle.

Weight streams
--------------

Each chain has a bitmap stream and a sign stream, each written into a
256-word ring.

A bitmap word (128 bits) holds one tile's four rows for one column chunk. Row r
is in bits [32r+31:32r], and bit e is set when the weight of column 32j + e is
nonzero. Words go in the order j, then tile T = 0 to 3. A bitmap beat holds two
words, the earlier one in ``wt_data[127:0]``.

The sign stream carries one bit per nonzero weight, 1 for -1 and 0 for +1, in
the order j, T, r, ascending e. Bit i of a beat is stream bit i after the
beat's start.

Weights are sent in groups. A group is four consecutive column chunks of one
pass, except that the last group of a pass ends with the pass and holds
K mod 4 chunks when K is not a multiple of 4. Group numbering runs on across
passes. For each chain and group:

- the bitmap stream has 2n beats, for the n column chunks of the group
- the sign stream is padded with zeros to a whole beat at the end of the
  group, so it has ceil(b / 256) beats for the b nonzero weights of that chain
  in the group, and no beat at all if b = 0

Every beat of group g, to all eight destinations, must be sent before any beat
of group g + 1. Within a group the eight destinations may be interleaved in
any way, each in its own stream order. The rate in Throughput needs them
interleaved beat by beat, one beat to each destination with beats left in
the group in turn, because a ring takes a bitmap beat at most every third
cycle and a sign beat at most every fifth, and the port waits on the ring of
the beat at its head. On the specification's workload (K = 512, 40% zero
weights, seed 1), with a weight beat offered in every cycle from 1,500
cycles before ``START``, beats in turn give 0.485 chunks a cycle, a group
sent one destination after another 0.154 (0.196 at K = 128), single beats to
destinations drawn at random 0.337, and bursts of one to six beats to one
destination 0.179 (``runs/weight-order-1.rst``).

A sender that keeps the group rule never deadlocks. The reason is that a
ring holds at least eight groups even at all nonzero weights (32 sign words
a group), while a chain that waits for group g has consumed everything
before group g - 1, so no ring that the port waits on is full.

Weights may be sent before the start command of their pass. A weight beat that
breaks the order rule is not detected. It gives wrong sums and can stall the
weight port, and only a compute reset clears it.

Result stream
-------------

A pass gives 256 result beats, one for each row i and token pair p
(tokens 2p and 2p+1). The order of beats within a pass is free, and the
beats of two passes can interleave, because each beat carries its row, its
token pair and its pass number.

With ``res_ready`` held high, the last beat of a pass leaves at most 300
cycles after the pass's last activation chunk or the previous pass's last
beat, whichever is later: 256 beats, the eight tokens of the last column
chunk (which the feeder holds until the previous pass's drain commands have
gone out), the tiles' pipeline and the first drain's round trip. This bound
is reckoned from the schedule in the Ageratum-TAA specification, not proven;
the longest seen is 294 cycles, at all-nonzero weights
(``runs/weight-order-1.rst``).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - sum of token 2p
   * - [47:24]
     - sum of token 2p+1
   * - [53:48]
     - row i = 16C + 4T + r
   * - [55:54]
     - token pair p
   * - [63:56]
     - pass number modulo 256

Registers
---------

The register block is an AHB-Lite slave. It decodes ``ahb_haddr[11:0]`` and
accepts only word accesses (``ahb_hsize`` = 2) to word-aligned addresses.
Burst and protection signals are not used. Reads of every register, and
writes to ``IRQ_STATUS`` and ``IRQ_ENABLE``, complete with no wait state.
Writes to ``CTRL`` and ``PASS_LEN`` take one wait state, because whether they
are refused depends on the write data, and a refused one takes its wait
state and then the two-cycle ERROR. An access in the first cycles after
``hresetn`` rises can take more (see Resets). A read returns the registers
as they are after the edge that ends its address phase (the bits of
``STATUS`` that come through synchronizers as they were before it), so a
read right behind a write returns the written value, and ``ahb_irq`` changes
at the same edge as ``IRQ_STATUS``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``ahb_hsel``
     - 1
     - in
   * - ``ahb_haddr``
     - 12
     - in
   * - ``ahb_htrans``
     - 2
     - in
   * - ``ahb_hwrite``
     - 1
     - in
   * - ``ahb_hsize``
     - 3
     - in
   * - ``ahb_hwdata``
     - 32
     - in
   * - ``ahb_hready``
     - 1
     - in
   * - ``ahb_hreadyout``
     - 1
     - out
   * - ``ahb_hrdata``
     - 32
     - out
   * - ``ahb_hresp``
     - 1
     - out
   * - ``ahb_irq``
     - 1
     - out, level, high while an enabled interrupt is pending

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - W
     - 0
     - [0] ``START`` (writing 1 requests a pass of length ``PASS_LEN``, and
       it reads 0)
   * - 0x04
     - ``PASS_LEN``
     - RW
     - 1
     - [9:0] K, 1 to 512
   * - 0x08
     - ``STATUS``
     - R
     - see below
     - [0] ``CMD_BUSY``, [1] ``COMPUTE_BUSY``, [2] ``COMPUTE_RESET``,
       [3] ``OVERFLOW``, [4] ``STALE``
   * - 0x0C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``PASS_DONE``, [1] ``OVERFLOW``
   * - 0x10
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] ``PASS_DONE``, [1] ``OVERFLOW``
   * - 0x14
     - ``PASSES_STARTED``
     - R
     - 0
     - [15:0] start commands taken by the compute domain since the fabric reset
   * - 0x18
     - ``PASSES_DONE``
     - R
     - 0
     - [15:0] passes whose last result beat has left since the fabric reset
   * - 0x1C
     - ``ID``
     - R
     - constant
     - [31:16] 0x7AA0, [15:8] tiles (16), [7:0] adder lanes per row

Unused bits read 0 and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bit
     - Meaning
   * - ``CMD_BUSY``
     - a start command is crossing to the compute domain
   * - ``COMPUTE_BUSY``
     - the compute domain holds a pass that has not sent all its results
   * - ``COMPUTE_RESET``
     - the compute domain is in reset
   * - ``OVERFLOW``
     - a tile has flagged a schedule fault since the last compute reset
   * - ``STALE``
     - passes started before the last fabric reset may still be running

The slave answers with a two-cycle ERROR response, and the access has no
effect, for:

- an address at or above 0x20, or one that is not word aligned
- an access whose ``ahb_hsize`` is not 2
- a write to ``STATUS``, ``PASSES_STARTED``, ``PASSES_DONE`` or ``ID``
- a write to ``PASS_LEN`` whose K field is 0 or more than 512 (bits above
  the field are not judged)
- a write with ``START`` set while ``CMD_BUSY``, ``COMPUTE_RESET`` or
  ``STALE`` is set

A read of ``CTRL`` returns 0 with OKAY.

``PASS_DONE`` in ``IRQ_STATUS`` is set when ``PASSES_DONE`` counts. Where a
write of 1 to clear it meets a new pass completion in the same cycle, the bit
stays set. ``OVERFLOW`` in ``IRQ_STATUS`` is set while ``STATUS.OVERFLOW`` is
high. ``PASS_LEN`` may be written at any time. A start command carries the
value that ``PASS_LEN`` held when ``START`` was written, so a later write does
not change a pass that has been started.

What crosses between the clocks shows in the registers with the latency
below, from the RTL (``runs/weight-order-1.rst`` lists the rows seen at
their earlier edge in simulation). Edges are counted from the edge named,
and a read whose address phase ends at the edge given or later returns the
new value. The later edge applies where a synchronizer resolves a cycle
late or the crossing delay carries the change past the first edge.

.. list-table::
   :header-rows: 1

   * - Event
     - Shows as
     - Edge
   * - ``START`` written, with room in the pass queue
     - the compute domain takes the command
     - 4th or 5th ``clk`` edge after the ``hclk`` edge that ends the write's
       data phase
   * - the compute domain takes a command
     - ``PASSES_STARTED`` counts
     - 3rd or 4th ``hclk`` edge after the ``clk`` edge that takes it
   * - the compute domain takes a command
     - ``COMPUTE_BUSY`` reads 1
     - 3rd or 4th ``hclk`` edge after the ``clk`` edge one cycle after the
       edge that takes it
   * - ``PASSES_STARTED`` counts
     - ``CMD_BUSY`` reads 0
     - 3rd or 4th ``hclk`` edge after the 3rd or 4th ``clk`` edge after the
       count
   * - the 256th result beat of a pass is taken at the port
     - ``PASSES_DONE`` and ``IRQ_STATUS.PASS_DONE`` count, ``ahb_irq`` rises
       if enabled
     - 3rd or 4th ``hclk`` edge after the ``clk`` edge one cycle after the
       edge that takes the beat
   * - the same beat, with no other pass held
     - ``COMPUTE_BUSY`` reads 0
     - 3rd or 4th ``hclk`` edge after the ``clk`` edge two cycles after the
       edge that takes the beat
   * - the compute domain enters or leaves reset
     - ``COMPUTE_RESET`` reads 1 or 0
     - 3rd or 4th ``hclk`` edge after the ``clk`` edge where it does

Resets
------

Each reset pin is synchronized on both edges by two flops of its own clock, so
its effect begins at the third or fourth edge of that clock after the pin
falls. A ``rst_n`` pulse must last at least three ``clk`` cycles, and an
``hresetn`` pulse at least three ``hclk`` cycles plus six ``clk`` cycles,
with both clocks running. A shorter pulse is not allowed. The fabric reset's
length covers the compute domain's answer to it: the synchronized copy of
the reset clears the completion toggle and forces ``COMPUTE_BUSY`` within
three ``clk`` cycles, the answer comes back within three ``hclk`` cycles,
and each crossing path may take the 1 ns that the constraints allow. With
the synchronizers resolving a cycle late, a pulse of two ``hclk`` cycles
plus three ``clk`` cycles plus 2 ns brings that answer inside the three
``hclk`` cycles after the reset for which the register block hides it, and
the minimum leaves at least 3 ns more.

Compute reset (``rst_n``)
  The compute domain enters reset at the third or fourth ``clk`` edge after
  ``rst_n`` falls, and leaves it at the 32nd edge after the synchronized
  ``rst_n`` rises. ``act_ready``, ``wt_ready`` and ``res_valid``
  fall at the same edge as the reset begins and stay low for the whole reset.
  ``wt_ready`` rises at the edge where the reset ends, and ``act_ready`` once
  a pass is armed.
  Transfers taken in the cycles between the fall of ``rst_n`` and that edge
  are discarded with the rest of the compute state. A compute reset
  aborts every pass, empties the weight rings and the result buffer, and
  restarts pass numbering at 0. The producers must therefore restart their
  activation and weight streams at the start of a pass. In the fabric
  domain, ``STATUS.COMPUTE_RESET`` is set while the compute domain is in
  reset, a start command that was crossing is dropped without being counted,
  and ``START`` is refused with ERROR. ``PASSES_DONE`` does not count the
  aborted passes. A pass whose last result beat leaves less than one
  ``hclk`` period before ``rst_n`` falls, or after, may or may not be counted
  in ``PASSES_DONE``, as the completion or the copy of the reset reaches the
  fabric domain first.

Fabric reset (``hresetn``)
  The registers return to their reset values. ``ahb_hreadyout`` is high in
  every cycle of the reset from the third ``hclk`` edge after ``hresetn``
  falls. A data phase that is pending when ``hresetn`` falls can hold it low
  until that edge, and the access is then abandoned. The raw reset reaches
  only the reset synchronizer, so the slave cannot react to the pin sooner.
  The compute domain goes on, and passes that it holds run to completion and
  send their results. ``STATUS.STALE`` is set by the reset and clears once
  ``COMPUTE_BUSY`` reads 0. The register block leaves reset at the 2nd or
  3rd ``hclk`` edge after ``hresetn`` rises, and ``COMPUTE_BUSY`` reads 1 for
  the three ``hclk`` cycles after that edge, so that a pass taken just
  before the reset is seen before ``STALE`` clears. After those cycles
  ``COMPUTE_BUSY`` follows the compute domain with the latency given in
  Registers. The compute side holds its busy level until the 3rd or 4th
  ``clk`` edge after the edge where the register block leaves reset, so
  with no pass held, ``COMPUTE_BUSY``, and with it ``STALE``, reads 0 from
  the 3rd or 4th ``hclk`` edge after that ``clk`` edge, and not before those
  three cycles end (the 4th ``hclk`` edge after the register block leaves
  reset). ``STALE`` therefore reads 1 for longer when ``clk`` is slow.
  While ``STALE`` is set, ``START`` is refused with ERROR, and pass
  completions are not counted in ``PASSES_DONE`` and raise no interrupt. A
  start command that was crossing is either taken by the compute domain
  before the reset reaches it, in which case the pass runs and is not
  counted, or dropped. The master can tell the two apart only by counting
  result beats.

  An access in the first cycle after ``hresetn`` rises is completed. Its
  address phase is captured, and the data phase has wait states until the
  register block has left reset, two ``hclk`` cycles and never more than
  three.

Both resets together
  Each behaves as above. The block is idle with empty rings after both have
  ended, with ``STALE`` clear.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write of 1 to ``IRQ_STATUS.PASS_DONE`` in the cycle a pass completes
     - the bit stays set and ``PASSES_DONE`` counts
   * - ``START`` while one pass computes and one is armed
     - the command waits in the crossing with ``CMD_BUSY`` set until the
       compute domain has room, and a second ``START`` meanwhile gets ERROR
   * - write to ``PASS_LEN`` while a command crosses
     - the crossing command keeps the old value
   * - weight beat to a ring that is full
     - ``wt_ready`` stays low until the ring has room, and beats to other
       rings wait behind it
   * - compute reset during a drain with ``res_ready`` low
     - ``res_valid`` falls with the reset, the buffered beats are dropped, and
       no beat of the aborted pass leaves after the reset
   * - compute reset while ``START`` is written
     - ERROR if ``COMPUTE_RESET`` was already set, else the command is dropped
       in the crossing and not counted

Throughput
----------

A token chunk takes c cycles in every tile, where c is the largest, over the
tile's four rows, of ceil(nonzeros / L) for L adder lanes per row, and at
least 1. The activation port therefore runs at about 0.45 transfers a cycle
at 40% zero weights (Ageratum-TAA specification, section Throughput), when
the weight beats of each group are interleaved beat by beat as Weight
streams says. Passes of one column chunk back to back take 274 cycles each,
256 result beats and 18 idle cycles (280 at all-nonzero weights,
``runs/weight-order-1.rst``), which bounds passes shorter than about 17
column chunks.

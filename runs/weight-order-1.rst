Weight order, short passes, result latency and the fabric reset's length
========================================================================

Measurements of the RTL behind figures in the Ageratum-TAA interface
(sections Weight streams, Result stream, Resets and Throughput). They are
not checks of the project: each ran once, on a scratch copy of the main
bench with runs added for the purpose, and nothing of that copy is in the
repository. The RTL is that of commit ``5f7c29b`` (unchanged since).

How they ran
------------

The scratch bench is ``tb/taa_array_tb.sv``, ``tb/taa_tb_env.sv`` and
``tb/taa_tb_pkg.sv`` with these additions:

- ``+test=rate``: one pass of K column chunks (``+k=``, 512 by default) at
  ``+zero=`` percent zero weights (40 by default), drawn from seed 1 as in
  the specification's section Workload generator. After the bring-up the
  bench waits 1,500 ``clk`` cycles and then writes ``START``. The weight
  port is offered a beat in every cycle from the bring-up on, the activation
  port in every cycle, and ``res_ready`` is always high. The rate is the
  bench's own figure: chunks taken less one, over the cycles from the first
  to the last. ``+order=`` sets how the beats of a group are ordered, each
  destination in its own stream order and every group whole before the
  next: 0 in turn (one beat to each destination with beats left, round and
  round, the main bench's order), 1 one destination after another (0 to 7),
  4 single beats to destinations drawn at random, 5 bursts of one to six
  beats (drawn) to one destination (drawn).
- ``+test=shortrate``: twelve passes of K = 1, weights ahead, each
  ``START`` written as soon as ``CMD_BUSY``, ``COMPUTE_RESET`` and
  ``STALE`` read 0.
- ``+test=latency``: eight passes back to back of K = 1, 2, 17, 3, 5, 16, 40
  and 64 at 0, 40, 100, 0, 99, 0, 40 and 0% zero weights.
- Each run prints, for every pass, the cycles from the later of its last
  activation chunk and the previous pass's last result beat to its own last
  result beat (the result latency), and ends with the bench's own checks of
  every sum and counter (``BENCH PASS`` in every run below).
- ``+test=fabmin`` (on the bench of the commit that sets the fabric reset's
  minimum): ``+mode=0`` runs one K = 1 pass to completion, then pulls
  ``hresetn`` low for three ``hclk`` cycles plus ``+clkc=`` ``clk`` cycles
  and reads ``PASSES_DONE`` and ``PASSES_STARTED`` 100 ns later; ``+mode=1``
  writes ``PASS_LEN`` and ``START`` and, ``+delay=`` ns after the write's
  OKAY, pulls ``hresetn`` low the same way, then polls ``STATUS`` until
  ``STALE`` reads 0 and reads ``PASSES_DONE`` 400 ``clk`` cycles later.
  ``hclk`` runs at 2.006 ns and ``clk`` at ``+period_ns=``.

Compiled with Verilator 5.046 (``verilator --binary --timing -O2``, the RTL,
the two SRAM models in ``tb/models`` and the clock gate model in
``tests/xcheck``), run at 1 ns ``clk`` unless stated.

Weight order
------------

.. list-table::
   :header-rows: 1

   * - Order
     - K
     - Zero weights
     - Chunks a cycle
     - Result latency (cycles)
   * - in turn
     - 512
     - 40%
     - 0.4852
     - 279
   * - one destination after another
     - 512
     - 40%
     - 0.1535
     - 279
   * - single beats, random destinations
     - 512
     - 40%
     - 0.3371
     - 279
   * - bursts of one to six beats
     - 512
     - 40%
     - 0.1791
     - 279
   * - in turn
     - 128
     - 40%
     - 0.4844
     - 279
   * - one destination after another
     - 128
     - 40%
     - 0.1964
     - 284
   * - in turn
     - 64
     - 0%
     - 0.3346
     - 294

In turn, the rate is the main bench's (0.4852, ``test=workload``). A ring
takes a bitmap beat (two 128-bit writes) at most every third cycle and a
sign beat (four 64-bit writes) at most every fifth, the feeder's reads win
the SRAM port, and the port waits on the ring of the beat at its head
(``taa_wt_fill``), so consecutive beats to one ring hold the port.

Short passes
------------

Twelve passes of K = 1 at 40% zero weights complete 274 cycles apart from
the second completion on: 256 result beats and 18 cycles with
``res_valid`` low. At all-nonzero weights they are 280 cycles apart. The
result latency of the second and later passes is 274 and 280 cycles, and
the first pass's 284 and 292.

Result latency
--------------

Over the eight mixed passes of ``+test=latency`` the result latency is 292,
274, 268, 280, 268, 294, 287 and 279 cycles. The longest in all runs here
is 294 cycles, at all-nonzero weights (the eight tokens of the last column
chunk take three cycles each).

The interface bounds the latency at 300 cycles. A count by hand over the
RTL's registers, which is not a proof, comes to 294 cycles at worst, the
longest seen. At all-nonzero weights the port can take the last chunk with
seven chunks ahead of it in the slowest tile's path: one in its last operand
cycle, three in the window, two in the chunk buffer and one in the skid
buffer. Token 7 then ends its operand cycles 21 cycles after the take, the
drain buffer is complete 4 cycles later, the request and the grant are
registered once each (2 cycles), the first beat is taken at the port 12
cycles after the grant, and the 256 beats leave back to back because that
round trip is shorter than a 16-beat burst, which makes 21 + 4 + 2 + 12 +
255 = 294 cycles. Counted from the previous pass's last beat instead, the
last column chunk waits 16 cycles after the previous pass's last drain
command and its eight tokens take 24 cycles, which gives at most 288. The
interface keeps 300 cycles, because the count is not proven.

Crossing latencies
------------------

A monitor in the scratch bench (``+test=lattab``: six passes of K = 1,
each ``START`` a little later in the ``clk`` phase than the one before)
counted edges from the RTL's own signals: the ``clk`` edge where the pass
queue takes the command after the ``hclk`` edge where ``cmd_req_h`` rises
(the edge that ends the ``START`` write's data phase), the ``hclk`` edge
where ``PASSES_STARTED`` counts, the ``clk`` edge where ``cmd_ack`` falls
after that count, the ``hclk`` edge from which a read of ``STATUS`` shows
``CMD_BUSY`` 0, and, from the ``clk`` edge that takes the 256th beat, the
``hclk`` edges where ``PASSES_DONE`` and ``IRQ_STATUS.PASS_DONE`` count and
from which ``COMPUTE_BUSY`` reads 0. In all six passes each came at the
earlier of the two edges that the interface's table gives: the 4th ``clk``
edge, then the 3rd ``hclk`` edge, the 3rd ``clk`` edge, the 3rd ``hclk``
edge, and the 3rd ``hclk`` edge after the ``clk`` edge one and two cycles
past the beat. Simulation has no metastability or crossing delay, so the
later edges were not seen. The ``COMPUTE_RESET`` row was not measured, nor
the row for ``COMPUTE_BUSY`` rising, which the table gained later.

Fabric reset length
-------------------

Each row counts the runs whose ``PASSES_DONE`` read 1 for a pass that had
either finished before the reset (mode 0) or been started before it
(mode 1), where 0 is right in both cases. Mode 1 ran with ``+delay=`` 1 to
8 ns for each ``clk`` period.

.. list-table::
   :header-rows: 1

   * - ``hresetn`` low for
     - Mode 0, ``clk`` 1, 5, 6, 7, 8 ns
     - Mode 1, ``clk`` 5, 6, 7, 8 ns
   * - three ``hclk`` cycles
     - 3 of 5 wrong (5, 6 and 7 ns)
     - 26 of 32 wrong
   * - three ``hclk`` cycles plus six ``clk`` cycles
     - 0 of 5 wrong
     - 0 of 32 wrong

With three ``hclk`` cycles, the compute domain's answer to the reset (the
completion toggle cleared, ``COMPUTE_BUSY`` forced) comes back after the
register block has stopped hiding it, or the copy of the reset misses a slow
``clk`` altogether, so a completion is invented (mode 0) or a pass started
before the reset is counted (mode 1). Simulation has no metastability and
no crossing delay, so these runs do not show the worst case that the
interface's minimum is derived for (section Resets).

With the benches' fabric resets at the new minimum (commit ``36ab974``),
``signoff run --only lock,design,bench,coverage,mutants`` passed: bench 14
of 14 runs, coverage 99.7% of lines and of branches over both benches, and
mutants 93.3% and 85.0% (survivors 18, 24, 96, 104 and 107, none in the
crossings' settling logic). At that length, in a simulation without
synchronizer or crossing delay, the compute domain's answer comes back while
``hresetn`` is still low, so no bench run needs the register block's three
settling cycles after the reset.

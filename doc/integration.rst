Ageratum-TAA integration notes
==============================

.. Figures from runs name their run record. When a newer build is recorded,
   point these two names at it and update the figures in the tables.

.. |top-run| replace:: ``runs/top-finish-1.rst``
.. |tile-run| replace:: ``runs/tile-route-3.rst``

``taa_array`` is a sparse ternary-weight adder array for LLM inference, built
in ASAP7. It multiplies 64 rows of a ternary weight matrix by the INT8
activations of eight tokens and returns exact 24-bit row sums. Activations
come in from the vector buffer on the west edge and weights from the NoC on
the north edge, results leave on the east edge, and software runs the block
over an AHB-Lite slave on the south edge. Inside are 16 hardened tiles
(``taa_tile``, instances ``u_tile_C_T``) in four chains of four, eight kit
SRAMs, four chain feeders, the result collector and the register block. The
compute clock ``clk`` runs at 1.0 GHz and the fabric clock ``hclk`` at
500 MHz. The chip places 48 copies of the block.

The ports and registers are specified in the Ageratum-TAA interface
document, and the inside of the block in the Ageratum-TAA specification.

The design is not signed off. The project's floorplan check still misses
its SRAM rule for bitmap SRAM 3 (a pending item), and no build of the
current commit has run ``make signoff`` from an empty build folder. On the
build of release 1.0 (``runs/release-1.0.rst``) and on the current build
(|top-run|), ``signoff run --release`` gave ``SIGNOFF PASS`` at both levels.
The figures here come from the current build, which keeps the release
build's tile (|tile-run|) and the top's route, and runs the top's finish
again: it balances the block's clock and buffers the tile outputs that the
top loads beyond the tile views' 4 fF. What is still open or estimated is
listed under Open items and estimates.

.. figure:: ../runs/taa_array_routed.png

   The routed block, chain 0 at the south. The SRAMs and feeders are in the
   west strip and the result collector in the east strip.

Views
-----

``make handoff`` builds every view from a checkout into ``build/handoff/``,
one folder per level, and fails if any view is missing or empty
(``make handoff-check HANDOFF=DIR`` runs that last check alone on any
folder). No view is kept in the repository. The views of each level come
from its routed database, the one that its sign-off run reads.

.. list-table::
   :header-rows: 1

   * - Level
     - View
     - Files
     - Note
   * - ``taa_tile``
     - GDS
     - ``taa_tile.gds``
     -
   * - ``taa_tile``
     - LEF
     - ``taa_tile.lef``
     - M1 to M6 obstructed over the tile
   * - ``taa_tile``
     - Liberty
     - ``taa_tile_slow.lib``, ``taa_tile_typ.lib``, ``taa_tile_fast.lib``
     - SS, TT and FF, the models that the block was built with and that its
       sign-off run reads
   * - ``taa_tile``
     - netlist
     - ``taa_tile.v``
     - without fill, taps and other physical cells
   * - ``taa_tile``
     - SPEF
     - ``taa_tile_slow.spef``, ``taa_tile_typ.spef``, ``taa_tile_fast.spef``
     - SS, TT and FF
   * - ``taa_tile``
     - SDC
     - ``taa_tile_func.sdc``, ``taa_tile_shift.sdc``
     - functional and scan shift modes
   * - ``taa_array``
     - GDS
     - ``taa_array.gds``
     - holds the tile's GDS
   * - ``taa_array``
     - LEF
     - ``taa_array.lef``
     - M1 to M9 obstructed over the block
   * - ``taa_array``
     - netlist
     - ``taa_array.v``
     - tiles and SRAMs as instances
   * - ``taa_array``
     - SPEF
     - ``taa_array_slow.spef``, ``taa_array_typ.spef``,
       ``taa_array_fast.spef``
     - the top's own nets (the tiles' nets are in the tile's SPEF)
   * - ``taa_array``
     - SDC
     - ``taa_array_func.sdc``, ``taa_array_shift.sdc``
     - functional and scan shift modes

The SPEF files are extracted by OpenRCX with the platform's rules and via
resistances, one corner a session, the same way as sign-off extracts the
layout. The platform's rules hold a single process corner, so the three
files of a level carry the same values, and only the Liberty differs between
corners.

The SDCs are the block's mode constraints written out from the routed
database. Each port delay counts from the clock pin of one port register
whose arrival is nearest the mean (``-reference_pin``), so the chip's timing
tool needs the block's netlist and SPEF to read them.

The SRAMs are the kit's ``fakeram_256x128`` (bitmap, one per chain) and
``fakeram_256x64`` (sign stream, one per chain). The kit supplies them as a
LEF and a typical Liberty only, with no layout, so the block's GDS has
nothing inside them and the chip must bring their layout.

Outline and pins
----------------

The block is 392.202 x 565.398 um (221,750 um2), with its origin at the
south-west corner. Chain 0 of the tiles is at the south. Each tile is
82.566 x 132.300 um, the four tiles of a chain abut, and the chains repeat
every 140.544 um with 8.244 um channels between them. The tiles span
x = 54.810 to 385.074 um. West of them is a strip with the activation
input, the SRAMs and the feeders, and east of them a strip with the result
collector. The register block and the clock and reset entry are in a strip
along the south edge. The block's rows start 1.08 um inside its outline on
every side, so no cell of the block comes closer to a neighbour than that.

Every signal pin is on the outline. The table gives the positions in the
routed block of |top-run|, as ``flow/taa_array/pins.tcl`` places them. Pins
on the west and east edges are 0.192 um deep and 0.024 um wide, pins on the
north and south edges 0.024 um wide and 0.192 um deep. The LEF has the exact
position of each.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge, layer
     - Span (um)
     - Order
   * - ``act_valid``, ``act_ready``, ``act_data[255:0]``
     - 258
     - west, M4
     - y = 147.6 to 419.0, every 1.056
     - south to north: valid, ready, data bit 0 to 255
   * - ``wt_valid``, ``wt_ready``, ``wt_dest[2:0]``, ``wt_data[255:0]``
     - 261
     - north, M5
     - x = 3.0 to 52.9, every 0.192
     - west to east: valid, ready, dest, data bit 0 to 255
   * - ``res_data[63:0]``, ``res_valid``, ``res_ready``
     - 66
     - east, M4
     - y = 149.1 to 417.5, every 4.128
     - south to north: data bit 0 to 31, valid (y = 281.2), ready
       (y = 285.4), data bit 32 to 63
   * - ``scan_in[23]``, ``scan_out[23]``, ``hresetn``, ``hclk``, ``ahb_*``
     - 91
     - south, M5
     - x = 1.5 to 27.5
     - west to east; ``hclk`` at x = 2.4
   * - ``scan_in[21:16]``, ``scan_out[21:16]``
     - 12
     - south, M5
     - x = 29.2 to 53.5
     - in and out of each chain side by side
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``
     - 19
     - south, M5
     - x = 56.0 to 83.6
     - west to east
   * - ``clk``
     - 1
     - south, M5
     - x = 219.9
     - under the middle of the tiles
   * - ``scan_out[15:0]``
     - 16
     - south, M5
     - x = 356.1 to 384.2
     - west to east
   * - ``scan_in[22]``, ``scan_out[22]``
     - 2
     - south, M5
     - x = 386.6 and 389.6
     -
   * - ``VDD``, ``VSS``
     - 18 straps each
     - M9
     - see Power
     -

Blockages
~~~~~~~~~

The block routes its signals on M2 to M7, and its grid reaches from M1 to
M9. Its LEF obstructs every layer from M1 to M9 over the whole outline, so
the chip routes nothing across the block and reaches it only at the pins
above. The tile's own LEF obstructs M1 to M6 over the tile. The
block was built with a copy of it that opens the M6 obstruction around the
tile's ``clk`` pin, so that the block's clock can drop onto it from M7
(``flow/taa_array/tile_lef.tcl``). The chip does not place tiles itself, so
neither LEF enters its floorplan.

Neighbours
~~~~~~~~~~

The vector buffer abuts the west edge. Its activation outputs and its
``act_ready`` input must meet the block's M4 pins at exactly their heights,
because there is no channel to route in. The wires are then pin to pin, and
nothing can be inserted on them, so the hold margins of the port budgets
below are all the hop has. The NoC abuts the north edge in the same way,
with its weight outputs and its ``wt_ready`` input on the block's M5 pins
over the west strip (x = 3.0 to 52.9 um). For the block's rated
throughput the NoC must send the weight beats of each group interleaved beat
by beat (Ageratum-TAA interface, section Weight streams). Nothing is planned
to abut the east and south edges.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its pins are the M9 straps of
its grid, which run the full height of the block, from y = 1.07 to
564.31 um. The chip's grid connects to them from the layer above M9,
anywhere along their length.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Covers
   * - M9
     - vertical
     - 1.6 um, VDD and VSS 0.4 um apart
     - 21.6 um per pair, with VSS centred at x = 3.08 + 21.6k um and VDD at
       x = 5.08 + 21.6k um for k = 0 to 17
     - the whole block, as the supply pins
   * - M8
     - horizontal
     - 1.6 um, 0.4 um apart
     - 21.6 um per pair
     - the whole block
   * - M7
     - vertical
     - 0.544 um, 0.64 um apart
     - 10.8 um over the tiles, 6.0 um over the SRAMs
     - straps onto the tiles' M6 grid and the SRAMs' M4 pins
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - the top's standard cells
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - rails along the rows

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% per rail. The plan shares it as 1.0% inside the tile and
2.0% at the top, because the drops of the two levels add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - tile
     - 1.0%
     - 0.43%
     - 0.45%
     - ``runs/tile-route-1.rst``
   * - top, estimate (SRAMs at 2.5 mW)
     - 2.0%
     - 1.43%
     - 1.54%
     - |top-run|
   * - block, sum of the worst figures
     - 3.0%
     - 1.86%
     - 1.99%
     -

The block therefore uses at most 1.99% of the 3%. The plan gives the whole
3% to the block's two levels and keeps no share for the chip's grid down to
the M9 straps. If the chip's own drop must fit in the same 3%, the measured
figures leave it 1.01%. Which of the two holds is an open item. The tile's
figure comes from its first routed build and was not recorded again after
its ECO (|tile-run|).

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The testbench's workload (``test=workload``, 40% zero weights, 0.4852 chunks
per cycle in each tile) gives these figures at TT. They come from sign-off's
power check and stand in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - block, estimate
     - 343.0 mW
     - |top-run|
   * - of which the eight SRAMs, assumed
     - 20 mW (2.5 mW each)
     - ``signoff/taa_array.limits.toml``
   * - one tile
     - 17.1 mW
     - |tile-run|
   * - 48 blocks, estimate
     - about 16.5 W
     - 48 x 343.0 mW

The block's figure is an estimate because it counts each SRAM at 2.5 mW and
the SRAMs have a typical model only.

Clocks
------

``clk`` enters at the middle of the south edge and drives an H-tree to the
16 tiles' ``clk`` pins, with its horizontal branches in the channels between
chains and its vertical branches on M7 over the tiles. A second tree from
the same pin clocks the top's own flops and the SRAMs, balanced to the
tiles' port registers. Each tile's own tree takes 216 ps at SS (163 ps at
TT, 134 ps at FF) from its pin to its port registers, with 48 ps of skew
(|tile-run|, ``runs/tile-route-1.rst``). ``hclk`` enters at the west end of
the south edge and clocks only the register block and the fabric side of the
crossings.

The block's port registers are clocked well after its clock pins, because
the top's tree is balanced to the tiles. Every port budget counts from the
mean clock arrival at the port registers, given below from the interface
document (|top-run|).

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Ports
     - Mean arrival at SS
     - at TT
     - at FF
   * - ``clk``
     - 1,151
     - ``act_*``, ``wt_*``, ``res_*``
     - 459 ps
     - 377 ps
     - 333 ps
   * - ``hclk``
     - 53
     - ``ahb_*``
     - 68 ps
     - 51 ps
     - 41 ps

The ``clk`` port registers lie within 38.6 ps of their mean at SS (31.2 ps
at TT, 31.7 ps at FF), against 50 ps in sign-off (|top-run|). The chip's tree should clock the chip's own
flops on these ports at the block's mean arrival, at every corner. A chip
flop that launches into the block later than the mean takes the difference
from the chip's share of the input budget, and one that launches earlier
takes it from the inputs' hold budget. Note that the block's latency falls by
127 ps from SS to FF, so a chip tree that matches at SS must also scale the
same way.

``clk`` and ``hclk`` are asynchronous to each other. Every crossing between
them is inside the block, through two-flop synchronizers and a four-phase
handshake, and the block bounds each such path to one ``clk`` period without
clock latency, so the chip need not relate the phases of the two clocks. Their
frequencies must stay in the range that the Ageratum-TAA interface gives in
section Clocks and resets. ``rst_n`` and ``hresetn`` are asynchronous to both
clocks. In scan shift both clocks run at 100 MHz, and no chain crosses between
them, so the tester need not align them either.

Resets
------

Both resets are active low and asynchronous at the pin, and each is
synchronized on both edges by two flops of its own clock. Each reaches only
its synchronizer, bounded to one period of its clock from the pin, with no
hold check, so the chip can drive it from any clock or none.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Shortest pulse
     - Takes effect
     - Ends
   * - ``rst_n``
     - ``clk``
     - three ``clk`` cycles, with both clocks running
     - at the third or fourth ``clk`` edge after the fall
     - at the 32nd ``clk`` edge after the synchronized rise
   * - ``hresetn``
     - ``hclk``
     - three ``hclk`` cycles plus six ``clk`` cycles, with both clocks
       running
     - at the third or fourth ``hclk`` edge after the fall
     - two ``hclk`` cycles after the rise, never more than three

At power-up, both clocks are started, ``rst_n`` is held low for at least
three ``clk`` cycles and ``hresetn`` for at least three ``hclk`` cycles plus
six ``clk`` cycles. They can then be released in either order.
An AHB-Lite access in the first cycle after ``hresetn`` rises is completed,
with wait states until the register block has left reset. ``act_ready`` and
``wt_ready`` stay low while the compute domain is in reset, and
``act_ready`` stays low until software has started a pass, so the
neighbours only have to wait for ready.

A compute reset alone aborts every pass, empties the weight rings and the
result buffer and restarts pass numbering at 0. ``act_ready``, ``wt_ready``
and ``res_valid`` fall at the edge where the reset takes effect, and
transfers taken between the fall of ``rst_n`` and that edge are discarded, so
the vector buffer and the NoC must restart their streams at the start of a
pass. The fabric side goes on. It shows ``STATUS.COMPUTE_RESET``, refuses
``START`` with ERROR, drops a start command that was crossing, and does not
count the aborted passes.

A fabric reset alone returns the registers to their reset values. The
compute domain goes on, and passes already started run to completion and
send their results. ``STATUS.STALE`` is set until the compute domain is seen
idle, and meanwhile ``START`` is refused and completions are not counted.
``ahb_hreadyout`` is high in every cycle of the reset from the third
``hclk`` edge after ``hresetn`` falls.

Test
----

Full scan covers every flop but those of the synchronizers. ``test_mode`` at
1 opens every clock gate, and ``scan_en`` at 1 shifts every chain. Both must
be 0 in functional use. The block is timed in two modes only: functional,
with both held at 0, and shift, with both held at 1 and both clocks at
100 MHz. A capture cycle with ``test_mode`` at 1 and ``scan_en`` at 0 is
therefore not covered by the block's timing. ``scan_out`` is defined only
while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in``, ``scan_out``
     - Flops
     - Clock
     - Length
   * - 4C + S (0 to 15)
     - chain S of each tile of tile chain C, west to east through its four
       tiles
     - ``clk``
     - 6,984 (1,746 in each tile)
   * - 16 to 21
     - the top's compute flops in the west strip, in six bands of equal
       count from west to east
     - ``clk``
     - 12,685 in bits 16 to 23 together
   * - 22
     - the top's compute flops in the east strip, and the few that are in
       the channels and the south and north strips
     - ``clk``
     -
   * - 23
     - the fabric flops
     - ``hclk``
     -

The 24 chains hold 124,429 flops, and the scan shift simulation passes
through all of them on the final netlist (``make scan-flush-top``,
|top-run|). A tile chain takes 6,984 shift cycles to load, 69.8 us at
100 MHz. The tile chains' lengths come from the tile's four chains of 1,746
flops (|tile-run|). The run records do not list chains 16 to 23 one by one.

Port budgets
------------

Every budget counts from the mean clock arrival at the port registers of the
port's clock (see Clocks). An input budget is the time after that arrival by
which the chip must have the data at the pin, and the block uses the rest of
the period. An output budget is the time that the chip needs after the pin,
so the block delivers its data by the period less the budget. Every minimum
is 0 ps. The block's outputs hold their value until the mean arrival, and the
chip may change an input from the mean arrival on.

.. list-table::
   :header-rows: 1

   * - Clock
     - Inputs
     - Input budget
     - Outputs
     - Output budget
   * - ``clk``
     - ``act_valid``, ``act_data``
     - 400 ps
     - ``act_ready``
     - 400 ps
   * - ``clk``
     - ``wt_valid``, ``wt_dest``, ``wt_data``
     - 500 ps
     - ``wt_ready``
     - 500 ps
   * - ``clk``
     - ``res_ready``
     - 450 ps
     - ``res_valid``, ``res_data``
     - 450 ps
   * - ``hclk``
     - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - 1,000 ps
     - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``, ``ahb_irq``
     - 1,000 ps
   * - ``clk``
     - ``scan_in[22:0]``
     - hold only, in functional mode
     - ``scan_out[22:0]``
     - hold only, in functional mode
   * - ``hclk``
     - ``scan_in[23]``
     - hold only, in functional mode
     - ``scan_out[23]``
     - hold only, in functional mode
   * - ``clk``
     - ``scan_en``, ``test_mode``
     - 500 ps, constant in each mode
     -
     -
   * - both, at 100 MHz in shift mode
     - every input
     - 5,000 ps
     - every output
     - 5,000 ps
   * - its own
     - ``rst_n``, ``hresetn``
     - one period to the synchronizer, without clock latency, no hold
     -
     -

Every input, the clock and reset pins included, was timed with a
``BUFx2_ASAP7_75t_R`` driving it, and every output with a 4.0 fF load. In
the chip, the abutted neighbours' real drivers and loads take their place.
The chip's timing of the block uses the mode SDCs of the views, which hold
these budgets, the reference register, the 5% on-chip variation and the
SRAMs' 10% derate.

Tile models
~~~~~~~~~~~

The block can be timed in the chip in two ways. Hierarchically, the chip
reads ``taa_array.v`` with each corner's ``taa_array`` SPEF and the tile's
Liberty model of that corner for the 16 ``taa_tile`` instances. Flat, it
also reads ``taa_tile.v`` and the tile's SPEF under each instance. The models
were written one corner a session from the routed tile and its extracted
parasitics. Their delay arcs carry no derate, so the chip's 5% on-chip
variation applies to them as to any cell. Their check arcs already carry
what 5% derates do inside the tile, and there is an earliest clock-to-output
arc for hold, so the models are exact only with the 5% derates that the
block is timed with. A chip that times with other derates needs the models
written again with its factors (``fix_model_arcs`` in
``flow/taa_tile/views.tcl``). The models expect a clock slew of 20 ps at the
tile's ``clk`` pin, and their data slew axis reaches 640 ps. They are
written for 4 fF on each output: a tile output that drives a long wire from
a small buffer inside the tile reads more slack through the model than
flat. On the release build two setup checks at FF lay 18.8 and 21.2 ps
apart for that reason, and the block now buffers at the pin every tile
output that it loads beyond 4 fF. On the routed block of |top-run|, every pin check lies within 15 ps
of flat timing: from -5.9 to +7.0 ps at SS and from -4.5 to +6.4 ps at FF,
in both modes.

Open items and estimates
------------------------

.. list-table::
   :header-rows: 1

   * - Open item
     - Figure
     - Run
   * - SRAM placement rule of the floorplan check
     - the pin logic of bitmap SRAM 3 lies on the far side of its pin
       edge. Keep-outs in the SRAM columns mended it at placement, but the
       top's global route did not close with them
     - |top-run|, ``runs/top-place-5.rst``
   * - hold of the hops into the collector, FF
     - holds by 9.2 ps (tile 3_3) in flat timing, the least margin of any
       hop (14.4 ps on the release build, before the collector's clock taps
       were delayed to meet the block's skew). Hold inside the block passes
       at every corner (+2.7 ps at FF in flat timing)
     - |top-run|
   * - hold margin inside the tile, FF
     - 111 endpoints in func and 71 in shift hold by only 3 to 6 ps, below
       the flow's 6 ps repair margin
     - |tile-run|
   * - IR drop share of the chip's grid
     - none in the plan, 1.01% left by the measured figures
     - ``runs/tile-route-1.rst``, |top-run|
   * - router markers that sign-off does not judge
     - 4 shorts of one net with tile 2_3's abstract obstruction, 6 um
       inside its east edge; sign-off's routing, DRC and LVS checks pass
     - |top-run|

.. list-table::
   :header-rows: 1

   * - Estimate
     - Figure
     - Rests on
     - Run
   * - power at TT on the workload
     - 343.0 mW
     - 2.5 mW for each SRAM, typical-only SRAM model
     - |top-run|
   * - static IR drop at the top
     - 1.43% VDD, 1.54% VSS
     - 2.5 mW for each SRAM
     - |top-run|
   * - timing through the SRAMs at SS and FF
     - every path through an SRAM
     - typical-only SRAM model, with 10% derate each way
     - ``flow/taa_array/constraints.sdc``
   * - parasitics at SS and FF
     - every SPEF
     - the platform's single process corner
     - ``flow/common/spef.tcl``

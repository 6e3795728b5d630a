Top finish 1: clock taps and tile outputs on the release route
===============================================================

The repair after routing ran again on the routed top of the release build
(``runs/top-route-9.rst``, the same ``5_route.odb``, copied with the
release build's routed tile and its views into this build folder), with
two new steps (commits ``4255ade`` and ``92859b7``):

- ``balance_taps`` reads each clock tap's flops on the repair round's
  extraction and moves the taps until the block's skew fits 100 ps less a
  10 ps margin;
- ``tile_output_buffers`` puts a buffer at each tile output that the top
  loads with more than the 4 fF that the tile's views are written for.

It was run as ``make top-final NUM_CORES=12 TOP_TILE_DEPS=`` on commit
``92859b7``; the scan bench's clock gate models followed in ``7e0da92``.
Everything before the finish kept its results: the stage digests of the
tile and of the top up to routing were unchanged.

Causes
------

Both misses of the release build were traced with sta sessions on its
sign-off netlists and parasitics (the inputs of ``make own-timing``); the
session scripts were one-off probes and are not kept.

**Block clock skew** (117.5 ps against 100). The arrival at every register
at SS, grouped by the top's clock tap above it, put the spread in the top's
own tree; the tiles' registers lay inside it:

.. list-table::
   :header-rows: 1

   * - Branch
     - Flops
     - Earliest (ps)
     - Latest (ps)
   * - ``clk_tap_4_gates_0`` (feeder 2's sign words and weight entries)
     - 786
     - 470.7
     - 516.2
   * - ``clk_tap_3_gates_2`` (feeder 1's activation gate, weight fill)
     - 829
     - 456.7
     - 498.0
   * - ``clk_tap_4_gates_2``
     - 291
     - 467.8
     - 497.6
   * - the tiles' registers (16 tiles)
     - 111,744
     - 409.0
     - 463.7
   * - ``clk_tap_14_gates_1`` (collector entries)
     - 110
     - 398.8
     - 423.2
   * - ``clk_tap_9_flops`` (collector, chain reset)
     - 22
     - 398.8
     - 401.8

The tree stage balances the taps by their mean arrival on estimated wires
(``flow/taa_array/clock.tcl``). Routed, the west feeders' taps came out
later than the east collector's. Tap 4 gates 0 carries a delay buffer that
the balance had put in front of it, and its latest leaf (feeder 2's sign
word 2, 508.8 to 516.2 ps) hangs on a clock gate whose output reaches that
leaf buffer with 120 ps of slew.

**Models against flat timing** (+18.8 and +21.2 ps against 15). Both pins
are tile outputs driven by a small buffer inside the tile (``output873``, a
BUFx2, for tile 3_3's ``east_rst``; the hold buffer ``hold9197``, a BUFx2,
for tile 2_3's ``east_scan_out[1]``) into a long wire of the top. The
tile's views are written for 4 fF on each output (``flow/taa_tile/views.sdc``)
and the top hung 20.7 and 24.7 fF on them. On the path through tile 3_3's
``east_rst`` at FF, flat timing reached the top's first buffer at 535.4 ps
with 179 ps of slew, the model at 522.9 ps with 120 ps: the model times the
top's wire from the pin, with the tile's own wire to the pin lumped into
its table. 129 tile outputs carried more than 4 fF.

Trials
------

- The first trial of ``balance_taps`` chose a window where the fewest
  buffers would change, found no window that every tap could reach (tap 3
  gates 2 has no delay buffer to give up), and only took delay buffers out
  of six late taps: the block would have stayed at 104.5 ps on this
  session's figures. It was stopped in round 1's routing. The step now
  moves the late taps down first, by a delay buffer or the next larger
  clock gate, then the early taps up to the tiles' earliest register.
- The second trial made both new steps before the global router's
  incremental start and stopped after round 1's routing with unrouted
  nets: the global router sees only changes made after its start, so new
  nets that the legaliser did not move got no guides. Commit ``92859b7``
  moved both steps after the start. Both trials left no result.

Finish
------

82 minutes at 12 threads, 29.8 GB at most. The tool's own lines:

::

    eco: round 1, before, slow setup worst slack -54.2 ps, total negative slack -573.2 ps
    eco: round 1, before, fast hold worst slack -26.5 ps, total negative slack -673.9 ps
    eco: clock, step 0, tiles' registers 412.1 to 466.6 ps, top's flops 405.2 to 526.7 ps, block skew 121.5 ps
    eco: clock, tap clk_tap_4_gates_0 from 480.7 to 526.7 ps, delay buffer clk_tap_4_gates_0_delay_1_0 taken out
    eco: clock, gate u_feeder_1/u_act_gate/u_icg_copy1 from 488.1 to 509.6 ps, ICGx3_ASAP7_75t_SL now ICGx4_ASAP7_75t_SL
    eco: clock, tap clk_tap_4_gates_2 from 476.7 to 507.2 ps, delay buffer clk_tap_4_gates_2_delay_3_0 taken out
    eco: clock, tap clk_tap_9_gates_0 from 408.0 to 416.4 ps, delay buffer clk_tap_9_gates_0_delay_eco_1
    eco: clock, tap clk_tap_9_flops from 405.2 to 408.7 ps, delay buffer clk_tap_9_flops_delay_eco_2
    eco: clock, tap clk_tap_14_gates_2 from 410.5 to 431.5 ps, delay buffer clk_tap_14_gates_2_delay_eco_3
    eco: clock, tap clk_tap_14_gates_1 from 407.5 to 432.1 ps, delay buffer clk_tap_14_gates_1_delay_eco_4
    eco: clock, step 1, tiles' registers 412.1 to 466.6 ps, top's flops 416.1 to 499.9 ps, block skew 87.8 ps
    eco: 129 tile outputs over 4 fF buffered at their pins, 0 left as they are
    eco: 1752 new, resized or moved cells; 3381 nets to route again, 6 of them from the router's markers and 2 clock nets (round 1)
    eco: round 2, before, slow setup worst slack -44.6 ps, total negative slack -122.6 ps
    eco: round 2, before, fast hold worst slack 4.6 ps, total negative slack 0.0 ps
    eco: clock, step 0, tiles' registers 412.1 to 466.6 ps, top's flops 416.3 to 503.8 ps, block skew 91.6 ps
    eco: clock, tap clk_tap_5_gates_0 from 469.6 to 503.8 ps, delay buffer clk_tap_5_gates_0_delay_1_0 taken out
    eco: clock, step 1, tiles' registers 412.1 to 466.6 ps, top's flops 416.3 to 501.2 ps, block skew 89.1 ps
    eco: 16 tile outputs over 4 fF buffered at their pins, 0 left as they are
    eco: 240 new, resized or moved cells; 475 nets to route again, 6 of them from the router's markers and 1 clock nets (round 2)
    eco: round 3, before, slow setup worst slack 17.7 ps, total negative slack 0.0 ps
    eco: round 3, before, fast hold worst slack 2.7 ps, total negative slack 0.0 ps
    eco: round 3 not needed, setup 17.7 ps, hold 2.7 ps, no slew miss

Round 1 inserted 1,592 hold buffers and round 2 219. In round 2, 16 of the
tile outputs buffered in round 1 still carried more than 4 fF, and got a
second buffer at the pin. Read on the final database after the run: the
second buffers sit on the ``east_rst`` and ``east_scan_out[1]`` pins of the
four last tiles and on a few of tile 1_3's and 2_3's ``east_res_data``
pins. On the ``east_rst`` and ``east_scan_out[1]`` pins both buffers stand
2.2 to 5.6 um from the pin, so round 2's extraction read over 4 fF on a
net to a buffer that close; the route that round 1 gave it was not read.
In the finish's own final extraction (``6_final.spef``) the nets from
``u_tile_3_3/east_rst``, ``u_tile_0_3/east_scan_out[1]`` and
``u_tile_1_3/east_res_data[2]`` to their buffers carry 0.29, 0.23 and
0.28 fF. Of the buffers next to a pin, half stand within 2.5 um of it and
the farthest 18.9 um (tile 1_3's ``east_res_data[3]``). The corner buffer on ``net22276`` went in
again in each round, as on the release build, and did not move its short.
The router ended with the release build's 18 markers: 3 shorts of
``net22276`` with tile 2_3's obstruction and 1 with VDD, 12 on the ``hclk``
root nets' double spacing, and ``net571`` and ``cmd_k_h[1]`` against
``clknet_0_hclk``. Sign-off's routing, DRC and LVS checks pass.

Sign-off
--------

``make signoff-top SIGNOFF_CORES=8`` (with ``--record``) on the finished
top, commit ``7e0da92``:

::

    SIGNOFF FAIL taa_array (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  levels       0 of 1 items passed, 0 s
            fail taa_tile: no run of its own has judged this GDS; see 'signoff help levels'

Every other check passed. The tile's GDS in this folder came from the
release build after its ``make handoff``, which had merged the tile's GDS
again after the tile's sign-off: the layout is the same, but the file (its
header dates) is not the one that sign-off judged. Without a judged tile,
the run took the tiles' power from their Liberty alone, and the power
figure fell from 343.0 to 68.9 mW. See Release runs below for the runs
that followed.

Figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build
     - This build
   * - Setup, SS / TT / FF
     - +20.5 / +124.1 / +175.2 ps
     - +17.7 / +121.9 / +172.7 ps
   * - Hold, FF / TT / SS
     - +5.0 / +10.1 / +9.7 ps
     - +2.7 / +9.8 / +10.0 ps
   * - Clock slew, port skew
     - 42.6 ps, 40.9 ps
     - 42.6 ps, 42.9 ps
   * - IR drop
     - 1.52%
     - 1.54%
   * - Placed cells, cell area
     - 60,158, 9,413.2 um2
     - 60,665, 9,456.4 um2
   * - Wire length, vias
     - 738,581 um, 643,636
     - 740,272 um, 648,676
   * - Routing and DRC markers
     - 0, 0
     - 0, 0
   * - Port reference arrival of ``clk``, SS / TT / FF
     - 459 / 376 / 332 ps
     - 459 / 377 / 333 ps

Own checks
----------

On the same build and the sign-off run's netlists and parasitics:
``make -k -j4 TIMING_THREADS=3 own-timing``, whose flat shift SS session
was killed for memory beside the sign-off run's DRC, then
``make -k -j2 TIMING_THREADS=4 own-timing`` for the rest; and
``make -k xcheck tile-check top-check scan-flush``, whose scan flush was
run again after commit ``7e0da92``.

.. list-table::
   :header-rows: 1

   * - Check
     - Release build
     - This build
   * - ``make clock-tree``: block skew, latest flop
     - 117.5 ps (fails), 516.2 ps
     - **91.2 ps** (passes), 498.9 ps; earliest 407.7 ps at a collector
       entry, latest at feeder 2's sign word 2
   * - ``make model-vs-flat``
     - +18.8 and +21.2 ps at FF (fails)
     - **passes**: setup -5.9 to +6.4 ps, hold -4.5 to +7.0 ps over every
       session
   * - ``make flat-timing``: hold at FF
     - +4.8 ps; collector hops at least +14.4 ps
     - +2.7 ps; collector hops at least +9.2 ps (tile 3_3), feeder hops at
       least +41.3 ps, tile-to-tile hops at least +70.0 ps
   * - ``make flat-timing``: setup at SS
     - +20.5 ps
     - +17.7 ps
   * - ``make cell-mix``
     - tile 21.8%, top 10.4%
     - tile 21.8%, top 10.6%
   * - ``make scan-flush``
     - 24 top chains pass
     - first run: the top's bench did not build (no model of
       ``ICGx4_ASAP7_75t_SL``); after ``7e0da92`` all 24 top chains and 4
       tile chains pass
   * - ``make scan-inputs``, ``make scan-outputs``, ``make xcheck``,
       ``make tile-check``
     - pass
     - pass
   * - ``make top-check``
     - SRAM rule misses for bitmap SRAM 3 (pending)
     - the same placement, unchanged by the finish: the same miss

The collector hops lose hold margin, as the delay buffers in front of the
collector's taps clock its flops later: the hop from tile 3_3 held by
17.4 ps at FF on the release build and by 9.2 ps here.

Release runs
------------

``make handoff NUM_CORES=12`` then wrote all 19 views (``handoff: 19 views
in build/handoff``). It merged both GDS files again; the tile's Liberty
models, LEF and database came out byte for byte as the release build's.
On the GDS files as they stand after it:

::

    signoff run -j 8 signoff/taa_tile.toml --release --out build/signoff/taa_tile
    SIGNOFF PASS taa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run -j 4 signoff/taa_array.toml --only power --record --out build/signoff/taa_array.power
    PASS  power        4 of 4 items passed
    figures: power_mw=343.02

With the tile judged, the power check counts each tile with the 17.14 mW
of its own run, and the block's figure is 343.0 mW again (317.5 mW in the
tiles and SRAMs). The top's release run, started on the same files at the
same time (42 minutes at 8 cores, the DRC check ending last), on commit
``7e0da92`` for the layout and its inputs:

::

    signoff run -j 8 signoff/taa_array.toml --release --out build/signoff/taa_array
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS taa_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels of this build are signed off. Its figures equal those of the
first run above, and the power is 343.0 mW. IR drop is 1.43% on VDD and
1.54% on VSS.

After the release run, ``make timing-selftest TIMING_THREADS=4`` took the
release run's netlists and parasitics, ran the four flat and model
sessions again, and failed each check on each of its eleven bad inputs
(``selftest: 0 checks passed on a bad input``). The judges of
``make own-timing``, run again on those sessions, gave the figures above:
block skew 91.2 ps, models within -5.9 to +7.0 ps of flat timing, the
collector hop from tile 3_3 at 9.2 ps. CI passed from a fresh clone with an
empty HOME on commit ``6ab017e`` (``ci: 13 passed, 0 failed``, 1,309 s).

Release 1.0
===========

Both levels of ``taa_array`` built to GDS in a clone of their own, from an
empty build folder, with the hand-off views and sign-off of each level.

Verdicts
--------

::

    SIGNOFF PASS taa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL taa_array (not signed off): 27 passed; failed: routing, slack; not applicable: frozen, antenna, rebuilt, faults, record

Those are the two runs of ``make signoff``, with ``--record``. In the
top's run every check passed but for one item in each of routing and
slack, and that item was the pending list itself:

::

    FAIL  slack        36 of 37 items passed, 200 s
            fail pending/*: nothing fails under the pending row taa_array:slack: remove the row
    FAIL  routing      6 of 7 items passed, 690 s
            fail pending/*: nothing fails under the pending row taa_array:routing: remove the row

The two rows came from ``runs/top-route-8.rst``, and were removed for the
release (commit ``c67b13d``). The release runs, ``signoff run --release``
on each level, each with an ``--out`` of its own:

::

    SIGNOFF PASS taa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS taa_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off. The release runs also passed their record
check (``PASS  record  19 of 19 items passed`` at the top), which compares
the run with ``runs/signoff.csv``.

Commits and build
-----------------

The build folder was emptied at 13:06 on 2026-12-27, and the build ran in
stages as the flow changed under it. Each stage's inputs are kept as a
digest of their content, and a stage runs again when its digest changes, so
each stage below ran on files whose content is that of the release commit:

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit it ran on
     - Time
     - Record
   * - tile, synthesis to GDS
     - ``25293ba`` (tile inputs unchanged since)
     - 107 min at 8 threads
     - ``runs/tile-route-3.rst``
   * - tile views for the top
     - ``e88ed83``: the same models, byte for byte, as those the top was
       built on
     - 3 min
     - this record, Views
   * - top, synthesis to detailed route
     - ``1f9a49a`` (top inputs of these stages unchanged since)
     - synthesis to tree about 20 min; global route 64 min; detailed
       route 32 min, 25.7 GB, at 12 threads
     - ``runs/top-route-9.rst``
   * - top, repair after routing, fill, final report, GDS
     - ``9a1de3b``
     - 78 min, 29.3 GB, at 12 threads; final report 5 min
     - this record, Finish
   * - ``make signoff`` (both sign-off runs with ``--record``, then the
       own checks)
     - ``9a1de3b``
     - tile 11 min, top 32 min (its DRC check the longest), own checks
       45 min beside the top's release run
     - this record
   * - ``make handoff``
     - ``c67b13d``
     - 7 min at 12 threads
     - this record, Hand-off
   * - ``signoff run --release``
     - tile on ``7d19583``, before ``make signoff``, on the same tile
       database (SHA-256 ``32e1c700...`` in both reports); top on
       ``c67b13d``
     - tile 28 min at 3 cores beside the top's finish; top 43 min at
       8 cores beside the own checks
     - this record, Verdicts

Between ``c67b13d`` and the release commit only the records, the README
and the documents changed.

Two starts were stopped by hand on the way, and neither left a result:
the first ``make signoff`` rewrote the tile's views from the flow's SPEF
(the routed tile had been restamped newer than sign-off's parasitics;
commit ``e88ed83`` now tells by content), and the second began the top
again from its floorplan, because the top's copy of the tile LEF was
written in the same second as the restamp of its synthesis (commit
``7d19583`` restamps to the nanosecond). That start re-ran the top's
synthesis (``1_2_yosys.v`` and ``1_synth.odb`` carry 20:16 on 2026-12-27)
before it was stopped in the floorplan. The later stages kept their
results, and sign-off's equivalence check proves the final netlist equal to
the RTL.

Views
-----

The tile's views were written one corner a session from the routed tile,
with sign-off's extraction of each corner, which the script now picks by the
SHA-256 of the database in sign-off's report:

::

    views: parasitics from /work/release/build/signoff/taa_tile/parasitics/SS.spef
    views: parasitics from /work/release/build/signoff/taa_tile/parasitics/TT.spef
    views: parasitics from /work/release/build/signoff/taa_tile/parasitics/FF.spef

The models came out byte for byte as those written from the flow's SPEF,
on which the top had been built (the two SPEFs differ in their header and
divider, not in their values).

Finish
------

The repair after routing ran on the routed top of ``runs/top-route-9.rst``
(4 router markers, all on net ``net22276`` at tile 2_3's east edge) in
three rounds:

::

    eco: round 1, before, slow setup worst slack -54.2 ps, total negative slack -573.2 ps
    eco: round 1, before, fast hold worst slack -26.5 ps, total negative slack -673.9 ps
    eco: net net22276, short against u_tile_2_3, buffer at its corner (387.1, 285.4) for 1 of 2 loads
    eco: net u_feeder_1/_327_, slew miss at 3 pins, buffer at the driver (40.3, 243.1) for 2 loads
    eco: net net12129, slew miss at 1 pins, buffer at the halfway (29.9, 317.1) for 1 loads
    eco: net net24032, slew miss at 1 pins, buffer at the halfway (51.4, 177.7) for 1 loads
    eco: 1474 new, resized or moved cells; 2867 nets to route again, 6 of them from the router's markers and 0 clock nets (round 1)
    eco: round 1, router pass 7 -1 8 128 128 800 0.99 0 0 leaves 18 markers
    eco: round 2, before, slow setup worst slack -65.3 ps, total negative slack -193.7 ps
    eco: round 2, before, fast hold worst slack 5.0 ps, total negative slack 0.0 ps
    eco: round 2, 2 pins over the slew limit, 2 nets buffered
    eco: round 2, hold 4.3 ps at FF, not repaired
    eco: 9 new, resized or moved cells; 17 nets to route again, 6 of them from the router's markers and 0 clock nets (round 2)
    eco: round 2, router pass 7 -1 8 128 128 800 0.99 0 0 leaves 18 markers
    eco: round 3, before, slow setup worst slack 20.5 ps, total negative slack 0.0 ps
    eco: round 3, before, fast hold worst slack 5.0 ps, total negative slack 0.0 ps
    eco: round 3 not needed, setup 20.5 ps, hold 5.0 ps, no slew miss
    eco: round 3, wires only, router pass 7 -1 8 128 128 800 0.99 0 0 leaves 18 markers

Round 1 repaired 26 setup and 1,410 hold endpoints (1,448 hold buffers);
its own route of 2,867 nets left setup at -65.3 ps in the west strip, and
round 2 took it to +20.5 ps. The slew misses that the slew repair had left
in feeder 1 (444 ps at ``u_feeder_1/_812_/A``, a scan flop's QN driving a
pin 47 um away) were mended by their own buffers (commit ``ea39732``), and
no slew miss was left. The 18 router markers after the last round are 12
spacings on the ``hclk`` root nets (``clknet_0_hclk``, ``hclk``), whose
double spacing the router holds and sign-off does not, 4 shorts of
``net22276`` (3 with tile 2_3's obstruction, 1 with VDD), and 2 metal
spacings (``net571``, ``cmd_k_h[1]``). Sign-off's routing check, its DRC
deck and LVS pass on the same layout, so the router's short lies on the
tile's abstract obstruction and not on metal of the tile's GDS; that was
not checked shape by shape.

The corner buffer did not move the short. The global router still takes the
net's new part, from the corner buffer to ``wire22282`` east of the tile,
through gcells of zero capacity inside the tile at y = 324.3 um (its
congestion report), so the detailed router runs it on M6 there. Why the
channel east of tile 2_3 (7.1 um to the die edge) does not take the net was
not traced.

A start of this stage on ``7d19583`` reached the same timing after two
rounds, but its third round's extraction dropped every wire's patches and
the rounds ended there: sign-off then found 19,551 M2 minimum-area markers,
no patch left, 14 database wires missing from the GDS and a short of VDD to
``net22276`` in LVS. Commit ``40d839c`` routes once more after an
extraction that ends the rounds, which writes every net's wires back with
their patches; on the release build the routing check and LVS then passed.
That the router writes every net back was inferred from the build of
``runs/top-route-8.rst``, whose second round also began with an
extraction; it was not tried on its own.

The final report, on the extracted layout (the flow's SDC, which leaves
``scan_out`` timed in functional mode):

::

    final: slow setup worst slack -45.9 ps, total negative slack -94.6 ps
    final: slow hold worst slack 9.7 ps, total negative slack 0.0 ps
    final: fast setup worst slack 153.8 ps, total negative slack 0.0 ps
    final: fast hold worst slack 5.0 ps, total negative slack 0.0 ps
    final: tile clock pins from 236.4 to 244.3 ps late at the slow corner, from 150.1 ps early at the fast one
    final: clk at the slow corner, 12601 flops from 398.8 to 516.2 ps, mean 459.1 ps
    final: hclk at the slow corner, 102 flops from 66.4 to 68.9 ps, mean 67.7 ps

The setup misses are the scan outputs, which sign-off leaves untimed in
functional mode (``make scan-outputs``).

Sign-off figures
----------------

From the top's full run (``runs/signoff.csv`` holds them):

.. list-table::
   :header-rows: 1

   * - Figure
     - taa_tile
     - taa_array
   * - setup slack, func, SS / TT / FF (ps)
     - +39.7 / +146.9 / +206.2
     - +20.5 / +124.1 / +175.2
   * - hold slack, func, SS / TT / FF (ps)
     - +9.3 / +6.4 / +3.3
     - +9.7 / +10.1 / +5.0
   * - clock latency at SS, skew (ps)
     - 216.5, 47.4
     - 459.1, 117.5 (the top's own flops)
   * - port skew in func at SS (ps), clock slew at TT (ps)
     - 11.5, 31.1
     - 40.9 (against 50), 42.6 (against 60)
   * - router markers in sign-off's routing check, DRC deck
     - 0, 0
     - 0, 0
   * - static IR drop
     - 0.45%
     - 1.52%
   * - power on the workload at TT (mW)
     - 17.14
     - 343.0 (317.5 in the tiles and SRAMs, each SRAM at 2.5 mW)
   * - cells
     - 44,693 placed
     - 60,158 placed, 42,310 own logic cells, 606,182 over all levels
   * - line, branch coverage; mutants all, control
     - 100%, 100%; 100%, 95.0% by the bench
     - 99.7%, 99.7%; 93.3%, 85.0% by the bench
   * - throughput per tile, 40% zero weights
     - 0.4852 chunks per cycle
     - 0.4852 chunks per cycle

Own checks
----------

``make signoff`` ran them after the two sign-off runs, on the same build.
Three of them miss; ``make signoff`` therefore ended with an error.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make xcheck``
     - passes (2 passed, 0 failed in each bench)
   * - ``make tile-check``
     - passes
   * - ``make top-check``
     - the SRAM rule misses for bitmap SRAM 3 (listed); every other rule
       passes, with channels of 8.24 um between chains
   * - ``make scan-flush``
     - passes: the tile's 4 chains and the top's 24 chains through all 16
       tiles (7,240 shifts a chain)
   * - ``make flat-timing``
     - passes: setup +20.5 ps at SS, hold +4.8 ps at FF flat through the
       tiles; tile-to-tile hops at least +70.3 ps, feeder hops +39.4 ps and
       collector hops +14.4 ps of hold at FF
   * - ``make model-vs-flat``
     - misses: every hold check within 15 ps (-12.6 to +7.0 ps), setup at
       SS within 15 ps, but two setup checks at FF beyond it,
       ``u_tile_3_3/east_rst`` (+18.8 ps, func and shift) and
       ``u_tile_2_3/east_scan_out[1]`` (+21.2 ps, shift)
   * - ``make clock-tree``
     - misses: the tile passes (insertion 234.3 ps, skew 47.3 ps); the
       block's root to flop is 516.2 ps at SS against 595 ps, with a skew of
       117.5 ps against 100 ps over all 124,345 registers
   * - ``make cell-mix``
     - passes: SLVT 21.8% (tile), 10.4% (top)
   * - ``make scan-inputs``, ``make scan-outputs``
     - pass

The model misses are on setup checks with over 500 ps of slack, at pins that
drive long nets at the top (the tile's reset and scan outputs at the chain
ends). Their cause was not traced. The clock skew is within the top's own
flops (398.8 to 516.2 ps at SS in the final report). The build of
``runs/top-route-8.rst`` missed by 0.2 ps; this build's tree differs from
that one in the 25 ps lead of the flops that face the tiles. Which flops
are earliest was not traced on this build, so the lead is a suspect and
not a found cause.

Hand-off
--------

``make handoff NUM_CORES=12`` brought both levels' stages up to date by their
digests, wrote each level's views again and ended with its check:

::

    handoff: 11 views in build/flow/taa_tile/handoff
    handoff: 8 views in build/flow/taa_array/handoff
    handoff: 19 views in build/handoff

The tile's folder holds its GDS, LEF, netlist, the Liberty models at SS, TT
and FF (the ones the top was signed off with), SPEF at each corner and the
SDC of each mode; the block's holds its GDS, LEF, netlist, SPEF at each
corner and the SDC of each mode. Both databases are the signed-off ones
(the top's ``6_final.odb`` has the SHA-256 that its release run recorded).
The GDS files are not byte for byte the signed-off ones: the stamping of
unchanged stages made ORFS merge each level's GDS again, and the merge
writes the date into the GDS header. A second merge of the tile's DEF,
compared record by record with the hand-off GDS, was equal apart from the
date records; the block's GDS was not compared in that way.

Open items
----------

Each is in the README, and the first in ``signoff/pending``.

- ``top_check_srams``: the pin cells of bitmap SRAM 3 are centred on the far
  side of its pin edge (19.0, 461.0 um), in ``make top-check`` on this
  build. Bitmap SRAMs 1 and 2, which missed on the build of
  ``runs/top-route-8.rst``, pass. Three attempts are in
  ``runs/top-place-5.rst`` and the README.
- ``make model-vs-flat``: two FF setup pin checks beyond 15 ps (+18.8 and
  +21.2 ps), cause not traced.
- ``make clock-tree``: 117.5 ps of skew over all registers at SS, against
  100 ps.
- The router's own markers after the last round: 4 shorts of ``net22276``
  with tile 2_3's abstract obstruction and VDD, which sign-off's checks do
  not find in the layout, 12 on the ``hclk`` root nets' double spacing and 2
  metal spacings. The corner buffer did not move the short, and its cause
  in the global route was not traced.
- The build ran across several commits rather than as one command from an
  empty build folder (Commits and build above).
- The survivors of the mutant runs were not proved harmless by sign-off
  (Yosys was stopped for memory, as its notes say).

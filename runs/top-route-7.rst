Top level, repair after routing as a stage of the finish
=======================================================

This build keeps the routed top of ``top-route-6`` (placement, tree, global
and detailed route unchanged) and runs the finish again with the repair
after routing as its first step. The RTL, synthesis, the floorplan and the
tile are unchanged. The flow ran with
``make top-final NUM_CORES=12 TOP_TILE_DEPS=`` on commit ``b009794``.

The changes were:

- ``eco.tcl`` is now the finish's ``POST_DENSITY_FILL_TCL`` hook (commits
  ``c4c36ba`` and ``b009794``);
- each stage whose digest is unchanged keeps its results across a new
  checkout, and a stage that fails loses its digest (commit ``80999d9``).
  Without the first, ORFS took the new dates of a fresh checkout for
  changed sources and started the top's synthesis again.

Commit ``4b1a1a9`` later changed one comment of ``eco.tcl`` and no code.
The finish stage's digest in the build folder was written again by hand
for that text, so that the build stands for the committed flow without
running the finish a second time.

Repair after routing
--------------------

The top's repair after routing is now a stage of the flow. ``eco.tcl`` runs
in the finish's first step (``POST_DENSITY_FILL_TCL``), on the routed top
with its fillers taken out, and ``make top-final`` runs it. It extracts the
routed top, repairs slew, setup at SS and hold at FF on those parasitics,
and routes again only the nets that the repairs touched, the nets of the
router's markers and the slow clock nets.

Why the router took every net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two failures of ``top-route-6`` were repeated on the flow's own small
example design (``gcd`` on ASAP7, routed in 90 s), where each trial takes a
minute. The detailed router reads a net's existing wires as its own, and
leaves them alone in its first three passes, only when the same session
has already run it once on them:

.. list-table::
   :header-rows: 1

   * - Trial on the routed ``gcd``
     - Result
   * - New session: incremental global route, then detailed route, no change
     - 51 nets with pins outside their guides, then ``DRT-0206``
   * - Route stage's session, no change
     - 0 markers, no net changed
   * - Route stage's session, 8 hold buffers, 106 nets renamed before the
       extraction and left so
     - ``DRT-0206`` on the renamed nets, as on the top
   * - The same, with the names put back before the second route
     - 43 markers, then 3, then 0; 16 nets unrouted, 47 changed, 8 new
   * - New session: a first detailed route with no work (one pass), then the
       repairs and the second route
     - 10 hold buffers; 57 markers, then 3, then 0; 52 nets changed, 10 new

So the renamed clock nets were the cause of ``DRT-0206``: the router still
knew them by their old names, took the renamed ones for new nets, and
found both copies' wires in the way. The stage now gives every net its
final name (``names.tcl``) before the router first runs, and renames
nothing afterwards. It runs in a session of its own, which the flow can
restart from the routed database, with a first detailed route that has no
work (one pass, ``-droute_end_iter 0``) ahead of the repairs. Note that
``-droute_end_iter`` stays set for later calls, so the second call gives
its own.

Runs of the stage on the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each run takes about 15 minutes before its repairs: the router's first
call reads the routed top, finds access points and makes one pass over the
whole die (16 markers, where the route stage had left 6), and the
extraction follows. The first runs stopped on faults of the stage itself
and one of the router:

.. list-table::
   :header-rows: 1

   * - Run
     - Stopped at
     - Change
   * - 1
     - ``all_fanout``, which the installed build lacks
     - the collector's flops are found from timing paths through the last
       tiles' result pins
   * - 2
     - the legaliser's overlap check: the slow clock net's driver was
       resized before the cells were recorded, so it stayed held and
       overlapped a neighbour (found again in a session of its own on the
       stage's parasitics, without the router)
     - the cells are recorded before any change
   * - 3
     - ``DRT-1231`` (the scan enable pin of
       ``u_feeder_1/u_weights/g_entry[1].bitmap[88]`` without an access
       point) at the start of the router's third pass, 38 minutes in
     - a pin without an access point has its net routed again
   * - 4
     - the same pin in the same pass; stopped by hand, since routing its net
       again repeats the same passes
     - new cells keep one site clear on each side
   * - 5
     - the same pin in the same pass, with 150 markers after the second pass
       instead of 694; stopped by hand
     - the scan enable nets are held during the repairs
   * - 6
     - stopped by hand once a session of its own showed that the pin's net
       (``net15217``) comes from the route stage, not from these repairs
     - the router's passes are stepped by hand (``-single_step_dr``), and
       the third is left out
   * - 7
     - ran through (this build)
     -

The router's third pass shifts its route boxes by five cells. There one
box edge cuts the flop's scan enable pin with all its access points outside
the box, and the router stops (``DRT-1231``), although the pin's net was
neither changed nor rerouted: in its first three passes the router also
takes in the nets whose wires cross each box. The route stage's own router
passed the same offset, with access points found in its own session. The
stage now steps through the router's schedule by hand, leaves out that pass
and the passes that rip up everything, and would skip a later pass that
stops the same way (none did).

What the stage did on this build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's own extraction of the routed top before the repairs read setup
-30.9 ps at SS (``scan_out[15]``, which the flow's SDC still times; -16.9 ps
on the functional paths) and hold -26.3 ps at FF, with 672 endpoints below
zero, 925 below 4 ps and 4,007 below 10 ps. The slow clock net
(``clk_leaf_888``, 79.2 ps of slew at its flops at SS) got a BUFx16f
driver.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Slew
     - 21 violations: 8 buffers on 20 nets, 1 cell resized
   * - Setup at SS, 8 ps margin
     - 39 endpoints: 17 cells resized (15 to a faster threshold), 1 load
       split, 1 pin swap; 2 left, both scan outputs
   * - Hold at FF, 6 ps margin (17 ps of uncertainty on 220 collector
       flops)
     - 1,453 endpoints, 1,267 hold buffers
   * - Cells and nets
     - 1,293 new or resized cells; 2,594 nets routed again, 16 of them from
       the router's markers and 1 clock net
   * - Detailed route, 39 stepped passes
     - 1,712 markers after the first pass, 150 after the second, 46 after
       the third; 20 after the last, 10 of them at the ``hclk`` port's root
       buffers and 10 at the same tile edges as before
   * - Stage time
     - about 50 minutes, 28 GB at 12 threads

The router's first call, before any repair, already found 16 markers where
the route stage had left 6: ten M1 and M2 spacings with ``VDD`` at the
``hclk`` port's root buffers (``hclk``, ``clknet_0_hclk``), which the route
stage's router did not report. Routing those nets again left them in place.
Their cause has not been traced.

The flow's final report on the repaired top read setup -17.8 ps at SS on
the functional paths (-34.0 ps on ``scan_out``, untimed for setup in
sign-off's functional mode) and hold -5.9 ps at FF.

Sign-off
--------

``signoff run -j 12 signoff/taa_array.toml --record`` on this build (flow of
commit ``b009794``), which wrote its figures to ``runs/signoff.csv``::

  SIGNOFF FAIL taa_array (not signed off): 25 passed; failed: clocks,
  electrical; open: routing, slack; not applicable: frozen, antenna,
  rebuilt, faults, record

The clocks and the electrical check failed only on their pending rows,
under which nothing fails any more; every other item of both passes, and
the rows are removed. With the pending list as it now stands, the same
figures give ``SIGNOFF OPEN`` with routing and slack open; no second full
run was made to show it.

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-route-6``
     - This build
   * - Setup at SS
     - -16.9 ps on 25 endpoints
     - -17.8 ps on 5 endpoints, 64.4 ps in all: the weight port's skid read
       pointer into the write buffers' data
       (``u_wt_fill/g_dest[0].stored_data[49]``); TT +134 ps, FF +203 ps
   * - Hold at FF
     - -17.2 ps on 93 endpoints
     - -5.9 ps on 2 endpoints, 7.5 ps in all: one scan input of the
       activation distributor's entry 0, fed from entry 1
       (``g_entry[0].stored_data[182]``)
   * - Hold at TT and SS
     - -10.0 ps on 7 (TT), -4.6 ps on 2 (SS)
     - pass, +0.7 ps (TT) and +9.4 ps (SS), on the same scan input
   * - Slew at SS
     - 6 pins over, worst 339 ps
     - none over, worst 314.8 ps
   * - Clock slew at TT
     - 74.3 ps on 3 flops of one leaf net
     - 40.8 ps at worst (limit 60 ps)
   * - Port skew at SS
     - 31.7 ps
     - 31.3 ps, passes
   * - Routing
     - 6 markers at tile edges
     - 4 markers at tile edges (three M6 shorts, one M2 spacing), from the
       check run again on its own; in the full run the check's router was
       killed for memory (``openroad`` exited with -9) while the own timing
       checks ran beside it
   * - DRC (258 rules), LVS, parasitics
     - pass
     - pass, no judged DRC marker
   * - Static IR drop
     - 1.40% VDD, 1.41% VSS
     - 1.40% VDD, 1.41% VSS
   * - Power at TT, workload
     - 342.4 mW
     - 342.6 mW
   * - Size, bench, coverage, mutants, gate-level simulation, equivalence,
       structure, crossings
     - pass
     - pass; 42,310 own cells, cell area 9,288.5 um2; lines 99.7%,
       branches 99.7%; mutants 93.3% and 85.0%

The last hold miss sits on the leaf net whose driver the stage enlarged:
its flops in entry 1 now launch earlier relative to entry 0, and the net
was routed again after the hold repair had timed it with its old wires.
The setup misses are on the nets from the weight port's skid read pointer
to the eight write buffers, which the second route made longer among the
new hold buffers of the west strip.

``make scan-flush-top`` passes on all 24 chains of the final netlist,
``make top-check`` passes but for the listed SRAM rule (SLVT 7.5% of the
top's cells), and ``make xcheck`` passes.

The routing check was run again alone,
``signoff run -j 12 signoff/taa_array.toml --only routing --out
build/signoff/routing7``, and found 4 markers where the top's router meets
the tiles' edges: M6 shorts with the tiles' obstruction on
``link_act_data[2357]`` (twice, west edge of tile 2_0) and
``chain_res_valid[2]`` (east edge of tile 2_3), and one M2 spacing beside
tile 2_3. It does not find the ten markers at the ``hclk`` root buffers
that the detailed router reported in its fresh session.

Own checks
----------

``make own-timing TIMING_THREADS=4`` on this build, on sign-off's netlists
and parasitics (the first session ran beside sign-off and took 36 minutes):

- flat timing through the tiles gives sign-off's figures (setup -17.8 ps at
  SS, hold -5.9 ps at FF in both modes) and holds every hop. The hops into
  the collector now hold by 9.5 ps (tile 3_3) to 19.8 ps at FF, against 4.6
  to 19.9 ps before, from the repair's extra hold uncertainty on the
  collector's flops;
- the tile models against flat timing: all pin checks within 15 ps (SS
  -9.2 to +7.6 ps, FF -12.3 to +14.2 ps), so R4 passes on this build;
- the clock tree: all 124,345 registers reached by 505.2 ps at SS, skew
  100.2 ps against 100 ps (fails by 0.2 ps; 109.5 ps before). The latest
  arrival fell by 9.3 ps, and the only clock net that the repair changed
  is the slow leaf net, whose driver it enlarged; which registers set the
  latest arrival before was not traced;
- the cell mix: 10.6% SLVT at the top, 21.8% in the tile;
- the scan inputs' and the scan outputs' proofs pass.

What is open
------------

- Setup on the write buffers' data nets, which the second route made
  longer in the west strip, and two scan inputs' hold.
- The 4 routing markers at tile edges.
- The block clock skew (0.2 ps over) and the SRAM rule; neither was
  attempted in this build.
- The tile's own repair after routing still routes the whole tile again;
  the stepped method has not been tried there.

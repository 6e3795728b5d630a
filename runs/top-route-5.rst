Top level, smaller sign unpackers and margins at global route
=============================================================

This build runs the whole top again, from synthesis, with the changes that
the sign-off run of ``top-route-4`` called for. The RTL and the tile are
unchanged; the tile's Liberty views were written again with a wider data
slew axis. The flow ran with ``make top-final TOP_TILE_DEPS= NUM_CORES=10``.

The changes were:

- synthesis maps the four sign unpackers' shifters to AO22 cells and their
  word window to OAI22 and AO22 cells (``synth_names.tcl``,
  ``synth_mux.v``), which takes the top's own cells from 47,345 to 42,310;
- ``res_valid`` and ``res_ready`` stand in the middle of the result data
  pins, so that ``res_ready`` reaches the collector's output clock gates
  over about 110 um instead of 240 um;
- the grid's M5 to M8 stacks give every V7 cut its own M7 pad;
- the repairs at global route keep 30% of the slew limit in hand, and a
  last hold pass repairs the functional paths, with the scan-input checks
  disabled, to 15 ps;
- the finishing stage renames the old net of a buffered port.

Synthesis and placement trials
------------------------------

Two synthesis hooks were placed side by side through the tree, each in a
flow variant of its own with six threads: the shifters alone as AO22
(44,483 cells) and the shifters with the word window (42,310 cells). After
the tree's repair the worst setup path was the same tile scan output in
both (-90.2 and -82.9 ps) and the total negative slack about a third of the
previous build's (-239 and -220 ps against -644 ps), so the smaller
netlist was taken.

The first route of this build used a 20 ps hold margin for every endpoint.
Its repair found 12,605 endpoints to mend, nearly all of them scan inputs
between neighbouring flops, inserted over 2,000 buffers without moving the
worst slack and was stopped. The repairs now keep the flow's 5 ps, and only
the last pass, with the scan-input checks disabled, keeps 15 ps.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Synthesis
     - 42,310 own cells, buffers and ties aside (44,532 in all)
   * - Placement, ideal clocks
     - the top's own paths at -54.7 ps at worst (feeder 0's bitmap read
       pointer), 82 endpoints below zero among the 3,000 worst
   * - Tree
     - tile clk pins from 339.2 to 340.2 ps at SS; the top's flops from
       504.5 to 553.6 ps, mean 523.5 ps; 6,815 hold buffers
   * - Repair at global route, tile clk pins off
     - 1,010 buffers for slew, 970 hold buffers
   * - Repair with the tile clocks
     - 8 port buffers, 11 slew buffers, 43 cells resized for setup, then
       1,247 hold buffers on 1,355 functional endpoints; setup -32.2 ps
       at SS on ``scan_out[14]`` alone (next +9.3 ps), hold +3.3 ps at FF,
       no overflow
   * - Detailed route
     - 18,445 violations after the first pass, 5 after the 64th (58
       minutes, 26 GB)
   * - Final report (flow's extraction)
     - setup -85.8 ps at SS on ``scan_out[14]``, hold -9.1 ps at FF

The five routing markers are at tile edges, as in ``top-route-4``: M6
shorts with the tile's obstruction on ``link_act_data[1028]`` at the west
edge of tile 3_0 and on two nets at the east edge of tile 1_3, and one M2
spacing at the east edge of tile 2_3.

Sign-off
--------

``signoff run -j 6 signoff/taa_array.toml --record`` on this build (flow of
commit ``949ed33``), which wrote its figures to ``runs/signoff.csv``::

  SIGNOFF FAIL taa_array (not signed off): 22 passed; failed: size, drc;
  open: routing, parasitics, slack, clocks, electrical

Size and DRC failed only because their pending rows had nothing left to
cover; those rows are gone. A first run on the same layout found a loop
through ``scan_out[22]`` in the final netlist: its port buffer's input net
still had the port's name, and in the written netlist it became the port
itself. Structure and equiv failed on it, and the run was stopped. The
finishing stage now renames such a net, and the run above is on the
renamed build.

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-route-4``
     - This build
   * - Own cells (synthesis)
     - 47,345, over 45,000
     - 42,310
   * - Setup at SS
     - -60.4 ps on 22 endpoints (``res_ready`` into the collector's clock
       gate enables)
     - -17.6 ps on 18 endpoints (the weight port's skid read pointer into
       the write buffers); outputs -82.5 ps on ``scan_out[14]``, ``[12]``
       and ``[15]``
   * - Hold at FF
     - -6.0 ps on 25 endpoints in the activation distributor
     - -8.9 ps on 33 scan inputs (28 in the collector); -2.8 ps at TT on 4
   * - Slew
     - 61 pins over at SS, worst 449 ps
     - 11 pins over at SS, worst 332 ps; 4 at TT
   * - Clock slew at TT
     - 49.3 ps
     - 163.4 ps on the 7 flops of one leaf net
   * - Port skew at SS
     - 50.5 ps on 9 registers
     - 29.0 ps, passes
   * - Routing markers
     - 3
     - 5, all at tile edges
   * - DRC (456 of 2,280 windows)
     - not run
     - no judged marker, the GDS holds every wire of the database
   * - Static IR drop
     - 1.83% VDD, 1.77% VSS
     - 1.35% VDD, 1.44% VSS
   * - Power at TT, workload
     - not run
     - 342.6 mW
   * - Bench, coverage, mutants, gate-level simulation
     - not run
     - pass; lines 99.7%, branches 99.7%; mutants 93.3% and 85.0%

The sign unpackers' paths, which the new mapping made longer, hold setup
by +11.0 ps at SS (+64.8 ps before). The scan shift simulation
(``make scan-flush-top``) passes on all 24 chains of the final netlist,
124,429 flops through the 16 tiles.

Own checks
----------

``make own-timing`` on this build, after the sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing through the tiles
     - setup -85.2 ps at SS and hold -8.9 ps at FF, the paths that sign-off
       names; every tile-to-tile hop holds by at least 71.9 ps at FF, the
       feeder hops by 37.8 ps and the collector hops by 16.3 ps
   * - Models against flat timing
     - 26,136 pin checks a session, one port reference in both views; SS
       within -11.3 to +9.1 ps, FF one pin over (``u_tile_3_3/east_rst``
       setup, +17.3 ps), the same in shift
   * - Clock tree
     - 124,345 registers, latest 527.3 ps at SS, skew 121.7 ps against
       100 ps (149.6 ps on the first routed build); tile insertion 233.7 ps
   * - Cell mix
     - SLVT 10.5% of the top's 59,047 routed logic cells
   * - Scan inputs
     - every scan input reaches SI pins alone, whose SE is ``scan_en``
       through buffers

What is left and why
--------------------

- The scan outputs of tile 3_3 run 430 um to their ports on the south edge
  after the tile's own 494 ps from its clk pin. Global route saw -32 ps;
  extraction gives -82.5 ps.
- The setup and slew misses are on wide fanouts in the west strip (the
  skid read pointer drives the eight write buffers). Global route held
  them within the repair's margins, so its estimate of these nets is still
  short of the routed wire.
- Hold now misses on scan inputs, which kept the flow's 5 ps of margin.
  The functional paths, which got 15 ps, all pass.
- The leaf clock net with 163 ps of slew was routed around the crowded
  activation distributor, about 200 um for flops 25 um apart.
- A repair after routing needs an ECO route that routes only the changed
  nets; the one tried in ``top-route-3`` did not.

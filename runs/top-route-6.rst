Top level, setup repair on the placement and a trial of repair after routing
============================================================================

This build runs the top again from placement. Synthesis, the floorplan, the
RTL and the tile are unchanged from ``top-route-5``. The flow ran with
``make top-route NUM_CORES=10 TOP_TILE_DEPS=`` and then
``make top-final NUM_CORES=10 TOP_TILE_DEPS=``.

The changes were:

- after the resizer's design repair on the placement, a setup repair on
  placement wires with a 10 ps margin (``place_repair.tcl``, commit
  ``2d0ce9c``);
- ``make top-placed-timing``, which holds the top's own paths on the placed
  top to -50 ps, with a self-test, both in CI (commit ``bdea847``);
- a repair stage on the extracted routed top, tried inside the route stage
  and then taken out again (``eco.tcl``, commits ``e573468`` and
  ``5c8a95f``; below);
- the finish draws a wire within the pins of each chain hop between abutted
  tiles (``abutment.tcl``, commit ``302bd7b``);
- functional mode leaves the scan outputs' setup untimed, with a proof on
  the layout (``func.sdc``, ``make scan-outputs``, commit ``3b21dad``).

Placement
---------

On the placement of ``top-route-5`` the top's own paths reached -54.7 ps at
SS with ideal clocks, 4.7 ps past the bar of -50 ps. The worst was feeder
0's sign state into its bitmap read pointer, followed by the activation
distributor's read select into feeder 0 (-46.4 ps) and the weight port's
skid read pointer into the write buffers (-36.0 ps). Synthesis and the
floorplan stage repair setup without wires, and the next repair came only
after the tree, so placement was timed with no repair for its wires.

The setup repair after ``repair_design`` resized 57 cells (17 up, 40 to a
faster threshold). A trial in a flow variant of its own, from the same
global placement, gave the same figures as this build:

.. list-table::
   :header-rows: 1

   * - ``make top-placed-timing``, SS, ideal clocks
     - ``top-route-5`` placement
     - This build
   * - The top's own paths
     - -54.7 ps (82 endpoints below zero among the 3,000 worst)
     - -14.7 ps (5 below zero): the activation read select into feeder 0
   * - Paths to and from the tiles
     - 7 endpoints below zero
     - -71.2 ps (2 below zero)
   * - Paths to and from the ports
     - none below zero
     - +94.3 ps

``make top-placed-timing-selftest`` runs the same check on the global
placement before the resizer, where the top's own paths reach -93.0 ps
(feeder 1's tile model into its weight cut), and the check fails as it
must.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tree
     - 6,689 hold buffers
   * - Repair at global route
     - 990 buffers for slew, 461 hold buffers; with the tile clocks 11 slew
       buffers, 30 cells resized and 3 cloned for setup, 728 hold buffers
       on functional endpoints; setup -14.8 ps at SS (``scan_out[14]``,
       which the flow's SDC still times), hold +4.6 ps at FF
   * - Detailed route
     - 6 markers after the 60th pass, all at tile edges
   * - Final report (flow's extraction)
     - setup -30.9 ps at SS, hold -26.3 ps at FF with 672 endpoints below
       zero
   * - Finish
     - 1,269 clock nets renamed apart from their buffers; 5,640 chain hops
       given a wire within their pins

Repair after routing
--------------------

``eco.tcl`` extracts the routed top with the platform's via resistances,
repairs slew, setup at SS and hold at FF with small margins, and routes
again only the changed nets, the nets of the router's markers and clock
nets whose registers see more than 50 ps of slew.

Its extraction matches sign-off. On the database of ``top-route-5`` it read
setup -85.8 ps and hold -8.9 ps, against sign-off's -82.5 and -8.9 ps. A
first trial read the clock nets with no wire: the parasitics file names
each clock buffer's output net after the buffer, and read back, such a
net's inner nodes were taken for the buffer's pins. The clocks then reached
the registers about 180 ps early at SS and setup read -182.9 ps. The stage
now gives those nets the finish's ``_net`` suffix first.

Its repairs work. On this build's routed top, before repair, setup was
-30.9 ps at SS and hold -26.3 ps at FF, with 672 endpoints below zero, 925
below 4 ps and 4,007 below 10 ps. The worst hold paths run from the weight
and activation ports into the skid buffers' flops. The stage put 8 buffers
on 20 slew nets, resized 13 cells and split one load for setup, and put 666
hold buffers on the 925 endpoints; 689 cells were new, resized or moved,
and 1,396 nets were to be routed again.

Its detailed route failed, both times:

- In a session of its own, on a copy of the routed database of
  ``top-route-5``, the router assigned tracks to every net, with or without
  the kept nets' guides, and stood at 704,000 violations a tenth of the way
  into its first pass. The trials were stopped.
- Inside the route stage's session, after the first detailed route, it
  again assigned tracks to every net (297,472 vertical wires against
  274,438 in the first route), ended its first pass at 190,119 violations,
  and stopped with ``DRT-0206`` (connectivity) on 312 clock nets, each one
  that the stage had renamed. The stage's database before its repairs,
  ``5_2_route_pre_eco.odb``, written in that session right after the first
  detailed route, became the route stage's ``5_2_route.odb``, which is
  what the stage writes without the hook. The route stage's digest was
  written for the flow without the hook.

The next trials are to rename the clock nets back once the parasitics are
read, and to route the changed nets with every other net held as a special
net. Until one works, the flow repairs only up to global route.

Sign-off
--------

``signoff run -j 6 signoff/taa_array.toml --record`` on this build (flow of
commit ``5c8a95f``), which wrote its figures to ``runs/signoff.csv``::

  SIGNOFF OPEN taa_array (not signed off): 25 passed; open: routing, slack,
  clocks, electrical

A first run on the same layout was stopped: its GDS had lost the routing's
vias (LVS: 59,470 of 65,181 nets open), because the KLayout technology file
of the build folder still named the LEF of a flow variant that had since
been deleted. The GDS was streamed again with a technology file written
afresh, and the run above is on that GDS. A build from an empty folder
writes the file anew.

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-route-5``
     - This build
   * - Setup at SS
     - -17.6 ps on 18 endpoints; outputs -82.5 ps on ``scan_out[14]``,
       ``[12]`` and ``[15]``
     - -16.9 ps on 25 endpoints (the activation read selects into feeder
       0's chain data, and the weight port's skid read pointer into the
       write buffers); the scan outputs are no longer timed for setup in
       functional mode
   * - Hold at FF
     - -8.9 ps on 33 scan inputs; -2.8 ps at TT on 4
     - -17.2 ps on 93 endpoints: 59 from the input ports into the skid
       buffers' flops (``wt_dest[0]`` -17.2 ps, ``act_data`` -7.3 ps) and
       34 scan inputs (-9.2 ps); -10.0 ps at TT on 7, -4.6 ps at SS on 2
   * - Slew at SS
     - 11 pins over, worst 332 ps; 4 at TT
     - 6 pins over, worst 339 ps; none at TT
   * - Clock slew at TT
     - 163.4 ps on 7 flops of one leaf net
     - 74.3 ps on 3 flops of one leaf net in the same place
   * - Port skew at SS
     - 29.0 ps
     - 31.7 ps, passes
   * - Routing markers
     - 5, at tile edges
     - 6, at tile edges
   * - Parasitics
     - 5,640 chain hops without parasitics (``tool:`` row)
     - passes
   * - DRC (456 of 2,280 windows), LVS
     - pass
     - pass
   * - Static IR drop
     - 1.35% VDD, 1.44% VSS
     - 1.40% VDD, 1.41% VSS
   * - Power at TT, workload
     - 342.6 mW
     - 342.4 mW
   * - Bench, coverage, mutants, gate-level simulation, equiv, structure,
       crossings
     - pass
     - pass; lines 99.7%, branches 99.7%; mutants 93.3% and 85.0%

Hold got worse. Global route saw +4.6 ps at FF, and the routed top misses
on paths from the activation and weight ports into the skid buffers' flops,
whose clocks the routed leaf nets deliver later than the estimate did. The
repair after routing had mended all of them (925 endpoints under 4 ps, 666
buffers) but could not route its changes.

The scan shift simulation (``make scan-flush-top``) passes on all 24 chains
of the final netlist, 124,429 flops through the 16 tiles. ``make
top-check`` passes but for the SRAM rule on bitmap SRAMs 1 to 3, as before.
``make scan-outputs`` passes on all 24 scan outputs.

Own checks
----------

``make own-timing TIMING_THREADS=4`` on this build, after sign-off, on its
netlists and parasitics:

- flat timing through the tiles gives sign-off's figures: setup -16.9 ps
  at SS, hold -17.2 ps at FF (func and shift). Every tile-to-tile hop holds
  by at least 71.8 ps at FF, the feeder hops by 52.0 ps, and the hops into
  the collector by 4.6 ps (tile 3_3) to 19.9 ps;
- the tile models against flat timing: 26,120 pin checks a session, all
  within 15 ps (SS -9.2 to +7.6 ps, FF -12.3 to +14.2 ps, both modes), so
  review finding R4 passes on this build;
- the clock tree: all 124,345 registers reached by 514.5 ps at SS, skew
  109.5 ps against 100 ps (fails; 121.7 ps on ``top-route-5``);
- the cell mix: 10.8% SLVT at the top, 21.8% in the tile;
- the scan inputs' and the scan outputs' proofs pass.

``make timing-selftest TIMING_THREADS=6`` then ran in full on this build
(14 minutes): each of its eleven bad inputs fails as it must, among them
the new one, an inverter before ``scan_out[14]``, which the scan outputs'
proof rejects.

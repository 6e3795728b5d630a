Runs
====

One row per run of the physical flow that decided something. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 30 ps of setup uncertainty on ``clk`` and
60 ps on ``hclk`` and 5% OCV, hold at the fast corner, both with ideal clocks
until a tree is built. Overflow is the global router's, and the DRC count
is the detailed router's. Each record is in the file named in the first
column.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``lanes-sizing``
     - tile, 12 to 16 lanes
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 4,788 to 5,286
   * - ``tile-place-1``
     - tile, 12 lanes
     - detailed placement
     - +72.0
     - 0
     - -29.8
     - not routed
     - not routed
     - 4,788 (synthesis)
   * - ``top-place-1``
     - top
     - detailed placement
     - -186.5
     - -10,772
     - +13.1
     - not routed
     - not routed
     - 10,237 (own cells)
   * - ``tile-grt-trial``
     - tile, 13 lanes
     - global route
     - 0.0
     - 0
     - 12 violations
     - 0
     - not routed
     - 42,235 cells
   * - ``tile-place-2``
     - tile, 13 lanes
     - detailed placement
     - +63.9
     - 0
     - -24.2
     - not routed
     - not routed
     - 5,598
   * - ``top-place-2``
     - top, run 6
     - detailed placement
     - -56.1
     - -730
     - -11.2
     - not routed
     - not routed
     - 10,015 (own cells)
   * - ``top-place-3``
     - top, run 7
     - detailed placement
     - -181.1
     - -2,971
     - -3.8 (slow corner)
     - not routed
     - not routed
     - not measured
   * - ``top-place-4``
     - top, feeder changes (run 6)
     - detailed placement
     - -61.4
     - -380
     - not timed
     - not routed
     - not routed
     - not measured
   * - ``top-place-5``
     - top, keep-outs in the SRAM columns, four trials and one flow run
     - global route
     - +9.9 (own paths, placed)
     - not measured
     - not timed
     - 16 in 2 gcells
     - not routed
     - 8,536 (own cells)
   * - ``tile-route-1``
     - tile, 13 lanes
     - GDS and full sign-off
     - +39.2
     - 0
     - -4.5
     - 0
     - 0 (router), DRC pass
     - 6,271 (44,223 cells)
   * - ``tile-route-2``
     - tile, ECO after fill
     - GDS and full sign-off
     - +40.4
     - 0
     - +3.0
     - 0
     - 0 (router), DRC pass
     - 6,306 (44,694 cells)
   * - ``tile-eco-trial``
     - tile, repair after routing on a copy, 930 nets routed again
     - GDS, partial sign-off
     - +39.7
     - 0
     - +3.3
     - 0
     - 252 (router, rule spacing only), DRC pass
     - not measured
   * - ``top-route-1``
     - top, repair at global route (run 19)
     - global route
     - -6.4
     - -15.6
     - -80.4
     - 2 grid cells
     - not routed
     - not measured
   * - ``top-route-2``
     - top, routed (run 21)
     - GDS and full sign-off
     - -108.4
     - -742
     - -65.0
     - 2 grid cells
     - 8 (router)
     - 47,532 own cells (synthesis)
   * - ``top-route-3``
     - top, ECO stage after routing
     - GDS and full sign-off
     - -41.9 (-64.4 on ``scan_out[15]``)
     - -178
     - -3.4
     - 0
     - 2 (router); about 50,000 deck markers after the ECO's route
     - 47,345 own cells (synthesis)
   * - ``top-route-4``
     - top, repair at global route with the tile clocks
     - GDS and sign-off without DRC
     - -60.4
     - -216
     - -6.0
     - 0
     - 3 (router and sign-off)
     - 47,345 own cells (synthesis)
   * - ``top-route-5``
     - top, from synthesis: AO22 sign unpackers, result pins, grid, margins
     - GDS and full sign-off
     - -82.5 (scan outputs), -17.6 inside
     - -236
     - -8.9
     - 0
     - 5 (router and sign-off); DRC deck 0
     - 42,310 own cells (synthesis), 9,287 um2
   * - ``top-route-6``
     - top, from placement: setup repair on the placement; repair after
       routing tried and taken out
     - GDS and full sign-off
     - -16.9 (-14.7 placed, own paths, ideal clocks)
     - -177
     - -17.2
     - 0
     - 6 (router and sign-off); DRC deck 0
     - 42,310 own cells (synthesis), 9,195 um2
   * - ``top-route-7``
     - top, finish again on the routed top of ``top-route-6`` with the
       repair after routing as its first step
     - GDS and full sign-off
     - -17.8
     - -64
     - -5.9
     - 0
     - 20 (router); sign-off's routing check killed for memory, run again
       on its own; DRC deck 0
     - 42,310 own cells (synthesis), 9,289 um2
   * - ``top-route-8``
     - top, finish again on the routed top of ``top-route-6`` with the
       repair after routing in two rounds
     - GDS and full sign-off
     - -6.3
     - -10
     - +6.0
     - 0
     - 24 (router, 10 of them the ``hclk`` root's rule spacing); sign-off's
       routing check 4; DRC deck 0
     - 42,310 own cells (synthesis), 9,293 um2
   * - ``top-place-6``
     - top, from the floorplan: register tree 25 ps ahead of the tiles' port
       registers, routing keep-outs at the chain ends
     - detailed route, stopped there
     - -83.9 (scan outputs); functional +20.1 (global route)
     - -1,078
     - +4.8
     - 0
     - 0 (router)
     - 42,310 own cells (synthesis)
   * - ``tile-route-3``
     - tile, from an empty build folder, repair after routing on only the
       nets that it touched
     - GDS and full sign-off (SIGNOFF PASS)
     - +39.7
     - 0
     - +3.3
     - 0
     - 0 (router before the finish; 252 on the root nets' rule after it);
       DRC deck 0
     - 44,693 placed cells, 6,306 um2
   * - ``top-route-9``
     - top of the release build, from synthesis on the tile of
       ``tile-route-3``: register tree lead, chain-end keep-outs
     - detailed route; the finish stopped twice in the repair after
       routing (signal 11 in round 2, then RSZ-0074 in round 3), and its
       fifth start is the release's (``release-1.0``)
     - -40.4 (scan outputs, global route); functional +20.1
     - -91
     - -18.3 (global route)
     - 0
     - 4 (router, one net at tile 2_3's east edge)
     - not counted yet
   * - ``release-1.0``
     - both levels of the release build: the tile of ``tile-route-3``, the
       top of ``top-route-9`` with its finish on commit ``9a1de3b``
     - GDS, full sign-off of both levels, hand-off views
     - +20.5 (top), +39.7 (tile)
     - 0
     - +5.0 (top), +3.3 (tile)
     - 0
     - 18 (router, top: 12 on the ``hclk`` root's rule spacing, 4 shorts
       of one net with tile 2_3's abstract obstruction); sign-off's routing
       check 0; DRC deck 0
     - 60,158 placed cells, 9,413 um2 (top); 44,693, 6,306 um2 (tile)
   * - ``top-finish-1``
     - top: the release build's route with the finish of commit
       ``92859b7`` (clock taps balanced on the extraction, tile outputs
       over 4 fF buffered at their pins)
     - GDS, full sign-off
     - +17.7
     - 0
     - +2.7
     - 0
     - 18 (router, as on ``release-1.0``); sign-off's routing check 0; DRC
       deck 0
     - 60,665 placed cells, 9,456 um2

Top level, repair at global route
=================================

The top's first global route (run 16's first step, on the tree of
``top-cts``) had no overflow, but its worst setup path was at -172 ps: the
chunk buffer's read select fans out through four buffers to 256 ``OAI22x1``
gates, and the gate for feeder 0 drove 34 fF of wire to the feeder at 550 ps
of slew. The route stage had no repair, because the flow's repair after
global route routes each change incrementally and the tile clk pins are off
their nets at that point (``flow/taa_array/route_open.tcl``).

We tried three ways of repairing at this step, each from the same tree, with
``NUM_CORES=6``:

- The flow's own repair (``SKIP_INCREMENTAL_REPAIR = 0``, run 16) met setup
  and hold on the top's own paths, then stopped in its last incremental
  route (``GRT-0232``) on two grid cells at x = 384.2 um, just inside the
  east edge of the tiles in column 3, where no horizontal layer is free.
- Repair, then a full global route of every net (run 17), cleared the
  overflow but detoured other nets and undid the repair: -116.8 ps, with
  slew up to 557 ps at ``u_feeder_0/chain_act_data[193]``.
- Repair with incremental routing and overflow allowed, in
  ``flow/taa_array/route_guides.tcl`` (run 19), kept the repair and left the
  same two grid cells over by one track each for the detailed router.

Joining the tile clk pins to their nets ahead of the repair (run 20) stopped
the repair (``EST-0104 inconsistent parasitics state``), since those nets
have no global route to the pins.

.. list-table::
   :header-rows: 1

   * - Figure, global-route parasitics
     - Before repair
     - Run 19
   * - Setup WNS at SS, ``clk``
     - -172.2 ps (feeder 0 act data)
     - -6.4 ps (``u_tile_2_0/west_scan_in[1]``); top's own paths +0.2 ps
   * - Setup TNS at SS
     - -2,210 ps
     - -15.6 ps
   * - Hold WNS at FF, ``clk``
     - not reported
     - -80.4 ps (``u_res_collect/in_data[1][15]``), TNS -7,324 ps
   * - Cells added
     -
     - 345 buffers (slew), 11 (setup), 494 (hold)
   * - Overflow
     - 0
     - 2 grid cells, one track each

The remaining hold misses are on the results from the tiles into the
collector, which the repair did not time. On ``u_res_collect/in_data[1][15]``
the tile's clock pin reads 46.7 ps early here, because its net has no global
route to the pin (183.9 ps against 230.6 ps on the placement estimate), and
the collector's clock reads 40 ps late, because the global route of
``clk_register_east_2_1`` crosses the tiles in column 3 only through the
channels and its wire to one tap takes 103.0 ps against 49.6 ps estimated.
Detailed routing and extraction will show how much of the miss is real.
Not run: the flow's own repair with the pins joined.

Tile, repair after routing without routing the whole tile again
===============================================================

The tile's finish used to drop every signal wire after its repairs and route
the whole tile again (``tile-route-2``), because the router, started afresh,
took every existing wire for unrouted. The second route then changed the
parasitics that the repairs had been made on. The top's repair after routing
found the cause on the flow's ``gcd`` example (``top-route-7``): the router
keeps a net's wires only after an earlier call in the same session has seen
them. The tile's ``eco.tcl`` now works as the top's does, with the router
calls shared in ``flow/common/eco_route.tcl``:

1. a first detailed route with no work in it (``eco_route_start``);
2. extraction, port buffers, slew and hold repair as before;
3. legalisation of the new and resized cells alone, each with one site
   clear on either side;
4. the wires of their nets destroyed, incremental global route, and the
   router's own schedule stepped by hand over the unrouted nets
   (``eco_route``).

The trial ran on a copy of the routed tile of ``tile-route-2`` (same
``5_route.odb``) with the ORFS ``finish`` target at ``NUM_CORES=4``, on the
flow of this commit. Sign-off then ran on the copy with its own
configuration file pointing at the copy's results:
``signoff run -j 3 ... --only routing,drc,slack,clocks,electrical,parasitics,equiv,lvs``.
It ended ``SIGNOFF PARTIAL taa_tile_trial (not signed off): 8 passed``.

The repairs were those of ``tile-route-2``::

  Found 4 slew violations ... Inserted 4 buffers in 4 nets
  Found 458 endpoints with hold violations ... Inserted 464 hold buffers
  eco: 470 new or resized cells, 930 nets to route again

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - ``tile-route-2`` (whole tile routed again)
     - Trial (930 nets routed again)
   * - setup slack, SS
     - +40.4 ps
     - +39.7 ps
   * - hold slack, FF
     - +3.0 ps
     - +3.3 ps
   * - routing, DRC, LVS, parasitics, clocks, electrical, equivalence
     - pass
     - pass
   * - wire length
     - 302,652 um
     - 302,761 um
   * - finish stage
     - 55 min at 6 threads
     - 71 min at 4 threads

The router's first call found 252 markers on the routed tile, where the
route stage had left none, and every later pass left the same 252. All are
M1 and M2 spacings on clock root nets (``clknet_0_*``), which carry the tree
builder's double-spacing rule, against the rails and their own pins. Sign-off
holds those nets to the technology's spacing and finds nothing
(``routing`` notes: nets with a non-default rule were held to the LEF's
spacing, not to that rule's), and the deck passes. The same kind of marker
stands at the top's ``hclk`` root. The stage does not route those nets
again, since a new route gives the same markers.

Not run on the trial: the bench, gate-level simulation, power and IR drop,
the tile's views and the top against them. The tile of record stays the one
of ``tile-route-2`` until the next full build, which makes the tile with
this stage.

Top level, clock lead and chain-end keep-outs, to detailed route
=================================================================

Three changes were made for the open items of ``runs/top-route-8.rst`` and
tried from the floorplan to global route before the full build:

- The top's register tree is balanced to reach the flops that face the
  tiles 25 ps before the tiles' port registers (``TOP_CLOCK_REGISTER_LEAD``
  in ``clock.tcl``), where it was balanced to the same edge.
- M7 is kept clear from 0.2 um outside to 1 um inside the west edge of each
  chain's first tile and the east edge of its last, and M2 for 0.05 um
  outside them (``route_open.tcl``).
- The repair after routing runs up to three rounds, and stops early when a
  round starts with no setup, hold or slew miss (``eco.tcl``).

Cause
-----

Block clock skew. On ``top-route-8`` the top's own flops spread from 437.9
to 505.2 ps at SS and the tiles' registers from 405.0 to 460.6 ps, so the
top's latest flops set the block's 100.2 ps. The balance step had put one
delay buffer in front of the top's register tree, because the facing flops
were estimated 22.3 ps ahead of the tiles' port registers. Those flops are
at the tiles' hops, where the collector's hold margin was the smallest of
any hop (14.3 ps at FF) and the feeders' setup the smallest (93.6 ps at SS).

Routing. Of sign-off's four markers, three were M6 shorts with the tiles'
obstruction at the chain ends. In the routed DEF, ``link_act_data[2357]``
runs on M7 at x = 54.80 um, 0.01 um west of tile 2_0, and
``chain_res_valid[2]`` on M7 at x = 384.912 um, 0.16 um inside tile 2_3.
The M6 landing of each M6-M7 via lies in the tile's M6 obstruction. The
fourth is an M2 jog of ``u_res_collect/_00089_`` whose end stands 9 nm from
the tile's M2 obstruction at its east edge.

Setup. The second round of the repair after routing mended the last path,
and its own route lengthened that path's net again to -6.3 ps. Nothing
extracted the top after that route.

Trial
-----

``make top-route TOP_TILE_DEPS= NUM_CORES=4`` on the views of the routed
tile of ``runs/tile-route-2.rst``, stopped at the start of detailed
routing. Placement is that of ``top-route-6`` again (the same 60 taps,
6,690 hold buffers against 6,689).

::

    clock: tile port registers at 559.1 ps, the 1805 top flops facing them at 536.8 ps, 22.3 ps before them
    clock: clk at the slow corner, 12601 flops from 486.1 to 536.8 ps, mean 504.6 ps
    route: 16 routing keep-outs on M7 and M2 at the chains' west and east ends
    [INFO GRT-0096] Final congestion report:
    Total          7811063       1249574           16.00%             0 /  0 /  0
    route: slow setup worst slack -83.9 ps, total negative slack -1078.3 ps
    route: fast hold worst slack 4.8 ps, total negative slack 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-6``
     - This trial
   * - Facing flops against the tiles' port registers, estimate at SS
     - 1.8 ps later, after one delay buffer
     - 22.3 ps earlier, no delay buffer
   * - Global route overflow
     - 0
     - 0
   * - Setup at global route, SS
     - -14.8 ps (``scan_out[14]``)
     - -83.9 ps (``scan_out[14]``); the worst functional register endpoint
       +20.1 ps
   * - Hold at global route, FF
     - +4.6 ps
     - +4.8 ps

The worst setup endpoints at global route are ``scan_out[14]`` and
``scan_out[15]``, which the flow's constraints time and sign-off leaves
untimed in functional mode (``make scan-outputs``), and three scan enable
pins of the register block under the flow's maximum delay, which sign-off
holds constant in functional mode. Their figures were not compared with
``top-route-6``, whose log of this stage was not kept.

Detailed route
--------------

The route stage then ran alone on that global route (ORFS ``do-5_2_route``,
``NUM_CORES=6``, at low priority beside the release build). It took 63.5
minutes and 24.1 GB, and ended with no marker:

::

    [INFO DRT-0195] Start 32nd stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

``top-route-6`` had ended this stage with 6 markers after its last pass,
all at the tiles' edges.

Not checked here
----------------

The repair after routing, the GDS and sign-off were not run on this trial.
What the lead does to the routed clock, and whether the repair's own
routing keeps the chain ends clean, is for the next full build to show.

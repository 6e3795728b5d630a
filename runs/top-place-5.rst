Top level, keep-outs in the SRAM columns
========================================

``make top-check`` failed its SRAM rule on every top build: the cells on
the pins of bitmap SRAMs 1 to 3 were centred west of the SRAMs' pin edge,
which faces east towards the feeders. An earlier try with a fence for each
chain's feeder stopped the global placer (``GPL-0305``, RePlAce diverged at
newStepLength), a known weakness of its region support. Here we looked at
where those cells are before choosing another means.

Cause
-----

On the placement of ``top-route-6`` we listed, for each SRAM, the cells on
its pins (the clock aside) by unit and side. Bitmap SRAM 1, whose pin edge is
at x = 23.85 um:

.. list-table::
   :header-rows: 1

   * - Pins
     - Unit
     - West of the pin edge
     - East of it
   * - ``rd_out``
     - feeder 1
     - 263 cells, centred at 11.1, 163.4 um
     - 496 cells, centred at 30.4, 178.2 um
   * - ``wd_in``
     - weight fill and the pin buffers
     - 53 cells, centred near 16.7, 264 um
     - 75 cells, centred near 27, 230 um

The cells west of the edge are not beside the SRAM but in the gaps between
the bitmap SRAMs, above and below them. The feeder strip between the two
columns is 10 um wide, and the placer spread each feeder's read logic and
the write buffers into those gaps, about 1,100 um2 of cells in all (feeders
710, weight fill 280). The write buffers' data nets then run round the
SRAMs, and the worst path of the top (weight skid read pointer into the
write buffers) is one of them.

Trials
------

Each trial placed the top from synthesis in a scratch copy of the build
with ``NUM_CORES=3`` or 4, on the synthesized netlist of ``top-route-6``,
and was judged by ``check_floorplan.tcl`` and ``placed_timing.tcl`` on its
``3_place.odb``. The placed timing is the top's own paths at SS with ideal
clocks; the tile paths stayed near -75 ps in every trial, as before.

.. list-table::
   :header-rows: 1

   * - Keep-outs
     - SRAM rule
     - Own paths, placed
   * - none (the flow of ``top-route-6``)
     - bitmaps 1 to 3 west of their edge
     - -14.7 ps
   * - bitmap column gaps blocked
     - bitmaps pass; signs 1 and 3 centred 0.6 and 2.3 um east of their
       west-facing edge
     - +9.9 ps
   * - and the sign column gaps at 40% density for global placement
     - all pass
     - -75.6 ps (feeder 0's tile model into its weight reader), 7,660 cells
       in the channels
   * - the same at 70%
     - sign 1 centred 3 um south of its chain
     - -7.9 ps
   * - the same at 55%
     - sign 1 centred 4.5 um south of its chain (142.4 um, chain 1 starts at
       146.9 um)
     - +9.9 ps

A partial blockage left in place broke the detailed placer's check
(``DPL-0033``, ``Placed in rows check failed (315)``, all of them taps inside
the partial blockage), so the trials removed the sign column's keep-outs
after global placement (in ``scan.tcl``, commit ``2880ca2``). The bitmap
column's were hard blockages and stayed.

Global route
------------

The 55% setting then ran through the flow's own stages in a scratch build
folder at ``NUM_CORES=12`` (commit ``b53c2c7``). Its placement was the same
as the trial's (sign SRAM 1 centred at 142.4 um, 5,346 cells in the
channels), and the clock tree balanced as before. Global route stopped
(``GRT-0116``) with 16 overflows in two gcells at the east edge of tile 2_3
(x = 384.2 to 384.8 um, y = 387.0 to 397.9 um), on the collector's net
``u_res_collect/_07756_``. Its congestion fell from 55 gcells after five
extra iterations to 2 after twenty and stayed there to the thirtieth. The
previous placement needed ten extra iterations to reach no overflow. The
spot is in the collector strip, where sign-off's routing markers at tile
2_3 also stand, not in the west strip that the keep-outs change. The
keep-outs move the global placement as a whole, and this one leaves the
collector's corner at tile 2_3 slightly fuller.

Result
------

The keep-outs mend the three bitmap SRAMs and take the top's own placed
paths from -14.7 to +9.9 ps, but the top's global route does not close with
them, so they are not in the flow. The SRAM rule stays in
``signoff/pending`` with the figures of the build of record. A next attempt
needs room at the collector's corners first (the east edges of the last
tiles), where both the overflow and the routing markers stand.

Not run on these placements: detailed routing and sign-off.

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
the partial blockage), so the sign column's keep-outs are removed after
global placement (``scan.tcl``). The bitmap column's are hard blockages and
stay.

Result
------

The flow now blocks the gaps of the bitmap column and keeps the sign
column's gaps to 55% in global placement (``macros.tcl``,
``TOP_SIGN_GAP_DENSITY``). That mends the three bitmap SRAMs and takes the
top's own placed paths from -14.7 to +9.9 ps. The cells of sign SRAM 1 stay
a few microns south of chain 1 in every trial, where feeder 1's sign reader
sits in the channel between chains 0 and 1. The SRAM rule stays in
``signoff/pending`` for that.

Not run on these placements: the clock tree, routing and sign-off. The next
full build is the first to route them.

Top level, repair after routing in two rounds
=============================================

This build keeps the routed top of ``top-route-6`` and ``top-route-7``
(placement, tree, global and detailed route unchanged) and runs the finish
again with the repair after routing of commit ``a2b6b16``. The RTL, the
synthesized netlist and the tile (``tile-route-2``) are unchanged.

Cause
-----

``top-route-7`` left setup 17.8 ps short at SS on five write-buffer
endpoints and hold 5.9 ps short at FF on one scan input. Two causes showed
in the flow's own log of that repair:

- The setup repair's worst endpoint was ``scan_out[15]`` (-30.9 ps),
  which the flow's SDC times against the functional clock but sign-off
  leaves untimed for setup outside shift (``make scan-outputs`` proves each
  scan output a scan flop's output through buffers). The repair cannot mend
  that port, and its worst slack stays there whatever else it does.
- The repair's own second route made some repaired nets longer again, and
  routed the leaf clock net whose driver it had enlarged after hold had
  been repaired against the old clock.

A first run of the two rounds, without the first fix, showed the first
cause at work: in its second round the extraction had the write buffers at
-17.8 ps, but the repair ended at ``scan_out[15]`` (-34.0 ps) with only
the two scan outputs counted as failing, and changed one cell. It was
stopped there. With the scan outputs left out, the second round of this
build counted the functional endpoints (-11.3 ps) and mended them in its
own timing.

Fix
---

- ``eco.tcl`` sets the scan outputs false for setup during the repairs, as
  sign-off's functional mode leaves them.
- The repair runs in rounds (``TOP_ECO_ROUNDS = 2``), each on a new
  extraction of the routed top: extract, repair slew, setup and hold, route
  again what changed.
- A clock net is routed again only when its driver was changed, so the
  second round leaves the tree alone.
- Nets with a non-default rule (the two ``hclk`` root nets) are no longer
  routed again for their markers. Their markers are the tree builder's
  double spacing against the rails, which the deck does not ask for and
  sign-off does not find (its routing check holds such nets to the LEF's
  spacing); routing them again only gave the same markers.
- The router's first call and its stepped schedule moved to
  ``flow/common/eco_route.tcl``, which the tile's finish uses too
  (``tile-eco-trial``).

A second start with ``make top-final`` began with the floorplan and the
placement, because the SRAM column keep-outs (``top-place-5``) had been
written into the flow files in the meantime, and it was stopped in detailed
placement. The finish then ran as ``do-finish`` and ``do-gds`` of the ORFS
Makefile on the routed database of this build folder, at ``NUM_CORES=12``:
``6_1_fill`` took 93.8 minutes (two rounds), the final report 6.6 minutes.

What the stage did
------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Before it (flow's extraction)
     - Repairs
     - Routed again
     - Router markers after its last pass
   * - 1
     - setup -16.9 ps at SS, hold -26.3 ps at FF (672 endpoints below 0)
     - 8 buffers for slew on 20 nets; 37 setup endpoints (26 cells
       resized, 1 load split); 1,267 hold buffers for 1,453 endpoints; the
       slow leaf clock net of the activation distributor got a BUFx16f
     - 1,302 cells, 2,601 nets
     - 20 (1,783, 167 and 46 after the first three passes)
   * - 2
     - setup -11.3 ps at SS (``u_feeder_0/chain_act_data[252]``,
       write buffers at -6.5 ps), hold -5.9 ps at FF (2 endpoints)
     - 2 buffers for slew; setup mended at repair time by 1 cell resized and
       1 pin swap; 65 hold buffers for 63 endpoints
     - 68 cells, 138 nets
     - 24 (221 after the first pass): 10 at the ``hclk`` root, 14 at the
       edges of tiles 2_0 and 2_3

The flow's final report then read setup -35.5 ps at SS on ``scan_out``
(untimed for setup at sign-off) and hold +6.0 ps at FF.

Sign-off
--------

``signoff run -j 12 signoff/taa_array.toml --record`` on this build, which
wrote its figures to ``runs/signoff.csv``::

  SIGNOFF OPEN taa_array (not signed off): 27 passed; open: routing, slack;
  not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-route-7``
     - This build
   * - Setup at SS
     - -17.8 ps on 5 endpoints, 64.4 ps in all
     - -6.3 ps on 2 endpoints, 10.0 ps in all, the same path
       (``u_wt_fill/skid_read_ptr`` to ``g_dest[0].stored_data[49]``); TT
       +134.6 ps, FF +202.5 ps
   * - Hold at FF, TT, SS
     - -5.9 ps on 2 endpoints; +0.7 ps; +9.4 ps
     - +6.0 ps; +10.2 ps; +15.2 ps
   * - Slew, clock slew, port skew
     - pass (worst 314.8 ps); 40.8 ps; 31.3 ps
     - pass; 40.7 ps; 31.3 ps
   * - Routing (sign-off's check)
     - 4 markers (run on its own)
     - the same 4 markers at tiles 2_0 and 2_3
   * - DRC, LVS, parasitics, IR drop, power
     - pass; 1.41%; 342.6 mW
     - pass; 1.41%; 342.6 mW
   * - Function, coverage, mutants, gate-level simulation, equivalence
     - pass
     - pass (coverage 99.7% lines and branches, mutants 93.3% and 85.0%)
   * - Run time
     - about 80 minutes, routing check killed for memory
     - about 55 minutes, every check in the one run

The remaining setup path runs from the write buffer's select
(``u_wt_fill/_08574_``) through two buffers, the first of which takes 91 ps
for its input wire, to the data flop. The second round had mended it at
repair time, and its own route of 138 nets made that wire longer again.
Keep-outs in the SRAM columns (``top-place-5``) moved the write buffers
next to their SRAMs and took the top's own placed paths from -14.7 to
+9.9 ps, but the top's global route did not close with them, so they are
not in the flow.

Own checks
----------

On the same build, after sign-off's routing check (a first start beside the
routing check lost its timing sessions to the kernel's out-of-memory
killer, and sign-off was not touched):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make own-timing``, flat timing
     - func setup at SS -6.3 ps (sign-off's miss); hold at FF +3.0 ps in
       both modes; every tile-to-tile hop holds by 71.8 ps at least, the
       feeder hops by 52.0 ps, the hops into the collector by 14.3 ps
       (chain 0) to 19.8 ps (was 9.5 ps at worst)
   * - models against flat timing (R4)
     - every pin check within 15 ps: -9.2 to +7.6 ps at SS, -12.3 to
       +14.2 ps at FF, in both modes
   * - ``make clock-tree``
     - fails: 100.2 ps of skew over all 124,345 registers, latest 505.2 ps;
       tile insertion 233.7 ps, tile skew 48.0 ps
   * - cell mix, scan inputs and outputs
     - pass (SLVT 10.6% at the top)
   * - ``make scan-flush``, ``make xcheck``, ``make tile-check``
     - pass

The block's clock skew did not move, since neither round touched the tree
but the one leaf buffer of round 1. The earliest registers are inside tiles
0_3 and 1_3 (``u_weight_buf/pending_lane[407]``, 405.0 ps at SS), the
latest are the top's own flops: feeder 3's weight reader (505.2 ps), the
activation distributor (503.7 ps) and the collector (503.6 ps). The tiles'
registers lie between 405.0 and 460.6 ps and the top's own between 437.9
and 505.2 ps, so the top's latest leaves set the figure against the tiles'
earliest registers. Moving the top's register tree about 20 ps earlier would bring it
under 100 ps and give the collector's hops the same in hold margin, at the
cost of 20 ps of the feeder hops' 52 ps. That needs the tree built again
and was not tried.

Not run on this build: the placement checks of ``make top-check`` on the
placed database, which the next floorplan's trial (``top-place-5``)
replaced in the build folder before this finish ran. ``make top-check``
ran instead on the routed database
(``CHECK_DB=.../6_final.odb``), where fill cells count towards utilization
and the SLVT share: every item passed but the listed SRAM rule, which
finds bitmap SRAMs 1 to 3 as before.

Still open
----------

- setup, -6.3 ps on 2 endpoints (``taa_array:slack``);
- routing, 4 markers at the edges of tiles 2_0 and 2_3
  (``taa_array:routing``). At tile 2_0 the router runs
  ``link_act_data[2357]`` on the first M7 track inside the tile, and its
  M6-M7 vias land on the tile's M6 obstruction; the feeder's driver stands
  17 um south of its tile pin. The marker nets were routed again in both
  rounds and came back the same;
- block clock skew, 100.2 ps (``make clock-tree``);
- the SRAM rule on this build's placement (``top_check_srams``), for which
  the keep-outs of ``top-place-5`` were tried and withdrawn.

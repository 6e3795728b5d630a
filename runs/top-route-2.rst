Top level, routed and through sign-off
======================================

The global route of run 19 (``top-route-1``) went through detailed routing,
fill and GDS with ``NUM_CORES=10``. The tree, placement and netlist are those
of the placed top of RTL commit ``5f7c29b``. Detailed routing took 48 minutes
at a peak of 29 GB. It went from 19,080 violations after the first pass to
8 after the 64th, all where the tile clock nets drop from M7 onto the tiles'
clk pins on M6: seven M6 shorts against the tiles' obstruction (tiles 0_0,
0_1, 0_2, 2_0 and 2_3) and one V6 cut spacing.

The first sign-off run could not read the routed netlist, because the tree
scripts name each buffer's output net after the buffer and a Verilog module
holds one name space for both. The finishing stage now renames those 790
nets (``flow/taa_array/names.tcl``), which also let the flow's own SPEF
annotate the clock nets. The build then ran synthesis to the tree again by
accident (the tile's views had changed); the netlist it wrote is identical to
the one the routed top came from, and the routed database was finished from
``5_route.odb`` with the flow's ``do-`` steps.

The tile views read by sign-off are the ones of the new views script
(derated checks, early clock-to-output), written after the top was routed
with the old ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's final report
     - Sign-off (``build/signoff/taa_array``)
   * - Setup WNS at SS
     - -90.1 ps, TNS -715 ps
     - -108.4 ps (``scan_in[13]`` into ``u_tile_3_0/west_scan_in[1]``), 21
       endpoints; -47.8 ps on ``scan_out[15]``
   * - Hold WNS at FF
     - -65.0 ps, TNS -4,481 ps
     - -65.0 ps on 188 endpoints, the tiles' results into the collector
   * - Hold WNS at SS
     - -8.1 ps
     - -8.1 ps, 2 endpoints
   * - ``clk`` at the top's flops, SS
     - 430.2 to 557.8 ps, mean 469.9 ps
     -
   * - ``clk`` at the top's flops, FF
     - 305.4 to 419.9 ps, mean 341.4 ps
     - port registers' mean 341.4 ps, 11 of 1,165 more than 50 ps off it
   * - Tile clk pins
     - 236.8 to 257.0 ps at SS, from 150.7 ps at FF
     -
   * - Slew
     -
     - 210 pins over 320 ps at SS (weight fill write buffers' data, 431 ps);
       1,284 clock pins over 60 ps at TT, worst 228.7 ps
   * - Static IR drop
     -
     - 1.74% (VDD), 1.83% (VSS), against 2.0%

Sign-off passes lock, design, bench, coverage (99.7% lines and branches),
mutants, gatesim (synthesized and final netlists), equiv, placement, macros,
grid, power, IR, corners, constrained, exceptions and sdc. Structure and
crossings failed for lack of entries, which the configuration now has;
they pass on the same layout in a run of their own
(``--only structure,crossings``). Size (47,532 cells), slack, electrical,
clocks, routing, LVS (the two clk pin shorts), rtl, DRC and parasitics fail
and are listed in ``signoff/pending``, with record, since the top has no row
in ``runs/signoff.csv`` yet. The verdict line was::

  SIGNOFF FAIL taa_array (not signed off): 18 passed; failed: rtl, structure,
  crossings, routing, drc, lvs, parasitics, slack, clocks, electrical,
  record; open: size

DRC found 44,825 V6 spacing markers in the top grid's via stacks from M5 to
M8, which have no cut pitch, and 556 M6 width markers beside them, on the
456 of 2,280 windows that the deck ran on (the deck took 49 minutes).
Parasitics is a limit of the command, since the 5,640 nets it names are the
chain hops between abutted tiles, which have no wire.

No repair has been made on the routed top. On the worst hold path at FF,
tile 1_3's clock pin sees the edge at 150.9 ps and its result bit leaves at
348.3 ps by the model's earliest clock-to-output, while the collector's
register is clocked at 406.1 ps, 65 ps above the top's mean. The placement
estimate had these two level. The slew misses are on long nets that the
repair at global route saw with shorter wires.

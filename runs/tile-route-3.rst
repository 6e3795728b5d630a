Tile, built from an empty build folder with the repair after routing
====================================================================

The tile was built from synthesis to GDS in a fresh clone with an empty
``build/``, as the first half of the release build: ``make tile-handoff
NUM_CORES=8 SIGNOFF_CORES=8`` on commit ``25293ba``, whose tile inputs are
those of every later commit named here. Its finish is the repair after
routing of ``runs/tile-eco-trial.rst``, which routes again only the nets that
it touched. That method had run on a copy of the routed tile before, never
in a full build.

Flow
----

The whole build took 107 minutes: detailed route 46.4, the finish 29.3 and
its report 3.4. Detailed route ended with no marker. The finish's repair
changed 470 cells and routed 930 nets again, as in the trial:

::

    eco: 470 new or resized cells, 930 nets to route again
    eco: tile, router pass 7 0 3 8 0 8 0.95 3 1 leaves 973 markers
    eco: tile, router pass 7 -1 8 8 32 16 0.95 0 0 leaves 252 markers
    ...
    eco: tile, router pass 7 -6 8 128 128 800 0.99 0 0 leaves 252 markers

The 252 markers that remain lie on the tree builder's root nets
(``clknet_0_*``), whose non-default rule asks for double spacing. Sign-off's
routing check holds those nets to the LEF's spacing and passes them.

Sign-off
--------

``signoff run -j 3 signoff/taa_tile.toml --record``, beside the top's
build, in 33 minutes:

::

    SIGNOFF PASS taa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-route-2`` (whole tile routed again after its repair)
     - This build
   * - Setup, SS
     - +40.4 ps
     - +39.7 ps
   * - Hold, FF / TT / SS
     - +3.0 ps
     - +3.3 / +6.4 / +9.3 ps
   * - Wire length
     - 302,652 um
     - 302,761 um
   * - Power at TT, workload
     - 17.13 mW
     - 17.14 mW
   * - Insertion at SS, skew
     - 216 ps, 48 ps
     - 216.5 ps, 47.4 ps
   * - Static IR drop
     - 0.45%
     - 0.45%
   * - Router markers after the finish
     - 0 (whole tile routed again)
     - 252, all on the root nets' double-spacing rule

Views
-----

``make tile-handoff`` wrote the tile's models from the routed tile. The
top's build that followed brought the tile's placement up to date, which
stamped the placed database anew, and the models were then written again
from the placed tile, whose clock has no tree (1,247 fF on ``clk``, a
latest clock path of 2.5 ns). The top's tree builder then put 2.6 ns of
delay buffers in front of the top's register tree to match it, and that
build was stopped at the tree. The flow now takes the routed tile while no
stage's digest is newer than it, and writes the views again when their
source changes (commit ``1f9a49a``). The models were then written from the
routed tile with sign-off's extraction of each corner.

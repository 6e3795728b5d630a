Top level of the release build
==============================

The top of the build from an empty build folder, on the routed tile of
``runs/tile-route-3.rst``, run as ``make top-views NUM_CORES=12
SIGNOFF_CORES=12`` in the clone of that build. Its top inputs are those of
commit ``45d0a66``, with the register tree's lead, the chain-end keep-outs
and up to three rounds of repair after routing (``runs/top-place-6.rst``).
The finish has not completed yet: its second start ended in the third
round of the repair after routing, as below, and no GDS or sign-off exists
for this top.

A first start of this build read the tile's models from the placed tile
and was stopped at the tree (``runs/tile-route-3.rst``, section Views).
This one started again from synthesis once the views came from the routed
tile (commit ``1f9a49a``).

Tree
----

::

    clock: tile port registers at 559.0 ps, the 1805 top flops facing them at 538.7 ps, 20.3 ps before them
    clock: clk at the slow corner, 12601 flops from 480.8 to 527.5 ps, mean 501.9 ps
    clock: hclk at the slow corner, 102 flops from 78.1 to 80.2 ps, mean 79.2 ps

No delay buffer went in front of either tree, as in the trial. The tree
step inserted 6,708 hold buffers.

Global route
------------

No overflow (16.22% of the resources used). The stage took 64 minutes,
most of it in the hold repairs, which run on one thread:

::

    route: slow setup worst slack -40.4 ps, total negative slack -91.4 ps
    route: fast hold worst slack -18.3 ps, total negative slack -32.5 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 14 hold buffers.

The setup misses are ``scan_out[13]`` to ``[15]``, which sign-off leaves
untimed in functional mode; the worst register endpoint is +20.1 ps. The
last hold repair found 918 endpoints under its 5 ps margin, but the worst
of them, ``u_res_collect/in_data[1][55]`` (-7.4 ps, a hop from tile 1_3
into the collector), did not improve with any buffer that it tried, and
the repair kept 14 buffers. In the trial on the views of
``runs/tile-route-2.rst`` the same repair inserted 1,192 buffers and ended
at +4.8 ps. The worst hold endpoint, -18.3 ps, is the scan input of a flop
in feeder 2's sign store. The repair after routing repairs hold on the
extracted top, with 17 ps of hold uncertainty on the collector's flops.
Why the repair here could not mend the collector hop was not traced.

Detailed route
--------------

32 minutes at 12 threads and 25.7 GB, ending with 4 markers after the
60th pass, all on one net at the east edge of tile 2_3:

::

    violation type: Short
            srcs: inst:u_tile_2_3 net:net22276
            bbox = (383.7490, 324.0960) - (385.0740, 324.1200) on Layer M4
    violation type: Short
            srcs: net:VDD net:net22276
            bbox = (378.9970, 323.9680) - (383.7950, 324.0000) on Layer M6

The net drops from M7 onto M6 at x = 379.0 um, 6 um inside the tile and
beyond the keep-out's 1 um, and runs on M6 and M5 through the tile's
obstruction to its pin on M4. In the trial the same stage ended with no
marker. The repair after routing routes the nets of the router's markers
again.

Repair after routing, first start
---------------------------------

The finish's repair (commit ``45d0a66``) read the routed top at -54.2 ps of
setup and -26.5 ps of hold, with slew misses up to 444 ps in feeder 1, all
in the west strip:

::

    eco: round 1, before, slow setup worst slack -54.2 ps, total negative slack -573.2 ps
    eco: round 1, before, fast hold worst slack -26.5 ps, total negative slack -673.9 ps
    eco: 1472 new, resized or moved cells; 2863 nets to route again, 6 of them from the router's markers and 0 clock nets (round 1)
    eco: round 1, router pass 7 -1 8 128 128 800 0.99 0 0 leaves 23 markers
    eco: round 2, before, slow setup worst slack -109.7 ps, total negative slack -235.4 ps
    eco: round 2, before, fast hold worst slack 5.0 ps, total negative slack 0.0 ps

The first round's own routing of 2,863 nets left setup worse than it found
it (-109.7 ps, the write buffers' data again), and the second round's setup
repair took it to +11.8 ps. Its hold repair then stopped OpenROAD with
signal 11, 38 minutes into the stage, while it took 48 endpoints from
+4.2 ps towards the 6 ps margin:

::

    Signal 11 received
    Command terminated by signal 11
    make: *** [flow/taa_array/build.mk:50: top-final] Error 1

Rounds after the first now repair hold only where it misses (commit
``d804827``), and the finish was started again on the same routed top.

Repair after routing, second start
----------------------------------

Commit ``d804827`` ran the same two first rounds, and the second round left
hold unrepaired at +4.2 ps, changed 5 cells and routed 12 nets again, 11 of
them for the router's markers (28 router markers after it). The third
round started with setup and hold met, but with the slew misses that the
first round had left in feeders 0 and 1, and its slew repair stopped at
once:

::

    eco: round 3, before, slow setup worst slack 4.6 ps, total negative slack 0.0 ps
    eco: round 3, before, fast hold worst slack 5.0 ps, total negative slack 0.0 ps
    u_feeder_1/_812_/A                    320.00  444.06 -124.06 (VIOLATED)
    u_feeder_1/chain_act_data[58]$_DFF_P_/SI  320.00  394.51  -74.51 (VIOLATED)
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_feeder_3/u_weights/u_sign/_2831_/Y' and net 'u_feeder_3/u_weights/u_sign/_1603_' ...

The 444 ps pin was at the same slew before the first round, so the first
round's slew repair did not mend it; why was not traced. A later round whose
slew repair cannot start now ends the rounds with the last round's result
(commit of this record). That change has not run yet.

Later starts
------------

The third start, on commit ``d8525e9``, was stopped before it finished.
The fourth, on ``7d19583`` with the slew buffers, repaired the top
in two rounds (setup +20.5 ps, hold +5.0 ps, no slew miss) and ended the
rounds after the third round's extraction. That extraction had dropped
every wire's patches, and the top's sign-off run then failed routing
(19,551 M2 minimum-area markers) and LVS. The fifth, on ``9a1de3b``, routes
once more after that extraction and is the finish of the release build
(``runs/release-1.0.rst``).

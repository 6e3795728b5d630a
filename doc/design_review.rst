Ageratum-TAA design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and worked from the requirements and the plan alone. They worked concrete
cases through the plan and recomputed its budgets. A second set of cases
(R12 to R16) was later found by reading the plan and the requirements, with
nothing run. The table keeps every finding that held, with the fix now in the
specification and the test or run that covers it. Every testbench run named
as a cover is one of the runs of sign-off's bench check on the top, and all
of them pass in the full sign-off run of ``runs/top-route-8.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - One weight port feeds eight rings, so a beat whose ring is full blocks
       every beat behind it. K = 64 sent one SRAM stream after another
       deadlocks at about cycle 1,300, and K = 512 sent round robin beat by
       beat deadlocks at about cycle 1,450 once the sign rings run ahead.
       Without per-SRAM buffers the fill runs at 0.21 chunks a cycle.
     - serious
     - Streams go in groups of four column chunks, all eight destinations of a
       group before the next, with signs padded to a beat per group, and each
       SRAM has a one-beat write buffer (Ageratum-TAA interface, section
       Weight streams).
     - testbench runs ``test=weight_order`` (each stream whole per group, one
       destination first, all-nonzero and 99% zero weights) and
       ``test=workload`` (full rate)
   * - R2
     - After an odd number of completions, a fabric reset alone leaves the
       compute toggle at 1, and the cleared receiver reports a completion
       that never happened. A two-phase command cleared by a fabric reset
       starts a pass with the reset value of K.
     - serious
     - Four-phase command handshake idle low on both sides, both ends of a
       crossing held in reset while either domain is, and event receivers
       that reload without an event during reset and three cycles after,
       with a fabric reset long enough for the compute domain's answer to
       come back inside those cycles (Ageratum-TAA interface, section
       Resets).
     - testbench runs ``test=fabric_reset`` and ``test=min_reset``, and the
       reset testbench's ``test=start_crossing`` and
       ``test=completion_crossing`` sweeps
   * - R3
     - A ready register cleared by a synchronized reset stays high for one to
       three edges after ``rst_n`` falls, and the producer counts chunks that
       the block then drops.
     - serious
     - First fixed by gating ready with the reset synchronizer output. R12
       showed that gate to be unsafe, so the ready and valid registers are
       now cleared at the edge where the synchronized reset starts, and the
       interface states that transfers in the cycles before it are discarded
       and that the producers restart at a pass boundary.
     - testbench run ``test=compute_reset``, which counts transfers on both
       sides in six phases of the three data ports
   * - R4
     - With 5% OCV a model whose setup arcs hold the tile's 300 ps clock
       latency underated is about 16 ps optimistic against flat timing, over
       the 15 ps limit.
     - serious
     - Tile insertion planned at 220 ps, and models written with delay arcs
       free of derate and check arcs carrying the tile's derates.
     - flat against model comparison (``make model-vs-flat``). On the build
       of ``runs/top-route-8.rst``, every pin check of each session lies
       within 15 ps of flat timing in both modes, from -9.2 to +7.6 ps at SS
       and from -12.3 to +14.2 ps at FF, as on ``runs/top-route-6.rst`` with
       26,120 pin checks a session. The largest, +14.2 ps at FF, is 0.8 ps
       inside the limit. Before that, on two routed tiles abutted, models
       written straight from ``write_timing_model`` were off by up to 58 ps
       in setup and 95 ps in hold on 468 of 468 hop pins. The views script
       now shifts each check by what the derates do to it, makes the checks
       tables over the data slew and adds an earliest clock-to-output arc
       (``flow/taa_tile/model_arcs.tcl``), and all 468 pins then lay within
       -6.7 to +6.0 ps at SS and FF in both modes. On the first routed top,
       745 pin checks at SS and 434 at FF were more than 15 ps apart. The
       flat run had left the 5,640 nets between abutted tiles without their
       wire, and with them joined, 57 at SS and 48 at FF remained in func
       mode. They were the scan ports, whose delays counted from a different
       reference register in the two runs, and nine inputs whose slew lay
       beyond the model's tables. Both runs now take the reference from the
       top's own registers, and the models' slew axis reaches 640 ps. On
       ``runs/top-route-5.rst``, of 26,136 pin checks a session, all lay
       within 15 ps at SS and all but one at FF in both modes (the setup of
       ``u_tile_3_3/east_rst``, 17.3 ps optimistic in the model). On the
       release build (``runs/release-1.0.rst``) two setup checks at FF lay
       18.8 and 21.2 ps apart: tile outputs that small buffers inside the
       tile drive into top wires beyond the 4 fF that the views are written
       for. With each such output buffered at its pin
       (``runs/top-finish-1.rst``), every pin check lies within 15 ps, from
       -5.9 to +7.0 ps at SS and from -4.5 to +6.4 ps at FF
   * - R5
     - A column chunk's cost holds for its eight token chunks, so dense chunks
       come in runs that a three-chunk window cannot hide. At 12 lanes the
       rate was 0.449 to 0.452, and one lost cycle per column chunk gives
       0.429.
     - serious
     - No lost cycle at a buffer swap (prefix popcounts and cost formed when
       the pending buffer loads, and a weight beat accepted in the swap
       cycle), a cycle-exact reference model, and LANES chosen only among
       values that give at least 0.455.
     - reference model table (Ageratum-TAA specification, section
       Throughput, lowest 0.4838 at 13 lanes with the two-entry chunk buffer)
       and testbench run ``test=workload`` (0.4852)
   * - R6
     - Tiles take the reset one hop each, so tile 3's drain beats can reach
       the collector after it has left reset and leave with the aborted
       pass's number.
     - moderate
     - The internal compute reset is held 32 cycles past ``rst_n``, and the
       collector stays in reset until the east end of every chain has left
       it.
     - testbench run ``test=compute_reset`` (reset during a drain with
       ``res_ready`` low, then a full pass)
   * - R7
     - A tile overflow flag with no pin is removed by synthesis, so no
       netlist run can see a feeder fault.
     - moderate
     - ``west_err`` and ``east_err`` chain, ORed in each tile, into a sticky
       status bit.
     - every testbench run checks ``STATUS.OVERFLOW`` and
       ``IRQ_STATUS.OVERFLOW``
   * - R8
     - -(-128) does not fit 8 bits, so 16,384 columns of -128 times -1 give
       -2,097,152.
     - moderate
     - Negate into 9 bits.
     - testbench run ``test=extremes``
   * - R9
     - Port registers 30 ps from their tile's mean on either side and 15 ps of
       pin skew make 75 ps, not 60. A result beat inserted after the port
       register would launch from a drain flop.
     - moderate
     - 75 ps in the hop budget, and the slot multiplexer in front of the port
       register.
     - flat hold at the fast corner on every hop, with the abutted nets
       joined (``make flat-timing``). On the build of
       ``runs/top-route-8.rst`` every hop between two tiles holds by at
       least 71.8 ps, the feeder hops by 52.0 ps and the hops into the
       collector by 14.3 ps. On ``runs/top-route-5.rst`` these were 71.9,
       37.8 and 16.3 ps, and the tile's port registers lay -7.2 to +10.6 ps
       from their mean (``make clock-tree``)
   * - R10
     - The top's named flops, write buffers and read selection need 18,000 to
       22,000 cells against 15,000.
     - moderate
     - About 20,000 expected, with the locked ceiling kept, and the planned
       total corrected after the first synthesis.
     - cell count per unit at the first synthesis, which gave 56,870 for
       the top's own logic, over the locked ceiling. With the sign
       unpackers' shifters and word window mapped to AO22 and OAI22 cells,
       the top's own logic is 42,310 cells, and sign-off's size check passes
       on ``runs/top-route-5.rst`` and again on ``runs/top-route-8.rst``
   * - R11
     - With the top's flops balanced to the tiles, port budgets counted from
       the clock port appear to fail.
     - not a fault
     - None. Port budgets count from the mean arrival at the port registers,
       and the interface publishes that latency.
     - the top's full sign-off run on the build of
       ``runs/top-route-8.rst``. The port registers' mean arrival (477 ps
       at SS, 388 ps at TT, 339 ps at FF) is given in the Ageratum-TAA
       interface, section Clocks and resets, and port skew passes with the
       registers within 31.3 ps of it. The scan outputs are untimed for
       setup in functional mode, where the interface leaves them undefined,
       with a proof on the layout (``make scan-outputs``). On
       ``runs/top-route-5.rst`` the mean was 460 ps at SS and 326 ps at FF,
       with the registers within 29.0 ps, and the port timing missed on
       three scan outputs of tile 3_3
   * - R12
     - ``rst_n`` falls 600 ps into a cycle, and ``act_ready`` gated by the
       reset synchronizer drops with no relation to ``clk``. The vector
       buffer behind it has 400 ps of logic on ready, so some of its flops
       see the transfer and some do not. ``wt_ready`` and ``res_valid`` have
       the same fault.
     - serious
     - Both edges of each reset are synchronized. Ready and valid are plain
       registers cleared at the edge where the internal reset starts, and the
       interface gives the minimum pulse and says that transfers before that
       edge are discarded.
     - testbench run ``test=compute_reset``
   * - R13
     - A fabric reset during a long pass clears the counters. Software starts
       a new pass, and the old pass's completion is counted for it.
     - serious
     - Passes started before a fabric reset run on. ``STALE`` is set by the
       reset until the compute domain is seen idle, and meanwhile starts are
       refused and completions are not counted.
     - testbench runs ``test=fabric_reset`` and ``test=registers``
   * - R14
     - K = 5 with groups counted along the stream puts chunk 4 in a group with
       the next pass, so the sender and the feeder disagree on the sign
       padding, and the next pass's sums are wrong with no fault flagged.
     - serious
     - A group also ends at the end of a pass and is padded there, and a group
       without nonzero weights in a chain sends no sign beat for it.
     - testbench runs ``test=short`` (K = 1, 2, 3, 5, 7) and ``test=sparsity``
       (no sign beats)
   * - R15
     - The first AHB-Lite write after ``hresetn`` rises completes with OKAY
       while the register block is still held by its synchronizer, so the
       write is lost. Holding ``ahb_hreadyout`` low in reset also breaks
       AHB-Lite.
     - moderate
     - The address phase is always captured, and the data phase waits until
       the register block has left reset. ``ahb_hreadyout`` is high in reset
       from the third ``hclk`` edge after ``hresetn`` falls, because the raw
       reset may reach only its synchronizer.
     - testbench runs ``test=fabric_reset`` and ``test=min_reset``
   * - R16
     - The 75 ps hop budget leaves out OCV on the unshared H-tree branches of
       two neighbouring tiles, about 47 ps at the slow corner, so a tile can
       sign off alone and fail hold in the array.
     - moderate
     - The derate of the unshared latency is added to the hop hold budget at
       both corners, and the tile's port constraints carry it.
     - tile sign-off hold (``runs/tile-route-3.rst``), then flat hold on
       every hop in both modes at SS and FF (``make flat-timing`` on the
       build of ``runs/top-finish-1.rst``). Every tile-to-tile hop holds by
       at least 70.0 ps at FF, every feeder hop by 41.3 ps and every hop
       into the collector by 9.2 ps, after the repair after routing gave the
       collector's flops 9 ps of extra hold margin. The collector hops held
       by 4.6 ps on ``runs/top-route-6.rst`` and by 14.4 ps on the release
       build, before the block's clock balance delayed the collector's taps

Chunk buffer change
-------------------

The top's own logic came out over the sign-off ceiling, so we proposed
shrinking the activation chunk buffer from eight entries to two and moving
each chain's 256-bit activation register from its feeder into a select behind
the buffer. The change was reviewed the same way, by a reviewer who had no
part in it and worked from the requirements, the plan and the proposal alone.
Its estimates use pre-layout wire resistance and ideal clocks. The second part
of the proposal was dropped, so only the two-entry buffer was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R17
     - With the activation register moved out of the feeder, the path from a
       buffer entry through the select and 400 um of west-strip wire to tile
       0 takes about 482 ps at the slow corner with OCV, over the 450 ps
       input budget. One select register driving 256 gates fails from about
       200 um.
     - serious
     - Not built. The feeder keeps its activation register beside its chain.
     - not applicable
   * - R18
     - The proposal's saving of about 8,000 cells leaves the top at about
       45,300, still over the 45,000 that sign-off allows.
     - moderate
     - The buffer change alone saved 6,000 cells (53,266 to 47,268), so the
       top is still 2,268 cells over. Flat synthesis of the top gave 44,122
       but put the weight port's skid control 137 ps over at placement, so
       the top stays hierarchical. Mapping the sign unpackers to AO22 and
       OAI22 cells in synthesis closed the gap.
     - sign-off's size check, 42,310 of the top's own cells against 45,000,
       passing in the full sign-off runs of ``runs/top-route-6.rst``,
       ``runs/top-route-8.rst`` and ``runs/release-1.0.rst``
   * - R19
     - If a chain sent straight from a buffer entry, freeing the entry when
       the last chain takes it would let a waiting chunk overwrite it one
       cycle before it is sent, so chunk n+2's data would leave with chunk
       n's tag.
     - serious for the dropped variant
     - Not applicable, because each feeder registers the chunk when it takes
       it. The model and the RTL free an entry at the last take.
     - testbench run ``test=workload`` and the model's schedule tests
       (``make model-test``)


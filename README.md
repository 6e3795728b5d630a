# Ageratum-TAA

Ageratum-TAA is a sparse ternary-weight adder array for LLM inference in
ASAP7 at 1.0 GHz. It multiplies 64 rows of a ternary weight matrix against
the INT8 activations of eight tokens over up to 16,384 columns, with exact
24-bit row sums. The block (`taa_array`) holds 16 copies of one hardened
tile (`taa_tile`) in four chains of four, eight weight SRAMs, four chain
feeders, the result collector and an AHB-Lite register block on its own
500 MHz clock.

![Routed taa_array](runs/taa_array_routed.png)

Release 1.0 is recorded in `runs/release-1.0.rst`. Both levels were built
to GDS from an empty build folder, and `signoff run --release` gave
`SIGNOFF PASS` at both levels. Three of the project's own checks missed on
that build: the floorplan check's SRAM rule for bitmap SRAM 3, the models
against flat timing (two FF setup pin checks 18.8 and 21.2 ps apart,
against 15 ps), and the block clock's skew (117.5 ps against 100 ps).

The current build (`runs/top-finish-1.rst`) keeps the release build's tile
and the top's route, and runs the top's finish again with two new steps:
the clock taps are balanced on the routed extraction, and each tile output
that the top loads beyond the 4 fF of the tile's views gets a buffer at its
pin. On that build:

- the block clock's skew is 91.2 ps (`make clock-tree`, passes) and every
  pin check of the models lies within 15 ps of flat timing
  (`make model-vs-flat`, passes);
- `signoff run --release` gives `SIGNOFF PASS taa_tile: 28 passed` and
  `SIGNOFF PASS taa_array: 30 passed`. The top's first full run before them
  had failed only its `levels` check, because the tile's GDS had been merged
  again after the tile's own sign-off (`runs/top-finish-1.rst`, Release
  runs);
- of the project's own checks only the SRAM rule for bitmap SRAM 3 still
  misses (`make top-check`, listed in `signoff/pending`).

**The design is not signed off.** Sign-off needs one `make signoff` from a
clean checkout that gives `SIGNOFF PASS` at every level with every one of
the project's own checks passing. The SRAM rule above still misses, and no
build of the current commit has run `make signoff` from an empty build
folder.

The figures below come from the build of `runs/top-finish-1.rst`, at
commit `7e0da92` for the layout and its checks.

The RTL is frozen at commit `5f7c29b` and has not changed since. Any later
change to `rtl/` needs a reason from a report, a review or a failing test.
The testbench has changed since only where its resets run at their minimum
length: the fabric reset's minimum is now three `hclk` cycles plus six
`clk` cycles (Ageratum-TAA interface, section Resets).

## Targets and results

Figures come from the build of `runs/top-finish-1.rst`: the tile of
`runs/tile-route-3.rst` (tile inputs of commit `25293ba`, tile RTL unchanged
since commit `85ce988`), the top of `runs/top-route-9.rst` with its finish
on commit `92859b7`, both levels' sign-off runs, whose figures are recorded
in `runs/signoff.csv`, and `make own-timing` on the same build. Timing is
with propagated clocks on extracted wires, 5% OCV and the specification's
uncertainty.

CI runs its steps in three groups side by side. From a fresh clone with an
empty HOME, `bash .ci/run` passed on commit `6ab017e` (`ci: 13 passed, 0
failed`, 1,309 s, beside the timing self-test). CI does not run the repair
after routing or the stages after placement.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Throughput per tile, 40% zero weights | at least 0.45 chunks per cycle | 0.4852 (RTL, K = 512, weight beats of each group interleaved in turn, as the interface requires for this rate) | `signoff run --only bench`, run `test=workload` |
| Modelled throughput, five weight sets | at least 0.455 (sizing rule) | 0.4838 lowest at 13 lanes | `python3 model/taa_model.py table` |
| Lanes per row | 8 to 16, planned 12 | 13, by the sizing rule | runs/lanes-sizing.rst |
| Tile cells | planned 29,000 (38,000 after the lanes were sized); limit 58,000, and sign-off allows 1.5 times that, 87,000 | 37,680 synthesized, 44,694 routed | tile sign-off run |
| Top's own cells | planned 15,000 (43,000 after the first synthesis); limit 30,000, and sign-off allows 1.5 times that, 45,000 | 42,310 (buffers and ties aside) | top sign-off run |
| Compute clock, tile, SS | 1.0 GHz | setup +39.7 ps, routed and extracted | tile sign-off run |
| Hold, tile, FF | 0 ps | +3.3 ps, routed and extracted (+6.4 ps TT, +9.3 ps SS) | tile sign-off run |
| Placed timing at SS, ideal clocks | no worse than -50 ps | tile +63.9 ps (`runs/tile-place-2.rst`); top's own paths -14.7 ps (-54.7 ps before the setup repair on the placement), paths to and from the tiles -71.2 ps | `make top-placed-timing` |
| Compute clock, top, SS | 1.0 GHz | setup +17.7 ps, +121.9 ps at TT, +172.7 ps at FF; scan outputs untimed for setup in functional mode, with a proof | top sign-off run; `make scan-outputs` |
| Hold, top, FF | 0 ps | +2.7 ps, TT +9.8 ps and SS +10.0 ps; flat through the tiles +2.7 ps, every tile-to-tile hop at least +70.0 ps, feeder hops +41.3 ps and collector hops +9.2 ps | top sign-off run; `make flat-timing` |
| Tile utilization and shape | 54%, 1.6:1 | 53.5% placed (60.7% routed), 1.602:1, 82.57 x 132.30 um | `make tile-check`, tile sign-off run |
| Tile pins | west and east only, each east pin at its west twin | all 940 pins, twins exact | `make tile-check` |
| Top layout | no channel within a chain, at most 10 um between chains | abutted chains, 8.24 um channels | `make top-check` |
| SLVT share | at most 25% per level | tile 21.8%, top 10.6% (routed) | `make cell-mix` |
| Tile insertion delay and skew | at most 350 ps and 80 ps | mean 216.5 ps at the port registers, skew 47.4 ps | tile sign-off run |
| Block clock, root to flop | at most 595 ps, skew 100 ps | latest 498.9 ps at SS over all 124,345 registers through the tiles, skew 91.2 ps; the top's own flops from 407.7 to 498.9 ps at SS, mean 459.2 ps (final report) | `make clock-tree`, top sign-off run |
| Clock slew at the top's flops | at most 60 ps | 42.6 ps at TT at worst; port skew 38.6 ps at SS against 50 ps | top sign-off run |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.45%, top 1.54% | sign-off runs |
| Power, top, at TT | no limit; each SRAM counted at 2.5 mW (estimate) | 343.0 mW on the workload, of which 317.5 mW in the tiles and SRAMs | top sign-off run |
| Tile Liberty at SS, TT, FF | written, one corner a session | written from the routed tile, with derated checks and an early clock-to-output | `make tile-views` |
| Models against flat timing | within 15 ps | every pin check within 15 ps: setup -5.9 to +6.4 ps, hold -4.5 to +7.0 ps over both modes at SS and FF (on the release build two FF setup checks missed, by 18.8 and 21.2 ps) | `make model-vs-flat`, R4 |
| Scan chains | every flop but the synchronizers, flushed | 4 tile chains of 1,746 flops pass, and the top's 24 chains through all 16 tiles pass on the final netlist | `make scan-flush` |
| Line and branch coverage | 90% | 100% (tile), 99.7% and 99.7% (top, routed run) | sign-off runs |
| Mutants | 26 of 30 and 14 of 20 | tile 28 of 30 and 17 of 20; top 93.3% and 85.0% | sign-off runs |

## Closed and open

Closed in this state of the repository:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`) and
  the design review table (`doc/design_review.rst`).
- The reference model with its tests, which predicts the bench's throughput
  (0.4855 against the measured 0.4852; the difference is about three cycles
  over a pass of about 8,440, and its cause has not been traced).
- The RTL of both levels at full size, frozen, and the self-checking
  testbench, which passes on the RTL and at gate level on the synthesized
  and routed netlists of both levels under sign-off, with mutants over their
  bars.
- Constraints by mode for both levels, the floorplans, grids, scan
  replacement and stitching, clock trees, placement and routing of both
  levels, and GDS of both.
- The full sign-off runs of both levels on the release build
  (`runs/release-1.0.rst`) and on the current build
  (`runs/top-finish-1.rst`), with their figures recorded in
  `runs/signoff.csv`. The tile's timing models carry the top's derates in
  their checks and an earliest clock-to-output arc
  (`flow/taa_tile/model_arcs.tcl`, review finding R4).
- The repair after routing at both levels (`flow/common/eco_route.tcl`):
  it extracts the routed database, repairs slew, setup and hold, and routes
  again only the nets that it touched. On the release top it ran two
  rounds (2,867 and then 17 nets), which took setup from -54.2 ps to
  +20.5 ps and hold from -26.5 ps to +5.0 ps. A net that the slew repair
  leaves over the limit gets its own buffer. When the rounds end after an
  extraction, the router runs once more to write the wires' patches back.
  On the current build it ran two rounds (3,381 and then 475 nets), which
  took setup from -54.2 ps to +17.7 ps and hold from -26.5 ps to +2.7 ps.
- The block clock's skew: each repair round reads every clock tap's flops
  on its extraction, and takes a late tap's delay buffer out, gives its
  clock gate the next size, or puts a delay buffer in front of an early
  tap, until the block fits 100 ps less a 10 ps margin
  (`flow/taa_array/eco.tcl`, `balance_taps`). From 117.5 ps on the release
  build to 91.2 ps (`make clock-tree`).
- The models against flat timing: each tile output that the top loads with
  more than the 4 fF that the tile's views are written for gets a buffer at
  its pin (`tile_output_buffers`, 145 buffers). Every pin check now lies
  within 15 ps of flat timing (`make model-vs-flat`).
- The top's register tree reaches the flops that face the tiles 25 ps before
  the tiles' port registers (20.3 ps at the tree on the release build). M7
  and M2 are kept clear at the chain-end tile edges.
- The top's placed timing: a setup repair on the placement
  (`flow/taa_array/place_repair.tcl`) takes the top's own paths from
  -54.7 ps to -14.7 ps at SS with ideal clocks, against the bar of -50 ps.
  `make top-placed-timing` holds it there in CI, and its self-test fails on
  the unrepaired placement (-93.0 ps).
- The top's size: 42,310 of its own cells against 45,000, with the sign
  unpackers mapped to AO22 and OAI22 cells in synthesis
  (`flow/taa_array/synth_names.tcl`).
- Parasitics of the 5,640 chain hops between abutted tiles: the finish
  draws each hop a wire within its pins (`flow/taa_array/abutment.tcl`).
- The tile clock drops route clean. The scan inputs' false setup paths
  outside shift have their proof on the layout (`make scan-inputs`). The
  scan outputs' setup is untimed in functional mode, where the interface
  leaves them undefined, with a proof on the layout that each is a scan
  flop's output through buffers alone (`make scan-outputs`).
- The project's own checks: the four-state check (`make xcheck`), the
  floorplan and scan checks of both levels (`make tile-check`,
  `make top-check`), the model tests (`make model-test`), the scan shift
  simulation through every chain (`make scan-flush`, whose self-test shows
  it failing on a cut, swapped or inverted chain) and the timing scripts
  (`make own-timing`, whose self-test, `make timing-selftest`, fails on
  each of its eleven bad inputs, on the build of `runs/top-route-6.rst` and
  again on the build of `runs/top-finish-1.rst`).
- Hand-off: `make handoff` builds all 19 views of both levels into
  `build/handoff/` from the routed databases that the sign-off runs read,
  and checks that none is
  missing or empty (`runs/release-1.0.rst`, Hand-off). The GDS files are
  merged again on the way and carry a new date in their header, so
  sign-off must run after it: on the current build, the top's first run
  failed its levels check because the tile's GDS had been merged again
  after the tile's sign-off (`runs/top-finish-1.rst`). `make signoff` runs
  the hand-off first.

Open, with the items that `signoff/pending` lists:

- **SRAM rule of the top's floorplan check** (`top_check_srams`). On the
  release build, whose placement the current build keeps, the pin cells
  of bitmap SRAM 3 are centred on the far side of its pin edge (19.0,
  461.0 um); bitmap SRAMs 1 and 2 pass. Three
  attempts are recorded: per-chain fences stopped the global placer
  (GPL-0305); keep-outs in the SRAM columns mended the bitmap SRAMs, but the
  top's global route then kept 16 overflows; and with the sign columns
  also kept at 40% density every SRAM passed, but the top's own placed
  paths fell to -75.6 ps (`runs/top-place-5.rst`).
- **Router markers that sign-off does not judge.** After the last repair
  round the top's router keeps 4 shorts of one net (`net22276`) with tile
  2_3's abstract obstruction and the VDD pin, 6 um inside the tile's east
  edge, on the release build and on the current one. Sign-off's routing, DRC and LVS checks pass on the same layout. A
  buffer outside the tile's corner did not move the route: the global
  router still takes the net through gcells of zero capacity inside the
  tile, and why the 7.1 um channel east of the tile does not take it was
  not traced. The router also marks the `hclk` root nets' double spacing
  against the rails (12 markers) and two metal spacings (`net571`,
  `cmd_k_h[1]`); sign-off holds the root nets to the technology's spacing.
- After the tile's repair, 111 endpoints in func and 71 in shift sit
  between 3 and 6 ps of hold at the fast corner, below the 6 ps margin
  that the flow repairs to.
- The release build did not run as one command from an empty build folder:
  its stages ran on several commits, each on files of the same content as
  the release commit (`runs/release-1.0.rst`, Commits and build). The
  current build reran only the top's finish, on a copy of the release
  build's folder; no build of the current commit has run from an empty
  folder.
- Margins that the current build's finish took: hold at FF is +2.7 ps
  (+5.0 ps on the release build), and the hop from tile 3_3 into the
  collector holds by 9.2 ps in flat timing (17.4 ps before), as the delay
  buffers in front of the collector's taps clock its flops later. In the
  finish's second round, 16 of the buffered tile outputs still carried
  more than 4 fF and got a second buffer, some with both buffers within
  6 um of the pin; how round 1 routed those short nets was not read
  (`runs/top-finish-1.rst`).
- Figures of the interface that are measured or reckoned, not proven
  (`runs/weight-order-1.rst`; Ageratum-TAA interface, sections Weight
  streams and Result stream): the result latency bound of 300 cycles
  (longest seen 294), and the weight-order rates, each from one run.
- The fabric reset's minimum (three `hclk` cycles plus six `clk` cycles) is
  derived from the RTL for synchronizers that resolve a cycle late and
  crossing paths at their 1 ns bound. Simulation has neither, and at that
  length no bench run needs the register block's three settling cycles
  after the reset; a bench run with the old three-cycle pulse at a `clk` of
  5 to 7 ns counted passes wrongly (`runs/weight-order-1.rst`).
- A compute reset clears the completion toggle one `clk` cycle after the
  compute domain's reset flop that the fabric side copies. The fabric side
  drops that change only if the copy of the reset arrives first, which the
  crossing constraints (each path at most 1 ns) do not by themselves ensure
  at 1 GHz; the delays of the two paths on the layout were not read.
- Mutant survivors change nothing that a port shows in legal use. They stay
  listed because sign-off's own proof of that did not finish (Yosys was
  stopped for memory). In the tile's run, `u_drain.beat_valid` stuck at 0 in
  the logic of `u_drain.start` makes the drain restart on a command that
  arrives while it still sends beats. The unchanged tile flags that command
  as a schedule fault on `east_err`, which every bench run asserts clear, so
  no legal stimulus from the top reaches the difference. The top's
  survivors are listed in its sign-off report.

## Tools

The project needs the machine's EDA tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with the
OpenROAD flow scripts in `$FLOW_HOME` and their ASAP7 platform, Yosys with
its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy.

## Use

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: checks the tools and runs `make ci` |
| `make ci` | model tests, four-state check, the bench with coverage and mutants at both levels, tile and top flow through placement, floorplan checks, early sign-off of both levels, and the top's placed timing with its self-test, in three groups side by side |
| `make tile-place`, `make top-place` | the flow of one level through detailed placement |
| `make tile-final`, `make top-final` | the flow of one level through routing, fill and GDS |
| `make tile-abstract` | the tile's LEF and its Liberty at SS, TT and FF, from the routed tile once it exists |
| `make handoff` | every hand-off view of both levels in `build/handoff/`: GDS, LEF, Liberty (tile), netlist, SPEF per corner, SDC per mode (doc/integration.rst) |
| `make scan-flush` | the scan shift simulation through every chain of both routed levels |
| `make own-timing` | flat timing through the tiles, the models against flat, clock figures, cell mix and the scan inputs' and outputs' proofs |
| `make top-placed-timing` | the top's own paths on the placed top at SS, ideal clocks, against -50 ps (`make top-placed-timing-selftest` shows it failing on the unrepaired placement) |
| `make signoff` | the tile to GDS with its hand-off views; the tile's full `signoff run` and floorplan check beside the top's flow to GDS; then the top's full `signoff run` and the flat timing checks beside the other own checks |
| `make pictures` | the layout pictures in `runs/` |

Build results go to `build/`, which can be a link to a folder elsewhere. CI
runs its steps in three groups side by side on 15 cores and keeps each
step's log in `build/ci/`. Its last full run, on commit `6ab017e`, took
1,309 s, most of it the two placements with the top's mutant run beside
them.

The main bench is `tb/taa_array_tb.sv` with ten runs; the crossing sweeps
that do not fit in its twelve runs are in the second bench,
`tb/taa_array_reset_tb.sv`, which sign-off runs as an extra bench.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `taa_pkg`, `common/` (clock gate wrapper), `tile/`, `top/` |
| `tb/` | the testbenches and simulation models of the two kit SRAMs |
| `model/` | the reference model |
| `tests/` | the model tests, the four-state check, the scan shift simulation (`scan/`) and the timing checks (`timing/`) |
| `flow/` | the flow's Tcl library, per level: setup, floorplan, pins, grid, scan, clock, constraints by mode, checks |
| `designs/`, `signoff/` | the sign-off configuration of each level, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table, the run records and the layout pictures |

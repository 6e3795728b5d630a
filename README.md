# Ageratum-TAA

Ageratum-TAA is a sparse ternary-weight adder array for LLM inference in
ASAP7 at 1.0 GHz. It multiplies 64 rows of a ternary weight matrix against
the INT8 activations of eight tokens over up to 16,384 columns, with exact
24-bit row sums. The block (`taa_array`) holds 16 copies of one hardened
tile (`taa_tile`) in four chains of four, eight weight SRAMs, four chain
feeders, the result collector and an AHB-Lite register block on its own
500 MHz clock.

![Routed taa_array](runs/taa_array_routed.png)

The block is **not signed off**. The tile is: built from an empty build
folder with the current flow (`runs/tile-route-3.rst`, tile inputs of commit
`25293ba`, unchanged since), its full `signoff run` ends `SIGNOFF PASS
taa_tile: 27 passed`. On the tile of `runs/tile-route-2.rst`, which the top's
last build holds, the scan shift simulation passes on all four chains of the
routed netlist.
The top's last build (`runs/top-route-8.rst`) keeps the routed top of
`runs/top-route-6.rst` and runs the finish with the repair after routing in
two rounds, each of which extracts the routed top, repairs it and routes
again only the nets that it touched. Its full `signoff run` ends `SIGNOFF
OPEN taa_array (not signed off): 27 passed; open: routing, slack`. Hold
passes at every corner, and slew, clock slew, port skew, DRC, LVS,
parasitics, IR drop, size and the function checks pass. Setup misses by
6.3 ps at SS on 2 endpoints (the weight port's skid read pointer into write
buffer 0), and sign-off's routing check finds 4 markers where the top's
router meets the edges of tiles 2_0 and 2_3. Every miss is in
`signoff/pending`.

The flow has moved on since that build, and no full build of both levels
has run on it yet. The tile's repair after routing now routes only the nets
that it touched (`runs/tile-eco-trial.rst`). The top's register tree is
balanced to reach the flops that face the tiles 25 ps before the tiles' port
registers, for the block's clock skew and the collector hops' hold margin.
M7 and M2 are kept clear at the tile edges where the routing markers stood,
and the repair after routing runs a third round while a miss is left. With them
the top's global route had no overflow and its detailed route ended with
no marker (`runs/top-place-6.rst`), where the build of `runs/top-route-6.rst`
ended with 6. Keep-outs in the SRAM columns (`runs/top-place-5.rst`)
took the top's own placed paths from -14.7 ps to +9.9 ps and mended the
SRAM rule for bitmap SRAMs 1 to 3, but the top's global route then kept 16
overflows at the east edge of tile 2_3, so they are not in the flow.

The RTL is frozen at commit `5f7c29b` (RTL and testbench unchanged since).
A later change to `rtl/` needs a reason from a report, a review or a failing
test.

## Targets and results

Figures come from the runs recorded in `runs/`. The tile's come from its
full sign-off run on the tile built from an empty build folder
(`runs/tile-route-3.rst`, tile inputs of commit `25293ba`, tile RTL unchanged
since commit `85ce988`). The top's last build holds the tile of
`runs/tile-route-2.rst`, whose figures are within 1 ps of these. The top's come
from the build of `runs/top-route-8.rst` (RTL of commit `5f7c29b`, placement
and routing of `runs/top-route-6.rst`, finish of commit `a2b6b16`) and its
full sign-off run, whose figures are recorded in `runs/signoff.csv`, and
from `make own-timing` on the same build. Timing is with propagated clocks
on extracted wires, 5% OCV and the specification's uncertainty.

CI runs its steps in three groups side by side. From a fresh clone with an
empty HOME, `bash .ci/run` passed on commit `2a5e0cf` (`ci: 13 passed, 0
failed`, 2,082 s) and on commit `63517f6` with the SRAM column keep-outs
(2,020 s). The keep-outs and the self-test change that came with them have
since been taken out again, so the files that CI runs are those of
`2a5e0cf` apart from the repair after routing, which CI does not run. In
CI's own placement on `2a5e0cf`, made with eight threads on the placed
tile's views, the top's own paths reach -20.7 ps.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Throughput per tile, 40% zero weights | at least 0.45 chunks per cycle | 0.4852 (RTL, K = 512) | `signoff run --only bench`, run `test=workload` |
| Modelled throughput, five weight sets | at least 0.455 (sizing rule) | 0.4838 lowest at 13 lanes | `python3 model/taa_model.py table` |
| Lanes per row | 8 to 16, planned 12 | 13, by the sizing rule | runs/lanes-sizing.rst |
| Tile cells | planned 29,000, sign-off allows 58,000 | 37,680 synthesized, 44,694 routed | tile sign-off run |
| Top's own cells | planned 30,000, sign-off allows 45,000 | 42,310 (buffers and ties aside) | top sign-off run |
| Compute clock, tile, SS | 1.0 GHz | setup +39.7 ps, routed and extracted | tile sign-off run |
| Hold, tile, FF | 0 ps | +3.3 ps, routed and extracted (+6.4 ps TT, +9.3 ps SS) | tile sign-off run |
| Placed timing at SS, ideal clocks | no worse than -50 ps | tile +63.9 ps (`runs/tile-place-2.rst`); top's own paths -14.7 ps (-54.7 ps before the setup repair on the placement), paths to and from the tiles -71.2 ps | `make top-placed-timing` |
| Compute clock, top, SS | 1.0 GHz | setup -6.3 ps on 2 endpoints (the weight port's skid read pointer into write buffer 0's data), +134.6 ps at TT; scan outputs untimed for setup in functional mode, with a proof | top sign-off run, listed as open; `make scan-outputs` |
| Hold, top, FF | 0 ps | +6.0 ps, TT +10.2 ps and SS +15.2 ps; flat through the tiles +3.0 ps, every tile-to-tile hop at least +71.8 ps, feeder hops +52.0 ps and collector hops +14.3 ps | top sign-off run; `make flat-timing` |
| Tile utilization and shape | 54%, 1.6:1 | 53.5% placed (60.7% routed), 1.602:1, 82.57 x 132.30 um | `make tile-check`, tile sign-off run |
| Tile pins | west and east only, each east pin at its west twin | all 940 pins, twins exact | `make tile-check` |
| Top layout | no channel within a chain, at most 10 um between chains | abutted chains, 8.24 um channels | `make top-check` |
| SLVT share | at most 25% per level | tile 21.8%, top 10.6% (routed) | `make cell-mix` |
| Tile insertion delay and skew | at most 350 ps and 80 ps | mean 216.5 ps at the port registers, skew 47.4 ps | tile sign-off run |
| Block clock, root to flop | at most 595 ps, skew 100 ps | latest 505.2 ps at SS over all 124,345 registers through the tiles, skew 100.2 ps (fails by 0.2 ps); the top's own flops at 477.1 ps mean with 67.4 ps of skew (sign-off) | `make clock-tree`, top sign-off run |
| Clock slew at the top's flops | at most 60 ps | 40.7 ps at TT at worst; port skew 31.3 ps against 50 ps | top sign-off run |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.45%, top 1.41% | sign-off runs |
| Power, top, at TT | no limit; each SRAM counted at 2.5 mW (estimate) | 342.6 mW on the workload, of which 317.4 mW in the tiles and SRAMs | top sign-off run |
| Tile Liberty at SS, TT, FF | written, one corner a session | written from the routed tile, with derated checks and an early clock-to-output | `make tile-views` |
| Models against flat timing | within 15 ps | on the routed top, every pin check within 15 ps: -9.2 to +7.6 ps at SS, -12.3 to +14.2 ps at FF, in both modes | `make model-vs-flat`, R4 |
| Scan chains | every flop but the synchronizers, flushed | 4 tile chains of 1,746 flops pass, and the top's 24 chains through all 16 tiles pass on the final netlist of `runs/top-route-8.rst` | `make scan-flush` |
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
- The tile's full sign-off run, which passes, with its figures recorded in
  `runs/signoff.csv`, and its hand-off views. The tile's timing models now
  carry the top's derates in their checks and an earliest clock-to-output
  arc (`flow/taa_tile/model_arcs.tcl`, review finding R4).
- The top's full sign-off runs on the routed top (`runs/top-route-2.rst`,
  `runs/top-route-3.rst`, `runs/top-route-5.rst`, `runs/top-route-6.rst`,
  `runs/top-route-7.rst`, `runs/top-route-8.rst`), the last with its figures
  recorded in `runs/signoff.csv`.
- The repair after routing at both levels. It extracts the routed
  database, repairs slew, setup and hold, and routes again only the nets
  that it touched (`flow/common/eco_route.tcl`). The top runs it in two
  rounds (2,601 and then 138 nets of about 66,000 on the last build), and
  hold at the top now passes at every corner. On a copy of the routed tile
  it routed 930 nets again, and sign-off's routing, DRC, LVS and timing
  checks passed (setup +39.7 ps, hold +3.3 ps).
- The top's placed timing: a setup repair on the placement
  (`flow/taa_array/place_repair.tcl`) takes the top's own paths from
  -54.7 ps to -14.7 ps at SS with ideal clocks, against the bar of -50 ps.
  `make top-placed-timing` holds it there in CI, and its self-test fails on
  the unrepaired placement (-93.0 ps).
- The top's size: 42,310 of its own cells against 45,000, with the sign
  unpackers mapped to AO22 and OAI22 cells in synthesis
  (`flow/taa_array/synth_names.tcl`).
- On the top's last build: DRC without a judged marker on the deck's 456
  sampled windows, the GDS holding every wire of the database, the final
  netlist proved equal to the RTL and to the synthesized netlist, structure,
  crossings, LVS, parasitics, IR drop (1.41%), power, port skew, slew,
  clock slew, hold at every corner, bench, coverage, mutants and gate-level
  simulation passing (`runs/top-route-8.rst`).
- Parasitics of the 5,640 chain hops between abutted tiles: the finish
  draws each hop a wire within its pins (`flow/taa_array/abutment.tcl`),
  and sign-off's parasitics check now passes.
- The tile clock drops routed clean, and the scan inputs' false setup paths
  outside shift with their proof on the layout (`make scan-inputs`). The
  scan outputs' setup is untimed in functional mode, where the interface
  leaves them undefined, with a proof on the layout that each is a scan
  flop's output through buffers alone (`make scan-outputs`).
- The project's own checks: the four-state check (`make xcheck`), the
  floorplan and scan checks of both levels (`make tile-check`,
  `make top-check`), the model tests (`make model-test`), the scan shift
  simulation through every chain (`make scan-flush`, whose self-test shows
  it failing on a cut, swapped or inverted chain) and the timing scripts
  (`make own-timing`, whose self-test, `make timing-selftest`, fails on
  each of its eleven bad inputs on the build of `runs/top-route-6.rst`).

Open, with the items that `signoff/pending` lists:

- **Top setup** (`runs/top-route-8.rst`). Setup misses by 6.3 ps at SS on
  2 endpoints, from the weight port's skid read pointer into write buffer
  0's data. The repair's second round mended the path, and its own route
  made the net from the write buffer's select longer again in the crowded
  west strip. Keep-outs in the SRAM columns moved the write buffers beside
  their SRAMs at placement, but did not pass global route.
- **Routing.** Sign-off finds three M6 shorts with the tiles' obstruction
  and one M2 spacing, where the top's router meets the edges of tiles 2_0
  and 2_3. At tile 2_0 the router runs a feeder's net on the first M7 track
  inside the tile, and its M6-M7 vias land on the tile's M6 obstruction;
  routing the nets again gave the same markers.
- **Own timing checks** (`make own-timing` on the build of
  `runs/top-route-8.rst`). Flat timing through the tiles gives
  sign-off's setup miss and holds every hop at FF, the hops into the
  collector by 14.3 ps at least (was 9.5 ps). The models agree with flat
  timing within 15 ps on every pin check (R4). The scan proofs and the cell
  mix pass.
- **Block clock skew.** Over all 124,345 registers, the tiles' included, the
  clock arrives by 505.2 ps at SS with 100.2 ps of skew against 100 ps
  (`make clock-tree`). The earliest registers are inside the last tiles of
  chains 0 and 1 (405.0 ps), the latest are the top's own flops in feeder 3,
  the activation distributor and the collector (up to 505.2 ps). The top's
  own flops span 67 ps, and the tree was not rebuilt.
- **Release and hand-off.** `make handoff` builds every hand-off view
  into `build/handoff/`, and its check was seen to fail on a missing and
  on an empty view, but the whole target has not yet run. No release has
  been made. The release build from an empty `build/` is under way in a
  clone of its own: the tile is built and signs off
  (`runs/tile-route-3.rst`), and the top has passed detailed routing with
  4 router markers on one net at tile 2_3's east edge
  (`runs/top-route-9.rst`). Its finish has not completed. It stopped with
  signal 11 in the second round of the repair after routing, and then, with
  that round's hold repair left out, in the third round's slew repair
  (RSZ-0074), with setup at +4.6 ps and hold at +5.0 ps in the repair's own
  timing and slew misses up to 444 ps left in feeder 1. The stage now ends
  the rounds when a later round's slew repair cannot start; that has not
  run yet. Its first start built the top on the
  placed tile's models, because bringing the tile's placement up to date
  made the placed database look newer than the routed one; the views now
  follow the stage digests instead. The build's `signoff run` of the top,
  the own checks, `make handoff` and `signoff run --release` of both
  levels are still to run.
- The top floorplan check's SRAM rule fails for three bitmap SRAMs, whose
  pin logic is centred on the far side of the pin edge (listed as
  `top_check_srams`). Keep-outs in the SRAM columns mended those three at
  placement but left sign SRAM 1's logic south of its chain, and the top's
  global route then failed (`runs/top-place-5.rst`).
- The router reports markers that sign-off does not: the tree builder's
  double spacing on the clock root nets (the top's `hclk` root, the tile's
  `clknet_0_*` nets) against the rails. Sign-off holds those nets to the
  technology's spacing and passes them.
- After the tile's ECO, 111 endpoints in func and 71 in shift sit between 3
  and 6 ps of hold at the fast corner, below the 6 ps margin that the flow
  repairs to.
- Mutant survivors change nothing that a port shows in legal use, and stay
  listed because sign-off's own proof of that did not finish (Yosys was
  stopped for memory). In the tile's run, `u_drain.beat_valid` stuck at 0 in
  the logic of `u_drain.start` makes the drain restart on a command that
  arrives while it still sends beats; the unchanged tile flags that command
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
| `make signoff` | both levels to GDS, the full `signoff run` of each, then the project's own checks |
| `make pictures` | the layout pictures in `runs/` |

Build results go to `build/`, which can be a link to a folder elsewhere. CI
runs its steps in three groups side by side on 15 cores and keeps each
step's log in `build/ci/`. Its last full run took about 34 minutes, most of
it the two placements with the top's mutant run beside them.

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

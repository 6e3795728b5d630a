# Ageratum-TAA

Ageratum-TAA is a sparse ternary-weight adder array for LLM inference in
ASAP7 at 1.0 GHz. It multiplies 64 rows of a ternary weight matrix against
the INT8 activations of eight tokens over up to 16,384 columns, with exact
24-bit row sums. The block (`taa_array`) holds 16 copies of one hardened
tile (`taa_tile`) in four chains of four, eight weight SRAMs, four chain
feeders, the result collector and an AHB-Lite register block on its own
500 MHz clock.

![Routed taa_array](runs/taa_array_routed.png)

The block is **not signed off**. The tile is: its full `signoff run` on the
routed tile ends `SIGNOFF PASS taa_tile: 27 passed` (commit `c87fd6b`), and
the scan shift simulation passes on all four chains of the routed netlist.
The top is routed to GDS with the 16 tiles, and its first full
`signoff run` has run on it and ended `SIGNOFF FAIL taa_array (not signed
off): 18 passed; failed: rtl, structure, crossings, routing, drc, lvs,
parasitics, slack, clocks, electrical, record; open: size`. It passes the
bench, coverage, mutants, gate-level simulation of both netlists,
equivalence, IR drop and power. Structure and crossings failed for lack of
configuration entries, which are now in `signoff/taa_array.toml`, and pass
on the same layout in a run of their own. The other misses are listed in
`signoff/pending` with their figures. No repair has been made on the routed
top yet.

The RTL is frozen at commit `5f7c29b` (RTL and testbench unchanged since).
A later change to `rtl/` needs a reason from a report, a review or a failing
test.

## Targets and results

Figures come from the runs recorded in `runs/`. The tile's come from its
full sign-off run after the ECO stage (`runs/tile-route-2.rst`, flow of
commit `387451a`, tile RTL unchanged since commit `85ce988`). The top's come
from its routed database (`runs/top-route-2.rst`: RTL of commit `5f7c29b`,
route stage of commit `959d70f`, finishing stage of commit `a683c46`) and the
full sign-off run on it, with the tile views of commit `c3d7c2e`. Timing is
with propagated clocks on extracted wires, 5% OCV and the specification's
uncertainty. CI passed on commit `be9ca2a` (`ci: 10 passed, 0 failed`, 46
minutes, from a fresh clone with an empty HOME).

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Throughput per tile, 40% zero weights | at least 0.45 chunks per cycle | 0.4852 (RTL, K = 512) | `signoff run --only bench`, run `test=workload` |
| Modelled throughput, five weight sets | at least 0.455 (sizing rule) | 0.4838 lowest at 13 lanes | `python3 model/taa_model.py table` |
| Lanes per row | 8 to 16, planned 12 | 13, by the sizing rule | runs/lanes-sizing.rst |
| Tile cells | planned 29,000, sign-off allows 58,000 | 37,680 synthesized, 44,694 routed | tile sign-off run |
| Top's own cells | planned 30,000, sign-off allows 45,000 | 47,532 (buffers and ties aside) | top sign-off run, listed as open |
| Compute clock, tile, SS | 1.0 GHz | setup +40.4 ps, routed and extracted | tile sign-off run |
| Hold, tile, FF | 0 ps | +3.0 ps, routed and extracted | tile sign-off run |
| Compute clock, top, SS | 1.0 GHz | setup -108.4 ps (scan input into tile 3_0), -47.8 ps on a scan output; 21 endpoints | top sign-off run, listed as open |
| Hold, top, FF | 0 ps | -65.0 ps on 188 endpoints, tile results into the collector; flat through the tiles -65.4 ps, every tile-to-tile hop at least +62 ps | top sign-off run, `make flat-timing`, listed as open |
| Tile utilization and shape | 54%, 1.6:1 | 53.5% placed (60.7% routed), 1.602:1, 82.57 x 132.30 um | `make tile-check`, tile sign-off run |
| Tile pins | west and east only, each east pin at its west twin | all 940 pins, twins exact | `make tile-check` |
| Top layout | no channel within a chain, at most 10 um between chains | abutted chains, 8.24 um channels | `make top-check` |
| SLVT share | at most 25% per level | tile 21.8%, top 13.4% (routed) | `make cell-mix` |
| Tile insertion delay and skew | at most 350 ps and 80 ps | mean 216 ps at the port registers, skew 48 ps | tile sign-off run |
| Block clock, root to flop | at most 595 ps, skew 100 ps | latest 557.8 ps at SS over all 124,342 registers, skew 149.6 ps (fails); 127.6 ps over the top's own registers | `make clock-tree` (flat), top sign-off run |
| Clock slew at the top's flops | at most 60 ps | 228.7 ps worst at TT, 1,284 of 12,700 pins over | top sign-off run, listed as open |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.45%, top 1.83% | sign-off runs |
| Tile Liberty at SS, TT, FF | written, one corner a session | written from the routed tile, with derated checks and an early clock-to-output | `make tile-views` |
| Models against flat timing | within 15 ps | -6.7 to +6.0 ps on 468 hop pins of two abutted tiles; on the routed top 745 pin checks (SS) and 434 (FF) over, up to 48 ps, see the open list | `make model-vs-flat`, R4 |
| Scan chains | every flop but the synchronizers, flushed | 4 tile chains of 1,746 flops pass, and the top's 24 chains of 124,426 flops through all 16 tiles pass, both on the routed netlists | `make scan-flush` |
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
- The top's first full sign-off run on the routed top (`runs/top-route-2.rst`).
- The project's own checks: the four-state check (`make xcheck`), the
  floorplan and scan checks of both levels (`make tile-check`,
  `make top-check`), the model tests (`make model-test`), the scan shift
  simulation through every chain (`make scan-flush`, whose self-test shows
  it failing on a cut, swapped or inverted chain) and the timing scripts
  (`make own-timing`, whose self-test fails on each bad input).

Open, with the items that `signoff/pending` lists:

- **Top timing and slew.** No repair has been made on the routed top. Setup
  misses by 108.4 ps on the scan inputs into tile 3_0 and by 47.8 ps on a
  scan output; hold misses by 65.0 ps at FF on 188 paths from the tiles into
  the collector, whose registers the top's tree clocks up to 65 ps after the
  top's mean on routed wires; 210 pins are over the 320 ps slew limit.
  The flow's repair at global route times the top's own paths only, with
  the tile clock pins off their nets, and it saw the slow nets with shorter
  wires than they were routed with.
- **Top clock tree.** 1,284 of 12,700 clock pins of the top are over the
  60 ps slew limit (228.7 ps at TT), and 11 of 1,165 port registers are
  more than 50 ps from their mean at FF.
- **Tile clock pins.** The detailed router left seven M6 shorts and one V6
  spacing error where the tile clock nets drop onto the clk pins of five
  tiles, against the tiles' M6 obstruction. LVS finds two of them as shorts
  into tiles 2_0 and 2_3.
- **RTL comparison of the top.** Sign-off's `rtl` check leaves 6 outputs,
  2,783 registers and 405 macro inputs unproved against the RTL, with 131
  RTL registers and 73 netlist registers without a partner. The synthesized
  and final netlists are equivalent, and the bench passes on both at gate
  level. The unproved points have not been analysed.
- **Top size.** 47,532 logic cells against 45,000. A pass after synthesis
  that stores the complement in flops whose QN drives inverters, with the
  small units flattened, gave 43,848 in a trial build. It put the weight
  port's skid control 22 ps over at placement and has not been through the
  `rtl` check, so it is not in the flow.
- **Parasitics of abutted nets.** Sign-off's parasitics check names the
  5,640 chain hop nets between abutted tiles, which have no wire. This row
  starts with `tool:`; sign-off's routing and LVS checks find the nets
  connected, and `make tile-check` holds every east pin at its west twin.
- **Flow state.** The top's routed database was finished from the route
  stage's database after a build ran synthesis, placement and the tree
  again with the new tile views (the netlist is identical). The tile
  views that sign-off read are the new ones; the top was placed and routed
  with the old ones. The flow's own final report of the top reads its SPEF
  only since the finishing stage renames the tree's nets.
- **Top DRC.** Sign-off's deck finds 44,825 V6 spacing markers in the via
  arrays that join the top's M5 straps to M8, and 556 M6 width markers
  beside them, on the 456 of 2,280 windows it ran on. `flow/taa_array/pdn.tcl`
  needs a cut pitch on that connection (it has one on M8 to M9).
- **Block clock skew.** Over all 124,342 registers at SS the clock arrives
  between 408 and 558 ps, a skew of 149.6 ps against 100 ps (`make
  clock-tree`); the tiles' insertion and skew pass.
- **Own timing checks on the routed top** (`make own-timing`). Flat
  timing through all 16 tiles (func) gives setup -83.5 ps at SS and hold
  -65.4 ps at FF (TNS -20,686 ps). Every hop between two tiles holds by at
  least 62 ps at FF (review finding R9), but the hops from tiles 0_3 to 3_3
  into the collector miss by 8 to 65 ps and the scan hop from the top into
  tile 0_0 by 4.5 ps. The models against flat timing miss the 15 ps limit
  on 745 pin checks (setup and hold) at SS and 434 at FF, the same in both
  modes, by up to 48 ps either way. Some of these are pins on which the
  flat run lacks the tile's own port-net wire (sta warns that those SPEF
  pins are not connected), as the two-tile study had seen; others, such as
  tile 0_0's scan inputs, where the model reads hold 41 ps better than flat
  timing, have not been analysed. Review finding R4 stays open. The tiles' insertion (233.7 ps) and
  skew (48.0 ps) pass, the cell mix passes at both levels (SLVT 21.8% and
  13.4%), and the block's skew fails as above.
- The top floorplan check's SRAM rule fails for two SRAMs, whose pin logic is
  centred on the far side of the pin edge (listed as `top_check_srams`).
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
| `make ci` | model tests, four-state check, the bench at both levels and mutants, tile and top flow through placement, floorplan checks and early sign-off of both levels |
| `make tile-place`, `make top-place` | the flow of one level through detailed placement |
| `make tile-final`, `make top-final` | the flow of one level through routing, fill and GDS |
| `make tile-abstract` | the tile's LEF and its Liberty at SS, TT and FF, from the routed tile once it exists |
| `make tile-handoff`, `make top-views` | the hand-off views: GDS, LEF, Liberty (tile), netlist, SPEF, SDC |
| `make scan-flush` | the scan shift simulation through every chain of both routed levels |
| `make own-timing` | flat timing through the tiles, the models against flat, clock figures and cell mix |
| `make signoff` | both levels to GDS, the full `signoff run` of each, then the project's own checks |
| `make pictures` | the layout pictures in `runs/` |

Build results go to `build/`, which can be a link to a folder elsewhere. CI
takes about 40 minutes, most of it the mutant run and the two placements.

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
| `doc/` | specification, interface and design review |
| `runs/` | the run table, the run records and the layout pictures |

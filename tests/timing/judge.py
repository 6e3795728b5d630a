#!/usr/bin/env python3
"""Verdicts of the project's own timing checks, from the sessions' figures.

Exit status 0 when every target is met, 1 when one is missed, 2 when a
figure that a target needs is missing or unreadable."""

import argparse
import math
import os
import sys
from collections import defaultdict

MODES = ("func", "shift")
CORNERS = ("SS", "FF")

# Limits of the specification, in ps and percent
MODEL_TOLERANCE = 15.0
TILE_INSERTION = 350.0
TILE_SKEW = 80.0
PORT_OFFSET = 30.0
BLOCK_LATENCY = 595.0
BLOCK_SKEW = 100.0
SLVT_SHARE = 25.0

# The tile's core is sized for 54% from its synthesized cells. We accept
# 52% to 64% in the final layout. Below 52% the core is larger than the
# plan, which every copy of the tile pays for. Above 64% the tree, the hold
# buffers and repair have added more than the 7 to 10 points that this kit
# adds at this size, so the outline no longer matches the plan.
UTILIZATION = (52.0, 64.0)


class Missing(Exception):
    pass


def number(text):
    if text == "INF":
        return math.inf
    return float(text)


def read_summary(path):
    if not os.path.exists(path):
        raise Missing(f"no {path}")
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.strip():
                key, value = line.rstrip("\n").split("\t")
                figures[key] = value
    return figures


def read_boundary(path):
    if not os.path.exists(path):
        raise Missing(f"no {path}")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            pin, setup, hold = line.rstrip("\n").split("\t")
            slacks[pin] = (number(setup), number(hold))
    if not slacks:
        raise Missing(f"{path} is empty")
    return slacks


def read_references(path):
    if not os.path.exists(path):
        raise Missing(f"no {path}")
    with open(path) as handle:
        references = dict(line.rstrip("\n").split("\t") for line in handle if line.strip())
    if not references:
        raise Missing(f"{path} is empty")
    return references


def show(value):
    return "none" if math.isinf(value) else f"{value:.1f}"


class Verdict:
    def __init__(self):
        self.failed = []

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            self.failed.append(text)

    def finish(self, name):
        print(f"{name}: {len(self.failed)} failed" if self.failed else f"{name}: all passed")
        return 1 if self.failed else 0


def flat(args):
    verdict = Verdict()
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}")
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            figures = read_summary(os.path.join(args.root, f"{mode}_{corner}", "summary.tsv"))
            sessions[mode, corner] = figures
            print(f"{mode:6} {corner:6} {show(number(figures['setup_wns'])):>10} {show(number(figures['setup_tns'])):>12}"
                  f" {show(number(figures['hold_wns'])):>10} {show(number(figures['hold_tns'])):>12}")
    for mode in MODES:
        verdict.check(number(sessions[mode, "SS"]["setup_wns"]) >= 0,
                      f"{mode}: setup at SS, WNS {show(number(sessions[mode, 'SS']['setup_wns']))} ps")
        verdict.check(number(sessions[mode, "FF"]["hold_wns"]) >= 0,
                      f"{mode}: hold at FF, WNS {show(number(sessions[mode, 'FF']['hold_wns']))} ps")
    hops = sorted({key.rsplit("/", 1)[0] for key in sessions["func", "SS"] if key.startswith("hop/")})
    if len(hops) != 20:
        raise Missing(f"{len(hops)} chain hops in the figures, expected 20")
    print(f"\n{'hop':34} " + " ".join(f"{mode + ' ' + corner:>11}" for mode in MODES for corner in CORNERS) + "   (hold slack, ps)")
    for hop in hops:
        values = [number(sessions[mode, corner][hop + "/hold"]) for mode in MODES for corner in CORNERS]
        print(f"{hop[4:].replace('/', ' to '):34} " + " ".join(f"{show(value):>11}" for value in values))
        verdict.check(all(value >= 0 for value in values), f"{hop[4:].replace('/', ' to ')}: hold {show(min(values))} ps")
    return verdict.finish("flat-timing")


def model(args):
    verdict = Verdict()
    for mode in MODES:
        for corner in CORNERS:
            session = f"{mode}_{corner}"
            flat_slacks = read_boundary(os.path.join(args.flat, session, "boundary.tsv"))
            model_slacks = read_boundary(os.path.join(args.model, session, "boundary.tsv"))
            if set(flat_slacks) != set(model_slacks):
                raise Missing(f"{session}: the two views name different boundary pins")
            flat_references = read_references(os.path.join(args.flat, session, "references.tsv"))
            model_references = read_references(os.path.join(args.model, session, "references.tsv"))
            worst = defaultdict(list)
            compared = 0
            lost = []
            extra = 0
            for pin, flat_pair in flat_slacks.items():
                for index, check in enumerate(("setup", "hold")):
                    flat_slack = flat_pair[index]
                    model_slack = model_slacks[pin][index]
                    if math.isinf(flat_slack):
                        extra += not math.isinf(model_slack)
                        continue
                    if math.isinf(model_slack):
                        lost.append(f"{pin} {check}")
                        continue
                    compared += 1
                    worst[check].append((model_slack - flat_slack, pin, flat_slack, model_slack))
            print(f"\n{session}: {compared} pin checks compared; {extra} checks exist only in the models")
            # Port budgets count from a register of the top. Where the views
            # take different ones, every port pin differs by their offset.
            for clock in sorted(set(flat_references) | set(model_references)):
                pins = [references.get(clock, "none") for references in (flat_references, model_references)]
                verdict.check(pins[0] == pins[1], f"{session} {clock}: port budgets from {pins[0]} (flat), {pins[1]} (model)")
            for check in ("setup", "hold"):
                rows = sorted(worst[check], key=lambda row: -abs(row[0]))
                over = [row for row in rows if abs(row[0]) > MODEL_TOLERANCE]
                for delta, pin, flat_slack, model_slack in rows[:args.show]:
                    print(f"      {check:5} {pin:40} flat {flat_slack:9.1f}  model {model_slack:9.1f}  difference {delta:+7.1f}")
                spread = f"{min(row[0] for row in rows):+.1f} to {max(row[0] for row in rows):+.1f}" if rows else "none"
                verdict.check(not over, f"{session} {check}: model minus flat {spread} ps, {len(over)} pins beyond {MODEL_TOLERANCE:.0f} ps")
            verdict.check(not lost, f"{session}: {len(lost)} flat checks missing from the models {lost[:3]}")
    return verdict.finish("model-vs-flat")


def clock(args):
    verdict = Verdict()
    tile = read_summary(args.tile)
    insertion = number(tile["tile/insertion"])
    skew = number(tile["tile/skew"])
    early = number(tile["tile/port_early"])
    late = number(tile["tile/port_late"])
    print(f"tile: {tile['tile/registers']} registers, mean arrival {number(tile['tile/mean']):.1f} ps,"
          f" {tile['tile/port_registers']} port registers")
    verdict.check(insertion <= TILE_INSERTION, f"tile insertion {insertion:.1f} ps (at most {TILE_INSERTION:.0f})")
    verdict.check(skew <= TILE_SKEW, f"tile skew {skew:.1f} ps (at most {TILE_SKEW:.0f})")
    verdict.check(-early <= PORT_OFFSET and late <= PORT_OFFSET,
                  f"port registers {early:+.1f} to {late:+.1f} ps from the mean (within {PORT_OFFSET:.0f})")
    for path in args.block:
        block = read_summary(path)
        session = os.path.basename(os.path.dirname(path))
        clocks = sorted({key.split("/")[1] for key in block if key.startswith("clock/") and key.count("/") == 2})
        if not clocks:
            raise Missing(f"no clock figures in {path}")
        for name in clocks:
            latency = number(block[f"clock/{name}/latency"])
            spread = number(block[f"clock/{name}/skew"])
            count = block[f"clock/{name}/registers"]
            verdict.check(latency <= BLOCK_LATENCY, f"{session} {name}: root to {count} registers, latest {latency:.1f} ps (at most {BLOCK_LATENCY:.0f})")
            verdict.check(spread <= BLOCK_SKEW, f"{session} {name}: skew {spread:.1f} ps (at most {BLOCK_SKEW:.0f})")
            print(f"      {session} {name}: earliest {number(block[f'clock/{name}/earliest']):.1f} ps at"
                  f" {block[f'clock/{name}/earliest_register']}, latest at {block[f'clock/{name}/latest_register']}")
        print(f"      {session}: clock slew at the tiles' clk pins up to {number(block['clock/tile_pin_slew']):.1f} ps")
    return verdict.finish("clock-tree")


def cells(args):
    verdict = Verdict()
    for level, path in (entry.split("=", 1) for entry in args.levels):
        figures = read_summary(path)
        share = number(figures["slvt_share"])
        print(f"{level}: {figures['cells']} logic cells, {figures['slvt']} SLVT, from {figures['database']}")
        verdict.check(share <= SLVT_SHARE, f"{level}: SLVT {share:.1f}% of cells (at most {SLVT_SHARE:.0f}%)")
        if level == "taa_tile":
            utilization = number(figures["utilization"])
            low, high = UTILIZATION
            verdict.check(low <= utilization <= high,
                          f"{level}: utilization {utilization:.1f}% of the core (54% planned, {low:.0f}% to {high:.0f}% accepted)")
    return verdict.finish("cell-mix")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("flat")
    one.add_argument("root")
    one = sub.add_parser("model")
    one.add_argument("flat")
    one.add_argument("model")
    one.add_argument("--show", type=int, default=5)
    one = sub.add_parser("clock")
    one.add_argument("tile")
    one.add_argument("block", nargs="*")
    one = sub.add_parser("cells")
    one.add_argument("levels", nargs="+", help="LEVEL=FIGURES")
    args = parser.parse_args()
    try:
        sys.exit(globals()[args.command](args))
    except (Missing, KeyError, ValueError) as error:
        print(f"{args.command}: can't judge, {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()

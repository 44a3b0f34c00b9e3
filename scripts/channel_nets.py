#!/usr/bin/env python3
"""Counts the nets of a placed tbc_chip DEF that must cross the macro array, by the channel they can take."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

# nets of more pins than this (clocks, resets, scan enable) have trees of their own
MAX_PINS = 64


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    components = text[start:text.index("END COMPONENTS", start)]
    places = {}
    for match in re.finditer(r"- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    start = text.index("\nNETS")
    section = text[start:text.index("END NETS", start)]
    nets = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        head = block.split(" + ")[0]
        pins = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"]
        nets[name] = [places[inst] for inst, _ in pins if inst in places]
    if not places or not nets:
        raise ValueError(f"{path} has no placed components or no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("plan", help="floorplan JSON of the layout")
    args = parser.parse_args()
    plan = json.loads(Path(args.plan).read_text())
    nets = read_def(args.def_file)
    macros = plan["macros"]
    west = [m for m in macros if m["column"] == 0]
    east = [m for m in macros if m["column"] == 1]
    west_right = max(m["box"][2] for m in west)
    east_left = min(m["box"][0] for m in east)
    array_bottom = min(m["box"][1] for m in macros)
    array_top = max(m["box"][3] for m in macros)

    # north-south: every net with pins above and below the middle of a macro row must cross that row in
    # the west band, the spine or the east band, on Metal2 or Metal4
    print("north-south crossings of each macro row (nets with pins on both sides)")
    print(f"{'row':>4} {'y um':>8} {'all':>6} {'west':>6} {'spine':>6} {'east':>6}")
    worst_spine = 0
    for macro in sorted(west, key=lambda m: m["row"]):
        y = (macro["box"][1] + macro["box"][3]) / 2
        counts = collections.Counter()
        for points in nets.values():
            if len(points) < 2 or len(points) > MAX_PINS:
                continue
            ys = [p[1] for p in points]
            if not min(ys) < y < max(ys):
                continue
            xs = [p[0] for p in points]
            if max(xs) < west_right:
                counts["west"] += 1
            elif min(xs) > east_left:
                counts["east"] += 1
            else:
                counts["spine"] += 1
        worst_spine = max(worst_spine, counts["spine"])
        print(f"{macro['row']:>4} {y:8.1f} {sum(counts.values()):>6} {counts['west']:>6} {counts['spine']:>6} {counts['east']:>6}")

    # east-west: every net with pins on both sides of a column's middle crosses it in a band, a pin
    # channel, a back-to-back gap or on Metal5 over a macro; a net is given to the channel nearest its pins
    print("east-west crossings of each macro column, by the channel nearest the net's pins")
    channels = sorted(plan["channels"], key=lambda c: (c["column"], c["pair"]))
    for column, members in ((0, west), (1, east)):
        x = (members[0]["box"][0] + members[0]["box"][2]) / 2
        counts = collections.Counter()
        for points in nets.values():
            if len(points) < 2 or len(points) > MAX_PINS:
                continue
            xs = [p[0] for p in points]
            if not min(xs) < x < max(xs):
                continue
            ys = sorted(p[1] for p in points)
            if ys[-1] < array_bottom:
                counts["south band"] += 1
            elif ys[0] > array_top:
                counts["north band"] += 1
            else:
                middle = ys[len(ys) // 2]
                nearest = min((c for c in channels if c["column"] == column),
                              key=lambda c: abs((c["box"][1] + c["box"][3]) / 2 - middle))
                counts[f"pin channel {nearest['pair']}"] += 1
        print(f"column {column} at x {x:.1f} um: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))
    print(f"largest north-south count between the columns: {worst_spine}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"channel_nets: {error!r}")
        sys.exit(1)

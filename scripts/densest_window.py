#!/usr/bin/env python3
"""Prints the square window of a placed DEF with the most standard-cell area, as x0 y0 x1 y1 in um."""

import argparse
import re
import sys
from pathlib import Path

SKIPPED = re.compile(r"sg13g2_(fill|decap|IOPad|Corner|Filler|antennanp)|bondpad|RM_IHPSG13")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+", help="LEF files with the cells' sizes")
    parser.add_argument("--size", type=float, default=200.0, help="window side in um")
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = float(words[1]) * float(words[3])
    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]

    # cell area in tiles of a quarter window, summed over every window of four by four tiles
    tile = args.size / 4
    area = {}
    for match in re.finditer(r"- \S+ (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        master = match.group(1)
        if SKIPPED.search(master):
            continue
        if master not in sizes:
            print(f"densest_window: no size for {master}")
            return 1
        key = (int(int(match.group(2)) / units // tile), int(int(match.group(3)) / units // tile))
        area[key] = area.get(key, 0.0) + sizes[master]
    if not area:
        print("densest_window: no placed cells")
        return 1
    best = max(((sum(area.get((x + i, y + j), 0.0) for i in range(4) for j in range(4)), x, y)
                for x, y in area), key=lambda item: item[0])
    total, x, y = best
    print(f"{x * tile:.0f} {y * tile:.0f} {(x + 4) * tile:.0f} {(y + 4) * tile:.0f}")
    print(f"densest_window: {total / args.size ** 2:.1%} of the window is cells", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())

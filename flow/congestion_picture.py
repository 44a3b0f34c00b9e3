#!/usr/bin/env python3
"""Draws the gcell edges over their adjusted capacity from a global-route congestion report, on the
die with its macros, as a PNG."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ENTRY = re.compile(r"violation type: (\w+) congestion\n\tsrcs:.*\n\tcomment: capacity:(\d+) usage:(\d+)"
                   r"(?: congestion:\d+)?\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("plan", help="floorplan JSON, for the die, core and macros")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--scale", type=float, default=3.0, help="microns a pixel")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    die = plan["die"]
    width = int(die[2] / args.scale) + 1
    height = int(die[3] / args.scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(box, colour):
        x0, y0, x1, y1 = (int(v / args.scale) for v in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1 + 1)):
                pixels[3 * (row + x):3 * (row + x) + 3] = colour

    fill(plan["core"], b"\xee\xee\xee")
    for macro in plan["macros"]:
        fill(macro["box"], b"\xa0\xa0\xa0")
    overflow = 0
    for _, capacity, usage, *box in ENTRY.findall(Path(args.report).read_text()):
        over = int(usage) - int(capacity)
        if over <= 0:
            continue
        overflow += over
        shade = max(0, 200 - 40 * over)
        fill([float(v) for v in box], bytes((255 if over < 3 else 200, shade, shade)))

    ppm = Path(args.output).with_suffix(".ppm")
    ppm.write_bytes(f"P6 {width} {height} 255\n".encode() + bytes(pixels))
    subprocess.run(["convert", str(ppm), args.output], check=True)
    ppm.unlink()
    print(f"{args.output}: {overflow} tracks over the adjusted capacity")
    return 0


if __name__ == "__main__":
    sys.exit(main())

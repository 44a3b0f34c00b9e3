#!/usr/bin/env python3
import argparse
import csv
import json
import struct
import sys
import zlib

BIN_UM = 10.0


def read_drops(path, net, volts):
    level = volts if net == "VDD" else 0.0
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            drop = abs(float(row["Voltage"]) - level)
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not points:
        raise SystemExit(f"{path} holds no voltages")
    return points


def place_of(x, y, plan):
    for macro in plan["macros"]:
        x0, y0, x1, y1 = macro["box"]
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"on SRAM column {macro['column']} row {macro['row']}"
    for area in plan["density_areas"]:
        x0, y0, x1, y1 = area["box"]
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"in {area['name']}"
    # the 1 um gaps between the regions and the halos belong to no area: name the nearest
    distance, name = min((max(area["box"][0] - x, x - area["box"][2], area["box"][1] - y, y - area["box"][3]),
                          area["name"]) for area in plan["density_areas"])
    x0, y0, x1, y1 = plan["core"]
    if x0 <= x <= x1 and y0 <= y <= y1:
        return f"{distance:.1f} um beside {name}"
    return "outside the core"


def colour(value):
    # blue through green and yellow to red
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 120)), (0.65, (230, 220, 40)), (1.0, (210, 30, 30))]
    for (start, low), (end, high) in zip(stops, stops[1:]):
        if value <= end:
            share = (value - start) / (end - start)
            return tuple(int(a + share * (b - a)) for a, b in zip(low, high))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def panel(points, plan, full_scale):
    x0, y0, x1, y1 = plan["die"]
    columns = int((x1 - x0) / BIN_UM) + 1
    rows = int((y1 - y0) / BIN_UM) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop, _ in points:
        column = int((x - x0) / BIN_UM)
        row = rows - 1 - int((y - y0) / BIN_UM)
        if 0 <= column < columns and 0 <= row < rows and (worst[row][column] is None or drop > worst[row][column]):
            worst[row][column] = drop
    pixels = [[(60, 60, 60) if value is None else colour(value / full_scale) for value in row] for row in worst]

    # macro outlines in white
    for macro in plan["macros"]:
        mx0, my0, mx1, my1 = [int((value - offset) / BIN_UM) for value, offset in zip(macro["box"], (x0, y0, x0, y0))]
        for column in range(mx0, mx1 + 1):
            pixels[rows - 1 - my0][column] = pixels[rows - 1 - my1][column] = (255, 255, 255)
        for row in range(my0, my1 + 1):
            pixels[rows - 1 - row][mx0] = pixels[rows - 1 - row][mx1] = (255, 255, 255)
    return pixels


def main():
    parser = argparse.ArgumentParser(description="Summarize static drop per rail and draw a drop map.")
    parser.add_argument("--case", action="append", required=True, metavar="LABEL,NET,VOLTS,CSV",
                        help="one rail at one corner: a label, VDD or VSS, the supply and the solver's voltage file")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor of the requirement")
    parser.add_argument("--limit", type=float, default=2.0, help="drop limit in percent of the supply")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the layout")
    parser.add_argument("--png", required=True, help="map of the worst VDD and VSS cases, side by side")
    parser.add_argument("--report", required=True, help="summary to write")
    arguments = parser.parse_args()

    with open(arguments.floorplan) as handle:
        plan = json.load(handle)

    lines = [f"case  rail  supply (V)  worst drop (mV)  % of supply  at {arguments.scale:g} times power  "
             "worst point (um)  instance"]
    worst = {}
    faults = []
    for case in arguments.case:
        label, net, volts, path = case.split(",", 3)
        volts = float(volts)
        points = read_drops(path, net, volts)
        x, y, drop, instance = max(points, key=lambda point: point[2])
        percent = 100.0 * drop / volts
        scaled = arguments.scale * percent
        lines.append(f"{label:5} {net:4}  {volts:10.2f}  {1000 * drop:15.2f}  {percent:11.3f}  {scaled:21.3f}  "
                     f"{x:7.1f} {y:7.1f}  {instance} {place_of(x, y, plan)}")
        if scaled > arguments.limit:
            faults.append(f"{label} {net} drops {scaled:.3f}% at {arguments.scale:g} times power, over {arguments.limit}%")
        if net not in worst or percent > worst[net][0]:
            worst[net] = (percent, points, volts, label)

    panels = []
    for net in ("VDD", "VSS"):
        if net not in worst:
            raise SystemExit(f"no {net} case given")
        percent, points, volts, label = worst[net]
        full_scale = max(point[2] for point in points) or 1.0
        panels.append(panel(points, plan, full_scale))
        lines.append(f"map {net}: {label}, full red {1000 * full_scale:.2f} mV, blue none, grey no pin")
    gap = [(255, 255, 255)] * 8
    write_png(arguments.png, [left + gap + right for left, right in zip(*panels)])
    lines.append(f"map {arguments.png}: VDD left, VSS right, {BIN_UM:g} um a pixel, SRAMs outlined")

    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append("IR FAIL" if faults else f"IR PASS: every rail within {arguments.limit}% at {arguments.scale:g} times power")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

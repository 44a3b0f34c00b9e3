#!/usr/bin/env python3
"""Draws the nets and spare gates of a layout change over the die's outline and macros."""

import argparse
import json
import re

import klayout.db as db
import klayout.lay as lay

SRAM_SIZE = (685490, 219770)


def read_def(path, wanted):
    text = open(path).read()
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for line in components.splitlines():
        words = line.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if len(words) > 2 and words[0] == "-" and place:
            places[words[1].replace("\\", "")] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
    wires = {}
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for chunk in body.split("\n    - ")[1:]:
        name = chunk.split(None, 1)[0].replace("\\", "")
        if name not in wanted:
            continue
        segments = []
        for statement in re.findall(r"(?:ROUTED|NEW) (\w+) ([^\n]*)", chunk):
            layer, rest = statement
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
            previous = None
            path = []
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                previous = (x, y)
                path.append(previous)
            if len(path) > 1:
                segments.append(path)
        wires[name] = segments
    return die, places, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="the change's plan, as JSON")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    new_nets = {net for channel in plan["channels"] for net in channel["new_nets"]}
    spares = {gate["inst"] for channel in plan["channels"] for gate in channel["gates"]}
    die, places, wires = read_def(args.def_file, set(plan["touched_nets"]))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("change")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    new_wires = layout.layer(3, 0)
    old_wires = layout.layer(4, 0)
    gates = layout.layer(5, 0)
    top.shapes(outline).insert(db.Box(*die))
    for name, (master, x, y, orientation) in places.items():
        if master.startswith("RM_IHPSG13"):
            top.shapes(macros).insert(db.Box(x, y, x + SRAM_SIZE[0], y + SRAM_SIZE[1]))
        if name in spares:
            top.shapes(gates).insert(db.Box(x - 12000, y - 12000, x + 12000, y + 12000))
    for name, segments in wires.items():
        target = new_wires if name in new_nets else old_wires
        for path in segments:
            top.shapes(target).insert(db.Path([db.Point(x, y) for x, y in path], 4000))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    colours = {outline: (0x404040, 0), macros: (0xb0b0b0, 1), old_wires: (0x1f60d0, 0), new_wires: (0xe02020, 0),
               gates: (0x20a020, 1)}
    for index, (colour, filled) in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {len(new_nets)} new nets, {len(wires) - len(new_nets)} nets with new pins, {len(spares)} spare gates")


if __name__ == "__main__":
    main()

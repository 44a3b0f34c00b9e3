#!/usr/bin/env python3
"""Floorplan geometry of tbc_chip, written as JSON for the floorplan stage and the floorplan check."""

import argparse
import json
import math
import re
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_Y = 0.42

PAD_DEPTH = 180.0
PAD_WIDTH = 80.0
CORNER = 180.0
BOND_AND_SEAL = 140.0
CORE_GAP = 60.0

# sizes of each level: the two-port releases, and the single-port derivative (sp), whose outline is
# derived in the floorplan manual
LEVELS = {
    "release": {"macro_master": "RM_IHPSG13_2P_512x32_c2_bm_bist", "macro_width": 685.49, "macro_height": 219.77,
                "west_band_sites": 355, "column_gap": 40.0, "core_sites": 3648, "pin_channel": 150.0,
                "back_to_back": 20.0, "south_band_rows": 108, "core_rows": 694, "south_split_sites": 1944},
    "sp": {"macro_master": "RM_IHPSG13_1P_512x32_c2_bm_bist", "macro_width": 416.64, "macro_height": 191.34,
           "west_band_sites": 396, "column_gap": 246.8, "core_sites": 2917, "pin_channel": 150.0,
           "back_to_back": 20.0, "south_band_rows": 90, "core_rows": 569, "south_split_sites": 2479},
}

HALO = 10.0
RING_WIDTH = 20.0
RING_SPACING = 5.0
RING_OFFSET = 6.0
TOP_WIDTH = 6.0
TOP1_PITCH = 50.0
TOP2_PITCH = 50.0
MAX_REGION_DENSITY = 0.65
UNIT_SHARE = 0.90
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
GLOBAL_DENSITY = 0.60

# pad order of the interface manual's pad map: south to north on the west and east edges, west to east
# on the north and south edges
PAD_ORDER = {
    "west": [f"adc_b_data[{i}]" for i in range(10)] + ["adc_sel", "VSS", "adc_clk", "VDD"]
            + [f"adc_a_data[{i}]" for i in range(10)],
    "east": [f"yc_c[{i}]" for i in range(10)] + ["yc_chan[0]", "yc_chan[1]", "IOVSS", "VSS", "yc_clk", "VDD",
            "IOVDD", "yc_valid"] + [f"yc_y[{i}]" for i in range(10)],
    "north": ["ring_din", "ring_load", "ring_clk", "ring_dout", "IOVSS", "VSS", "clk", "VDD", "IOVDD", "rst_n",
              "ref_hsync", "ref_vsync"],
    "south": ["test_mode", "scan_en", "VSS", "test_clk", "VDD", "bist_mode", "bist_done", "bist_fail"],
}
CLOCK_PAD = {"west": "adc_clk", "east": "yc_clk", "north": "clk", "south": "test_clk"}
SUPPLY_MASTERS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                  "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}

# units of tbc_core by region, where "unit/pattern" takes only the matching cells of that unit
REGION_UNITS = {
    "west_band": ["adc_capture", "resampler", "line_writer"],
    "south_west": ["sync_separator", "line_timing", "burst_loop"],
    "south_east": ["test_control", "memory_bist"],
    "north_band": ["register_ring", "read_timing", "test_control/*reset*"],
    "east_band": ["comb", "yc_output"],
    "pin_channels": ["line_memory"],
}


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def pad_locations(edge, length):
    """Pad offsets along an edge, measured from the inner edge of the first corner, at an even
    pitch and with the clock pad centred on the edge."""
    names = PAD_ORDER[edge]
    count = len(names)
    clock = names.index(CLOCK_PAD[edge])
    before = clock
    after = count - 1 - clock
    pitch = int((length / 2 - PAD_WIDTH / 2 - 10) / max(before, after))
    centre = length / 2
    start = int(round(centre - PAD_WIDTH / 2 - clock * pitch))

    # an edge too short for the clock pad in its centre takes its pads at the even pitch that fills it
    if pitch < PAD_WIDTH:
        pitch = int(length / count)
        start = int((length - (count - 1) * pitch - PAD_WIDTH) / 2)
    return [(name, start + i * pitch) for i, name in enumerate(names)], pitch


def unit_instances(rtl_dir):
    """Instance names of the units in tbc_core, read from its RTL; the module name stands in
    where the RTL is not there yet."""
    names = {}
    path = Path(rtl_dir) / "tbc_core.sv"
    units = {u.split("/")[0] for members in REGION_UNITS.values() for u in members}
    text = path.read_text() if path.exists() else ""
    text = re.sub(r"//.*", "", text)
    for unit in units:
        match = re.search(rf"\b{unit}\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", text)
        names[unit] = match.group(1) if match else f"u_{unit}"
    return names


def geometry(rtl_dir="rtl", level="release"):
    size = LEVELS[level]
    macro_width = size["macro_width"]
    macro_height = size["macro_height"]
    pin_channel = size["pin_channel"]
    back_to_back = size["back_to_back"]
    core_width = size["core_sites"] * SITE_WIDTH
    core_height = size["core_rows"] * ROW_HEIGHT
    margin = BOND_AND_SEAL + PAD_DEPTH + CORE_GAP
    core_x = snap(margin, SITE_WIDTH)
    core_y = round(math.ceil(margin / ROW_HEIGHT) * ROW_HEIGHT, 3)
    die_width = float(int(core_x + core_width + margin + 1))
    die_height = float(int(core_y + core_height + margin + 1))
    core = [core_x, core_y, round(core_x + core_width, 3), round(core_y + core_height, 3)]
    die = [0.0, 0.0, die_width, die_height]

    # macro array: two columns of three pairs, pins facing the pin channel of each pair
    west_x = round(core_x + size["west_band_sites"] * SITE_WIDTH, 3)
    east_sites = math.ceil((west_x + macro_width + size["column_gap"] - core_x) / SITE_WIDTH - 1e-6)
    east_x = round(core_x + east_sites * SITE_WIDTH, 3)
    array_y = round(core_y + size["south_band_rows"] * ROW_HEIGHT, 3)
    pair_height = 2 * macro_height + pin_channel
    macros = []
    channels = []
    for column, x in enumerate((west_x, east_x)):
        for pair in range(3):
            base = round(array_y + pair * (pair_height + back_to_back), 3)
            for upper in (0, 1):
                row = 2 * pair + upper
                y = round(base + upper * (macro_height + pin_channel), 3)
                macros.append({
                    "channel": 2 * column + row // 3, "index": row % 3, "column": column, "row": row,
                    "orient": "R0" if upper else "MX",
                    "box": [x, y, round(x + macro_width, 3), round(y + macro_height, 3)],
                })
            channels.append({"column": column, "pair": pair,
                             "box": [x, round(base + macro_height, 3), round(x + macro_width, 3),
                                     round(base + macro_height + pin_channel, 3)]})
    array_top = round(array_y + 3 * pair_height + 2 * back_to_back, 3)
    east_band_x = round(east_x + macro_width, 3)

    # keep-outs: halos and the back-to-back gaps
    keepouts = []
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        keepouts.append({"name": f"halo_c{macro['column']}_r{macro['row']}",
                         "box": [round(x0 - HALO, 3), round(y0 - HALO, 3), round(x1 + HALO, 3), round(y1 + HALO, 3)]})
    for column, x in enumerate((west_x, east_x)):
        for pair in range(2):
            y0 = round(array_y + (pair + 1) * pair_height + pair * back_to_back, 3)
            keepouts.append({"name": f"gap_c{column}_p{pair}",
                             "box": [x, y0, round(x + macro_width, 3), round(y0 + back_to_back, 3)]})
    spine = [round(west_x + macro_width + HALO, 3), array_y, round(east_x - HALO, 3), array_top]

    # placement regions, kept one micron clear of the halos; the pin channels and the spine stay open
    # to the macro wrappers and to every cell outside the units
    south_split = round(core_x + size["south_split_sites"] * SITE_WIDTH, 3)
    clear = HALO + 1.0
    west_edge = round(west_x - clear, 3)
    east_edge = round(east_band_x + clear, 3)
    south_edge = round(array_y - clear, 3)
    north_edge = round(array_top + clear, 3)
    boxes = {
        "west_band": [core[0], core[1], west_edge, core[3]],
        "east_band": [east_edge, core[1], core[2], core[3]],
        "south_west": [round(west_edge + 1.0, 3), core[1], south_split, south_edge],
        "south_east": [south_split, core[1], round(east_edge - 1.0, 3), south_edge],
        "north_band": [round(west_edge + 1.0, 3), north_edge, round(east_edge - 1.0, 3), core[3]],
    }
    instances = unit_instances(rtl_dir)
    regions = []
    for name, members in REGION_UNITS.items():
        patterns = []
        for member in members:
            unit, _, inner = member.partition("/")
            patterns.append(instances[unit] + ("." + inner if inner else ""))
        box = boxes.get(name)
        regions.append({"name": name, "box": box, "units": members, "patterns": patterns})
    density_areas = [{"name": r["name"], "box": r["box"]} for r in regions if r["box"]]
    density_areas += [{"name": f"channel_c{c['column']}_p{c['pair']}", "box": c["box"]} for c in channels]
    density_areas.append({"name": "spine", "box": spine})

    # pad ring
    edges = {}
    for edge in ("west", "east", "north", "south"):
        length = (die_height if edge in ("west", "east") else die_width) - 2 * BOND_AND_SEAL - 2 * CORNER
        placed, pitch = pad_locations(edge, length)
        edges[edge] = {"pitch": pitch, "length": length,
                       "pads": [{"name": n, "offset": o, "supply": SUPPLY_MASTERS.get(n)} for n, o in placed]}

    # supply grid: Metal5 straps midway between rails, a TopMetal1 pair inside the column gap
    gap_centre = (west_x + macro_width + east_x) / 2
    top1_offset = round((gap_centre - TOP1_PITCH / 4 - core_x) % TOP1_PITCH, 3)
    grid = {
        "ring": {"width": RING_WIDTH, "spacing": RING_SPACING, "core_offset": RING_OFFSET},
        "rail_width": 0.44,
        "metal5": {"width": 2.2, "pitch": 16 * ROW_HEIGHT, "offset": ROW_HEIGHT / 2},
        "top1": {"width": TOP_WIDTH, "pitch": TOP1_PITCH, "offset": top1_offset},
        "top2": {"width": TOP_WIDTH, "pitch": TOP2_PITCH, "offset": 20.0},
        "sram_metal5": {"width": 2.2, "pitch": 30.0, "offset": 10.0},
    }

    return {
        "die": die, "core": core, "site": "CoreSite", "row_height": ROW_HEIGHT,
        "tracks": {"x_pitch": SITE_WIDTH, "y_pitch": TRACK_Y, "layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]},
        "pad_ring": {"offset": BOND_AND_SEAL, "pad_depth": PAD_DEPTH, "corner": CORNER, "edges": edges,
                     "fillers": ["sg13g2_Filler10000", "sg13g2_Filler4000", "sg13g2_Filler2000",
                                 "sg13g2_Filler1000", "sg13g2_Filler400", "sg13g2_Filler200"]},
        "macro_master": size["macro_master"], "macros": macros, "halo": HALO, "channels": channels,
        "bands": {"west": round(west_x - core_x, 3), "east": round(core[2] - east_band_x, 3),
                  "south": round(array_y - core_y, 3), "north": round(core[3] - array_top, 3),
                  "column_gap": round(east_x - west_x - macro_width, 3)},
        "keepouts": keepouts, "regions": regions, "density_areas": density_areas, "grid": grid,
        "targets": {"utilization": UTILIZATION, "utilization_tolerance": UTILIZATION_TOLERANCE,
                    "max_region_density": MAX_REGION_DENSITY, "unit_share": UNIT_SHARE, "global_density": GLOBAL_DENSITY,
                    "signal_layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
                    "scan_chains": 16, "scan_groups": 4, "chain_spread": 0.10, "max_group_share": 0.30},
    }


def tcl_value(value):
    """A Tcl list or dict literal of a JSON value; objects become dicts and null becomes the word null."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if value is None:
        return "null"
    text = str(value)
    return "{" + text + "}" if any(c in text for c in " []{}$;\\\"") else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="JSON file to write; a Tcl dict of the same goes beside it")
    parser.add_argument("--rtl", default="rtl", help="RTL folder holding tbc_core.sv")
    parser.add_argument("--level", default="release", choices=sorted(LEVELS), help="floorplan sizes of this level")
    args = parser.parse_args()
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    plan = geometry(args.rtl, args.level)
    Path(args.output).write_text(json.dumps(plan, indent=1) + "\n")
    Path(args.output).with_suffix(".tcl").write_text(tcl_value(plan)[1:-1] + "\n")


if __name__ == "__main__":
    main()

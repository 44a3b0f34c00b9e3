#!/usr/bin/env python3
"""Holds a placed tbc_chip DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

KIT_LEFS = [
    "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "sg13g2_io/lef/sg13g2_io.lef",
]
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
MACRO_NAME = re.compile(r"g_pair\\?\[(\d+)\\?\]\.g_macro\\?\[(\d+)\\?\]")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                sizes[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"]:
                sizes[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[:1] == ["SIZE"]:
                sizes[name]["size"] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Components, pins, nets with their routing layers, blockages and rows of a DEF, in microns."""
    design = {"components": {}, "pins": {}, "nets": {}, "wire_layers": {}, "blockages": [], "rows": []}
    section = None
    units = 1000.0
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [float(words[2]) / units, float(words[3]) / units,
                             float(words[6]) / units, float(words[7]) / units]
        elif words[0] == "ROW":
            design["rows"].append((float(words[3]) / units, float(words[4]) / units))
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and len(words) == 3:
            section = words[0]
            statement = []
        elif section:
            statement.extend(words)
            if words[-1] == ";":
                parse_statement(design, section, statement, units)
                statement = []
    return design


def parse_statement(design, section, words, units):
    if words[0] != "-":
        return
    if section == "COMPONENTS":
        entry = {"master": words[2], "status": None}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["x"] = float(words[i + 2]) / units
                entry["y"] = float(words[i + 3]) / units
                entry["orient"] = words[i + 5]
        design["components"][words[1]] = entry
    elif section == "PINS":
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        design["pins"][words[1]] = layers
    elif section in ("NETS", "SPECIALNETS"):
        net = words[1]
        members = []
        i = 2
        while i < len(words) and words[i] == "(":
            members.append((words[i + 1], words[i + 2]))
            i += 4
        design["nets"][net] = members
        signal = section == "NETS" or "SIGNAL" in words
        for j, word in enumerate(words if signal else []):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and j + 1 < len(words):
                layer = words[j + 1]
                design["wire_layers"][layer] = design["wire_layers"].get(layer, 0) + 1
    elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
        rect = words.index("RECT")
        box = [float(words[rect + 2]) / units, float(words[rect + 3]) / units,
               float(words[rect + 6]) / units, float(words[rect + 7]) / units]
        design["blockages"].append({"box": box, "partial": "PARTIAL" in words})


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def outline(component, sizes):
    width, height = sizes[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def plain(name):
    return name.replace("\\", "")


def is_spare(name):
    return plain(name).startswith("spare_")


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:18} {detail}")
        if not passed:
            self.failed.append(name)


def check(args):
    plan = json.loads(Path(args.plan).read_text())
    targets = plan["targets"]
    lefs = KIT_LEFS + [f"sg13g2_sram/lef/{plan['macro_master']}.lef"]
    sizes = read_lef_sizes([os.path.join(args.kit, lef) for lef in lefs])
    design = read_def(args.def_file)
    report = Report()
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if unknown:
        report.item("masters", False, f"no LEF size for {', '.join(unknown)}")
        return report

    cells = {name: c for name, c in components.items() if sizes[c["master"]]["class"] == "CORE"}
    macros = {name: c for name, c in components.items() if c["master"] == plan["macro_master"]}
    pads = {name: c for name, c in components.items() if c["master"].startswith("sg13g2_IOPad")}
    unplaced = [name for name, c in components.items() if c["status"] is None]
    report.item("placed", not unplaced and bool(cells),
                f"{len(cells)} cells, {len(macros)} macros, {len(pads)} pads, {len(unplaced)} unplaced")

    # outline
    core = plan["core"]
    rows_x = [x for x, _ in design["rows"]]
    rows_y = [y for _, y in design["rows"]]
    inside = design["die"] == plan["die"] and min(rows_x) >= core[0] - 1e-3 and min(rows_y) >= core[1] - 1e-3
    report.item("outline", inside, f"die {design['die'][2]:.0f} x {design['die'][3]:.0f} um, "
                f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

    # utilization, spare cells apart
    spares = {name: c for name, c in cells.items() if is_spare(name)}
    cell_area = sum(area(outline(c, sizes)) for name, c in cells.items() if name not in spares)
    spare_area = sum(area(outline(c, sizes)) for c in spares.values())
    macro_area = sum(area(outline(c, sizes)) for c in macros.values())
    utilization = (cell_area + macro_area) / area(core)
    low = targets["utilization"] - targets["utilization_tolerance"]
    high = targets["utilization"] + targets["utilization_tolerance"]
    report.item("utilization", low <= utilization <= high,
                f"{utilization:.1%} (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2; "
                f"target {targets['utilization']:.0%} +/- {targets['utilization_tolerance']:.0%})")
    print(f"      spare cells {len(spares)}, {spare_area:.0f} um2, {spare_area / area(core):.2%} of the core on top")

    # macros
    wrong = []
    for name, component in macros.items():
        match = MACRO_NAME.search(name)
        if not match:
            wrong.append(f"{plain(name)} has no pair and side")
            continue
        index = 2 * int(match.group(1)) + int(match.group(2))
        slot = next(m for m in plan["macros"] if m["channel"] == index // 3 and m["index"] == index % 3)
        orient = DEF_ORIENT.get(component["orient"], component["orient"])
        box = outline(component, sizes)
        if orient != slot["orient"] or any(abs(a - b) > 0.005 for a, b in zip(box, slot["box"])):
            wrong.append(f"macro {index} at ({box[0]:.2f}, {box[1]:.2f}) {orient}, planned "
                         f"({slot['box'][0]:.2f}, {slot['box'][1]:.2f}) {slot['orient']}")
    if len(macros) != len(plan["macros"]):
        wrong.append(f"{len(macros)} macros for {len(plan['macros'])} places")
    report.item("macros", not wrong, "; ".join(wrong[:3]) or "two columns of six, lower MX and upper R0 in each pair")

    # keep-outs
    hard = [k["box"] for k in plan["keepouts"]]
    blocked = [plain(name) for name, c in cells.items()
               if any(overlap(outline(c, sizes), box) > 1e-6 for box in hard + [m["box"] for m in plan["macros"]])]
    in_def = {tuple(round(v, 2) for v in b["box"]) for b in design["blockages"]}
    missing = [box for box in hard if tuple(round(v, 2) for v in box) not in in_def]
    report.item("keep-outs", not blocked and not missing,
                f"{len(hard)} keep-outs, {len(missing)} missing from the DEF, {len(blocked)} cells inside"
                + (f" ({', '.join(blocked[:3])})" if blocked else ""))

    # pad sides and order
    pad_of = {}
    for net, members in design["nets"].items():
        ports = [pin for inst, pin in members if inst == "PIN"]
        for inst, pin in members:
            if inst in pads and pin == "pad" and ports:
                pad_of[ports[0]] = inst
    misplaced = []
    for edge, ring in plan["pad_ring"]["edges"].items():
        along = []
        for pad in ring["pads"]:
            if pad["supply"]:
                continue
            inst = pad_of.get(pad["name"])
            if inst is None:
                misplaced.append(f"{pad['name']} has no pad")
                continue
            component = components[inst]
            box = outline(component, sizes)
            side = pad_edge(box, design["die"])
            if side != edge:
                misplaced.append(f"{pad['name']} on the {side} edge")
            along.append((box[1] if edge in ("west", "east") else box[0], pad["name"]))
        order = [name for _, name in sorted(along)]
        if order != [name for _, name in along]:
            misplaced.append(f"{edge} edge out of order")
        supplies = sorted(p["supply"] for p in ring["pads"] if p["supply"])
        placed = sorted(c["master"] for c in pads.values()
                        if c["master"] in supplies and pad_edge(outline(c, sizes), design["die"]) == edge)
        if placed != supplies:
            misplaced.append(f"{edge} edge supply pads {placed}")
    report.item("pad sides", not misplaced, "; ".join(misplaced[:4]) or f"{len(pad_of)} ports on their edges, in order")

    # routing layers
    allowed = set(targets["signal_layers"])
    settings = []
    for script in sorted(Path(args.flow).glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers\s+(.*)", script.read_text()):
            for low, high in re.findall(r"(\w+)-(\w+)", match.group(1)):
                if low not in allowed or high not in allowed:
                    settings.append(f"{script.name}: {low}-{high}")
    wires = {layer: count for layer, count in design["wire_layers"].items() if layer not in allowed}
    report.item("routing layers", not settings and not wires,
                f"signal wiring on {sorted(design['wire_layers']) or 'no layer yet'}"
                + (f"; outside Metal1-Metal5: {settings + sorted(wires)}" if settings or wires else
                   "; flow settings within Metal1-Metal5"))

    # scan chains
    scan_check(report, Path(args.chains), targets)

    # density per area
    blockers = [m["box"] for m in plan["macros"]] + hard
    print(f"      {'area':18} {'cells':>7} {'free um2':>10} {'density':>8}")
    dense = []
    for region in plan["density_areas"]:
        box = region["box"]
        free = area(box) - sum(overlap(box, b) for b in blockers)
        used = sum(overlap(outline(c, sizes), box) for c in cells.values())
        count = sum(1 for c in cells.values() if overlap(outline(c, sizes), box) > 0)
        density = used / free if free > 0 else 0.0
        print(f"      {region['name']:18} {count:7} {free:10.0f} {density:8.1%}")
        if density > targets["max_region_density"]:
            dense.append(f"{region['name']} {density:.1%}")
    report.item("region density", not dense,
                ", ".join(dense) or f"every area at most {targets['max_region_density']:.0%}")

    # units in their regions, judged by the cells that carry their unit in their names
    patterns = sorted(((re.compile(r"(^|[./])" + p.replace(".", "[./]").replace("*", ".*")), r["name"],
                        len(re.findall(r"[*.]", p))) for r in plan["regions"] for p in r["patterns"]),
                      key=lambda entry: -entry[2])
    members = {r["name"]: [] for r in plan["regions"]}
    for name, component in cells.items():
        region = next((r for expression, r, _ in patterns if expression.search(plain(name))), None)
        if region:
            members[region].append(component)
    strays = []
    channels = [c["box"] for c in plan["channels"]]
    for region in plan["regions"]:
        boxes = [region["box"]] if region["box"] else channels
        named = members[region["name"]]
        home = sum(1 for c in named if any(overlap(outline(c, sizes), b) > 0 for b in boxes))
        share = home / len(named) if named else 0.0
        print(f"      {region['name']:18} {len(named):7} named cells, {share:.1%} in place")
        if share < targets["unit_share"]:
            strays.append(f"{region['name']} {share:.1%}")
    report.item("unit regions", not strays, ", ".join(strays) or f"at least {targets['unit_share']:.0%} of "
                "each region's named cells inside it")
    return report


def pad_edge(box, die):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                 "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(distances, key=distances.get)


def scan_check(report, path, targets):
    if not path.exists():
        report.item("scan chains", False, f"no chain report at {path}")
        return
    chains = json.loads(path.read_text())["chains"]
    faults = []
    if sorted(c["index"] for c in chains) != list(range(targets["scan_chains"])):
        faults.append(f"{len(chains)} chains")
    per_group = targets["scan_chains"] // targets["scan_groups"]
    faults += [f"chain {c['index']} in group {c['group']}" for c in chains if c["group"] != c["index"] // per_group]
    lengths = [c["length"] for c in chains] or [0]
    spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
    if spread > targets["chain_spread"]:
        faults.append(f"lengths {min(lengths)} to {max(lengths)} ({spread:.1%})")
    total = sum(lengths)
    shares = [sum(c["length"] for c in chains if c["group"] == g) / total if total else 0.0
              for g in range(targets["scan_groups"])]
    faults += [f"group {g} holds {s:.1%}" for g, s in enumerate(shares) if s > targets["max_group_share"]]
    report.item("scan chains", not faults, "; ".join(faults) or
                f"{len(chains)} chains, lengths {min(lengths)} to {max(lengths)}, group shares "
                + " ".join(f"{s:.1%}" for s in shares))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/place/tbc_chip.def", help="placed DEF")
    parser.add_argument("--plan", help="floorplan JSON (default: floorplan/floorplan.json beside the DEF's stage)")
    parser.add_argument("--chains", help="scan chain report (default: scan_stitch/chains.json beside it)")
    parser.add_argument("--flow", default="flow", help="folder of the flow's stage scripts")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref"))
    args = parser.parse_args()
    build = Path(args.def_file).resolve().parent.parent
    args.plan = args.plan or str(build / "floorplan" / "floorplan.json")
    args.chains = args.chains or str(build / "scan_stitch" / "chains.json")
    try:
        report = check(args)
    except (OSError, KeyError, ValueError, StopIteration) as error:
        print(f"FAIL  {'input':18} {error!r}")
        print("FLOORPLAN FAIL")
        return 1
    print("FLOORPLAN FAIL: " + ", ".join(report.failed) if report.failed else "FLOORPLAN PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

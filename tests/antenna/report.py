#!/usr/bin/env python3
"""Counts the markers of the strict antenna deck by rule and places each on its instance and nets."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_floorplan import KIT_LEFS, outline, plain, read_def, read_lef_sizes  # noqa: E402

# ratios up to 10% over the rule's limit of 200 may stand
RATIO_LIMIT = 220.0
# the cumulative metal ratio that each Ant.b and Ant.e rule holds to its limit
METAL_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?")
GRID = 50.0


def read_markers(path):
    root = ElementTree.parse(path).getroot()
    markers = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'\"")
        shape = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            named = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if named:
                values[named.group(1)] = float(named.group(2))
            elif shape is None and text.split(":")[0] in ("polygon", "box", "edge-pair", "path"):
                shape = [float(n) for n in NUMBER.findall(text.split(":", 1)[1])]
        if not shape:
            continue
        xs, ys = shape[0::2], shape[1::2]
        centre = (round((min(xs) + max(xs)) / 2, 3), round((min(ys) + max(ys)) / 2, 3))
        layer = rule.split("_", 1)[-1]
        ratio = values.get(METAL_RATIO.get(layer)) if rule.startswith(("Ant.b_", "Ant.e_")) else None
        markers.append({"rule": rule, "at": centre, "ratio": ratio})
    return markers


def read_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and master and pin:
                directions[(master, pin)] = words[1]
    return directions


class Places:
    """Instances of a DEF by location, with the nets on their input pins."""

    def __init__(self, def_file, lefs):
        sizes = read_lef_sizes(lefs)
        directions = read_directions(lefs)
        design = read_def(def_file)
        self.buckets = {}
        for name, component in design["components"].items():
            if component["status"] is None or component["master"] not in sizes:
                continue
            if sizes[component["master"]]["class"] in ("CORE SPACER", "PAD SPACER"):
                continue
            box = outline(component, sizes)
            entry = (box, plain(name), component["master"])
            for i in range(int(box[0] // GRID), int(box[2] // GRID) + 1):
                for j in range(int(box[1] // GRID), int(box[3] // GRID) + 1):
                    self.buckets.setdefault((i, j), []).append(entry)
        self.inputs = {}
        for net, members in design["nets"].items():
            for inst, pin in members:
                master = design["components"].get(inst, {}).get("master")
                if directions.get((master, pin)) == "INPUT":
                    self.inputs.setdefault(plain(inst), []).append(f"{pin}={plain(net)}")

    def find(self, x, y):
        found = [entry for entry in self.buckets.get((int(x // GRID), int(y // GRID)), [])
                 if entry[0][0] <= x <= entry[0][2] and entry[0][1] <= y <= entry[0][3]]
        if not found:
            return "outside every cell", ""
        box, name, master = min(found, key=lambda entry: (entry[0][2] - entry[0][0]) * (entry[0][3] - entry[0][1]))
        if master.startswith(("RM_IHPSG13", "sg13g2_IOPad")):
            return f"{name} ({master}, at {x - box[0]:.1f}, {y - box[1]:.1f} in the cell)", ""
        return f"{name} ({master})", " ".join(self.inputs.get(name, []))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("markers", help="report database of the strict deck")
    parser.add_argument("--def", dest="def_file", help="DEF of the layout, to name the instances and nets")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref"))
    args = parser.parse_args()

    try:
        markers = read_markers(args.markers)
        places = None
        if args.def_file:
            platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
            places = Places(args.def_file, [os.path.join(args.kit, lef) for lef in KIT_LEFS]
                            + [os.path.join(platform, "lef/bondpad_70x70.lef")])
    except (OSError, ElementTree.ParseError, KeyError, ValueError) as error:
        print(f"ANTENNA FAIL: input {error!r}")
        return 1

    standing = [m for m in markers if m["ratio"] is not None and m["ratio"] <= RATIO_LIMIT]
    failing = [m for m in markers if m not in standing]
    gates = {}
    for marker in markers:
        gates.setdefault(marker["at"], []).append(marker)
    print(f"strict antenna deck: {len(markers)} markers on {len(gates)} gates, {len(standing)} markers "
          f"at a ratio up to {RATIO_LIMIT:.0f}")
    for rule, count in sorted(Counter(m["rule"] for m in markers).items()):
        print(f"  {rule:20} {count}")
    for (x, y), found in sorted(gates.items()):
        ratios = [m["ratio"] for m in found if m["ratio"] is not None]
        ratio = f" ratio {max(ratios):.0f}" if ratios else ""
        rules = ",".join(sorted({m["rule"] for m in found}))
        where, nets = places.find(x, y) if places else ("", "")
        print(f"  ({x:9.2f}, {y:9.2f}){ratio} {rules} {where} {nets}".rstrip())
    print(f"ANTENNA FAIL: {len(failing)} markers" if failing else "ANTENNA PASS")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())

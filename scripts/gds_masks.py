#!/usr/bin/env python3
"""Lists the GDS layers whose drawn shapes differ between two layouts of one die.

Both layouts are compared in their top cell, where the routing, vias and fill lie: its own shapes
and its via and fill placements by layer, and its other cell placements, which must all be equal. A
layer passes when it is unchanged or named in --may-change; every differing layer is printed with
the count of shapes only in either layout.
"""

import argparse
import collections
import sys

import klayout.db as db

# layer numbers of the kit's metal and via masks; drawn shapes, pins and fill of one number make one mask
MASKS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
    67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}


def top_shapes(path):
    """Top cell shapes and via and fill placements by layer number, and the other cell placements."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        number = layout.get_info(index).layer
        for shape in top.shapes(index).each():
            shapes[number][(layout.get_info(index).datatype, str(shape))] += 1
    cell_layers = {}
    placements = collections.Counter()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not (cell.name.startswith("VIA") or cell.name.startswith("fill")):
            placements[(cell.name, str(instance.trans))] += 1
            continue
        if cell.cell_index() not in cell_layers:
            cell_layers[cell.cell_index()] = {layout.get_info(index).layer for index in layout.layer_indexes()
                                              if not cell.bbox_per_layer(index).empty()}
        for number in cell_layers[cell.cell_index()]:
            shapes[number][(cell.name, str(instance.cplx_trans))] += 1
    return top.name, shapes, placements


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--may-change", default="", help="comma-separated mask names that may differ")
    args = parser.parse_args()
    allowed = {name for name in args.may_change.split(",") if name}

    start_name, start, start_cells = top_shapes(args.start)
    final_name, final, final_cells = top_shapes(args.final)
    faults = []
    if start_name != final_name:
        faults.append(f"top cell {final_name}, not {start_name}")
    moved = sum(((start_cells - final_cells) + (final_cells - start_cells)).values())
    print(f"cell placements: {sum(start_cells.values())} and {sum(final_cells.values())}, {moved} differ")
    if moved:
        faults.append(f"{moved} cell placements differ")

    changed = []
    for layer in sorted(set(start) | set(final)):
        removed = sum((start[layer] - final[layer]).values())
        added = sum((final[layer] - start[layer]).values())
        if not removed and not added:
            continue
        name = MASKS.get(layer, f"layer {layer}")
        changed.append(name)
        verdict = "may change" if name in allowed else "FAIL"
        print(f"{verdict:10s} {name:10s} {removed} shapes removed, {added} added")
        if name not in allowed:
            faults.append(f"{name} changed")
    unchanged = [name for layer, name in MASKS.items() if name not in changed]
    print(f"masks changed: {len(changed)} ({', '.join(changed) or 'none'})")
    print(f"masks unchanged: {', '.join(unchanged)}")
    if faults:
        print("MASKS FAIL: " + "; ".join(faults))
        return 1
    print("MASKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hold the final layout to the targets that the sign-off command does not measure."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_floorplan import KIT_LEFS, area, is_spare, outline, plain, read_def, read_lef_sizes  # noqa: E402
import scan_report  # noqa: E402

# the router's hold repair names each buffer it inserts holdN
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_SHARE = 0.08
UTILIZATION = (0.50, 0.56)
CORNERS = ("slow", "typ", "fast")
TREE_CORNERS = ("slow", "fast")


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:20} {detail}")
        if not passed:
            self.failed.append(name)


def read_cells(def_file, sizes):
    design = read_def(def_file)
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    if unknown:
        raise ValueError(f"no LEF size for {', '.join(unknown)}")
    cells = {name: c for name, c in design["components"].items() if sizes[c["master"]]["class"] == "CORE"}
    macros = {name: c for name, c in design["components"].items()
              if sizes[c["master"]]["class"].startswith("BLOCK")}
    return cells, macros


def check_hold(report, cells, sizes):
    cell_area = sum(area(outline(c, sizes)) for c in cells.values())
    hold = {name: c for name, c in cells.items() if HOLD_NAME.match(plain(name))}
    hold_area = sum(area(outline(c, sizes)) for c in hold.values())
    share = hold_area / cell_area if cell_area else 0.0
    masters = {}
    for component in hold.values():
        masters[component["master"]] = masters.get(component["master"], 0) + 1
    others = sorted(plain(name) for name, c in cells.items()
                    if c["master"].startswith("sg13g2_dlygate") and name not in hold)
    report.item("hold buffers", cell_area > 0 and share < HOLD_SHARE,
                f"{len(hold)} cells named holdN, {hold_area:.0f} um2 = {share:.2%} of {cell_area:.0f} um2 "
                f"of standard cells (limit {HOLD_SHARE:.0%})")
    if masters:
        common = sorted(masters.items(), key=lambda entry: -entry[1])
        print("      hold buffers by cell: " + ", ".join(f"{m} {n}" for m, n in common[:6])
              + (f" and {len(common) - 6} more" if len(common) > 6 else ""))
    if others:
        print(f"      delay cells not from hold repair: {len(others)} ({', '.join(others[:4])})")


def check_utilization(report, label, cells, macros, sizes, core_box, judged):
    spares = [c for name, c in cells.items() if is_spare(name)]
    cell_area = sum(area(outline(c, sizes)) for name, c in cells.items() if not is_spare(name))
    spare_area = sum(area(outline(c, sizes)) for c in spares)
    macro_area = sum(area(outline(c, sizes)) for c in macros.values())
    utilization = (cell_area + macro_area) / area(core_box)
    passed = UTILIZATION[0] <= utilization <= UTILIZATION[1] if judged else True
    report.item(f"utilization {label}", passed,
                f"{utilization:.1%} (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2)"
                + (f", {UTILIZATION[0]:.0%} to {UTILIZATION[1]:.0%} after placement" if judged else
                   ", no bar after placement"))
    print(f"      spare cells {len(spares)}, {spare_area:.0f} um2, {spare_area / area(core_box):.2%} of the core on top")


def check_scan(report, chains):
    data = json.loads(Path(chains).read_text())
    faults, lengths, shares, lockups = scan_report.check(data)
    spread = (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) else float("inf")
    report.item("scan chains", not faults,
                f"{len(lengths)} chains of {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)} "
                f"(spread {spread:.1%}), group shares {' '.join(f'{s:.1%}' for s in shares)}, "
                f"{lockups} lockup latches")
    for fault in faults[:6]:
        print(f"      {fault}")


def check_arrivals(report, folder, stage):
    for corner in CORNERS:
        path = Path(folder) / f"arrivals_{corner}.txt"
        if not path.exists():
            report.item(f"group clocks {corner}", False, f"no measurement at {path}")
            continue
        lines = path.read_text().splitlines()
        head = lines[0].split() if lines else []
        if head[:2] != [stage, corner]:
            report.item(f"group clocks {corner}", False, f"{path} measures {' '.join(head[:2])}, not {stage} {corner}")
            continue
        faults = [line[5:] for line in lines if line.startswith("FAIL ")]
        report.item(f"group clocks {corner}", not faults, " ".join(head[2:]) + " ns (5.0 +/- 1.3 ns)")


def check_trees(report, folder, stage):
    for corner in TREE_CORNERS:
        path = Path(folder) / f"clock_tree_{corner}.txt"
        if not path.exists():
            report.item(f"clock trees {corner}", False, f"no measurement at {path}")
            continue
        lines = path.read_text().splitlines()
        if not lines or f"of {stage} at the {corner}" not in lines[0]:
            report.item(f"clock trees {corner}", False, f"{path} does not measure {stage} at {corner}")
            continue
        domains = ("clk all groups", "adc_clk", "ring_clk")
        missing = [name for name in domains if not any(line.startswith(name) for line in lines)]
        report.item(f"clock trees {corner}", not missing, f"no figure for {', '.join(missing)}" if missing else
                    "insertion delay and skew per domain, no bar")
        for line in lines[1:]:
            print(f"      {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, help="stage of the layout, for the reports")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final layout")
    parser.add_argument("--placed", required=True, help="DEF after placement, for the utilization target")
    parser.add_argument("--plan", required=True, help="floorplan JSON, for the core outline and the macro")
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--arrivals", required=True, help="folder of the group clock measurements")
    parser.add_argument("--trees", required=True, help="folder of the clock tree measurements")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref"))
    args = parser.parse_args()

    report = Report()
    print(f"targets of {args.def_file} ({args.stage})")
    try:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
        plan = json.loads(Path(args.plan).read_text())
        lefs = KIT_LEFS + [f"sg13g2_sram/lef/{plan['macro_master']}.lef"]
        sizes = read_lef_sizes([os.path.join(args.kit, lef) for lef in lefs]
                               + [os.path.join(platform, "lef/bondpad_70x70.lef")])
        core_box = plan["core"]
        cells, macros = read_cells(args.def_file, sizes)
        check_hold(report, cells, sizes)
        check_utilization(report, "placed", *read_cells(args.placed, sizes), sizes, core_box, True)
        check_utilization(report, args.stage, cells, macros, sizes, core_box, False)
        check_scan(report, args.chains)
    except (OSError, KeyError, ValueError) as error:
        report.item("input", False, repr(error))
    check_arrivals(report, args.arrivals, args.stage)
    check_trees(report, args.trees, args.stage)
    print("TARGETS FAIL: " + ", ".join(report.failed) if report.failed else "TARGETS PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

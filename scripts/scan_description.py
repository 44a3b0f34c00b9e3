#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict

GROUPS = 4
SHIFT_PERIOD_NS = 20.0

# cells that pass a scan bit on unchanged, or inverted, between two chain elements
PASSING = {"sg13g2_buf_": ("A", "X", False), "sg13g2_dlygate": ("A", "X", False), "sg13g2_inv_": ("A", "Y", True)}


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    loads = defaultdict(list)
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        name = plain(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if net:
                loads[net].append((name, pin))
    return cells, loads


def passing(master):
    for prefix, pins in PASSING.items():
        if master.startswith(prefix):
            return pins
    return None


def pad_core_net(cells, loads, port, pin):
    for name, pad_pin in loads.get(port, []):
        master, pins = cells[name]
        if master.startswith("sg13g2_IOPad") and pad_pin == "pad":
            return name, pins.get(pin)
    raise SystemExit(f"no pad on port {port}")


def next_elements(cells, loads, net):
    # every chain element and scan-out mux input reached from net through buffers and inverters, with
    # the cells on the way to it
    found = []
    frontier = [(net, False, ())]
    seen = set()
    while frontier:
        net, inverted, path = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            through = passing(master)
            if through and pin == through[0]:
                frontier.append((pins.get(through[1]), inverted != through[2], path + (name,)))
            elif pin == "SCD" and master.startswith("sg13g2_sdf"):
                found.append((name, "flop", inverted, path))
            elif pin == "D" and name.startswith("scan_lockup_"):
                found.append((name, "lockup", inverted, path))
            elif pin == "A1" and name.startswith("g_scan_out_"):
                found.append((name, "out", inverted, path))
    return found


def buffered(cells, loads, net):
    # net and every net that buffers and inverters drive from it
    nets = {net}
    frontier = [net]
    while frontier:
        for name, pin in loads.get(frontier.pop(), []):
            master, pins = cells[name]
            through = passing(master)
            if through and pin == through[0] and pins.get(through[1]) not in nets:
                nets.add(pins.get(through[1]))
                frontier.append(pins.get(through[1]))
    return nets


def trace(cells, loads, chain):
    pad, net = pad_core_net(cells, loads, chain["scan_in"], "p2c")
    out_pad, out_net = pad_core_net(cells, loads, chain["scan_out"], "c2p")
    elements = []
    passed = 0
    inversions = 0
    while True:
        found = next_elements(cells, loads, net)
        steps = [entry for entry in found if entry[1] in ("flop", "lockup")]
        ends = [entry for entry in found if entry[1] == "out"]
        if len(steps) > 1:
            return None, f"forks at {elements[-1]['name'] if elements else pad} into " + \
                ", ".join(entry[0] for entry in steps)
        if steps:
            name, kind, inverted, path = steps[0]
            passed += len(path)
            if any(element["name"] == name for element in elements):
                return None, f"loops back to {name}"
            inversions += inverted
            master, pins = cells[name]
            elements.append({"name": name, "kind": kind, "cell": master,
                             "clock": pins.get("CLK") or pins.get("GATE_N")})
            net = pins.get("Q")
            continue
        if len(ends) == 1 and out_net in buffered(cells, loads, cells[ends[0][0]][1].get("X")):
            inversions += ends[0][2]
            passed += len(ends[0][3])
            return {"pad_in": pad, "pad_out": out_pad, "mux": ends[0][0], "elements": elements,
                    "passing_cells": passed, "inversions": inversions}, None
        last = elements[-1]["name"] if elements else pad
        return None, f"ends at {last} without reaching the scan-out mux of {chain['scan_out']}"


def group_clock_edges(sdc_path):
    with open(sdc_path) as handle:
        text = handle.read()
    period = float(re.search(r"create_clock -name test_clk -period ([\d.]+)", text).group(1))
    edges = {}
    for group, first in re.findall(r"create_generated_clock -name scan_clk(\d) -source .*? -edges \{(\d+)", text):
        # test_clk edge n (from 1) lies at (n - 1) half periods
        edges[int(group)] = (int(first) - 1) * period / 2
    return period, edges


def main():
    parser = argparse.ArgumentParser(description="Describe the scan chains of the final netlist for the tester.")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--chains", required=True, help="chains.json written by the stitching step")
    parser.add_argument("--shift-sdc", required=True, help="shift mode constraints, for the group clock edges")
    parser.add_argument("--padmap", required=True, help="pad map, for the bond numbers of the scan pins")
    parser.add_argument("--out", required=True, help="description to write (text)")
    parser.add_argument("--order", required=True, help="cell order to write (CSV)")
    arguments = parser.parse_args()

    with open(arguments.chains) as handle:
        report = json.load(handle)
    stitched = {plain(element["name"]): element for chain in report["chains"] for element in chain["elements"]}
    with open(arguments.padmap) as handle:
        bonds = {row["port"]: row["bond"] for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
    cells, loads = read_netlist(arguments.netlist)
    period, edges = group_clock_edges(arguments.shift_sdc)

    faults = []
    traced = []
    for chain in sorted(report["chains"], key=lambda chain: chain["index"]):
        result, fault = trace(cells, loads, chain)
        if fault:
            faults.append(f"chain {chain['index']} {fault}")
            continue
        order = [element["name"] for element in result["elements"]]
        expected = [plain(element["name"]) for element in chain["elements"]]
        if order != expected:
            position = next((index for index, (a, b) in enumerate(zip(order, expected)) if a != b),
                            min(len(order), len(expected)))
            faults.append(f"chain {chain['index']} differs from the stitch's order at position {position + 1}")
        if result["inversions"] % 2:
            faults.append(f"chain {chain['index']} inverts its data")
        for element in result["elements"]:
            element.update({key: stitched.get(element["name"], {}).get(key) for key in ("domain", "edge", "group")})
        traced.append((chain, result))

    lines = ["Scan chains of the final netlist", ""]
    lines.append(f"netlist {arguments.netlist}")
    lines.append(f"chain order checked against {arguments.chains}")
    lines.append("")
    lines.append(f"Group clocks (shift): test_clk {period:g} ns, each group clock {SHIFT_PERIOD_NS:g} ns with "
                 "50% duty, times from a rising edge of test_clk")
    lines.append("group  rises (ns)  falls (ns)  test_clk edge")
    for group in sorted(edges):
        rise = edges[group]
        edge = "rising" if rise % period == 0 else "falling"
        lines.append(f"{group:5}  {rise:10.1f}  {rise + SHIFT_PERIOD_NS / 2:10.1f}  {edge}")
    lines.append("In capture all four group clocks take one pulse together, from a rising edge of test_clk.")
    lines.append("Tester sequences: Hollow-TBC interface, Scan test (enter, load, capture, unload, change of mode, "
                 "leave). Tester timing of each group: Hollow-TBC scan, Tester timing.")
    lines.append("")
    lines.append("Position 1 is the flop fed by the scan-in pad. After a load of L shifts the bit applied first "
                 "stands at position L, and an unload presents the last position first.")
    lines.append("")
    lines.append("Bond numbers of the scan pins follow the port, as in the pad map.")
    lines.append("")
    lines.append("chain  group  scan in             scan out        length  lockups  buffers  first flop / last flop")
    total = 0
    latches = []
    for chain, result in traced:
        flops = [element for element in result["elements"] if element["kind"] == "flop"]
        total += len(flops)
        scan_in = f"{chain['scan_in']} ({bonds.get(chain['scan_in'], '?')})"
        scan_out = f"{chain['scan_out']} ({bonds.get(chain['scan_out'], '?')})"
        lines.append(f"{chain['index']:5}  {chain['group']:5}  {scan_in:18}  {scan_out:14}  "
                     f"{len(flops):6}  {len(result['elements']) - len(flops):7}  {result['passing_cells']:7}  "
                     f"{flops[0]['name']} / {flops[-1]['name']}")
        position = 0
        previous = None
        for index, element in enumerate(result["elements"]):
            if element["kind"] == "flop":
                position += 1
                previous = element
                continue
            following = next(item for item in result["elements"][index + 1:] if item["kind"] == "flop")
            latches.append((chain["index"], element, position, previous, following))
    lines.append(f"scan flops {total} in {len(traced)} chains")
    lines.append("")
    lines.append("Lockup latches (open while the launching flop's clock is low)")
    lines.append("chain  latch              after position  from (domain, edge)  to (domain, edge)  gate clock net")
    for chain_index, latch, position, launch, capture in latches:
        launching = f"{launch['domain']} {launch['edge']}"
        capturing = f"{capture['domain']} {capture['edge']}"
        lines.append(f"{chain_index:5}  {latch['name']:17}  {position:14}  {launching:19}  {capturing:17}  "
                     f"{latch['clock']}  ({launch['name']} to {capture['name']})")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append("SCAN DESCRIPTION FAIL" if faults else "SCAN DESCRIPTION PASS")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(arguments.order, "w") as handle:
        handle.write("chain,position,instance,cell,kind,group,domain,edge,clock\n")
        for chain, result in traced:
            position = 0
            for element in result["elements"]:
                position += element["kind"] == "flop"
                handle.write(f"{chain['index']},{position},{element['name']},{element['cell']},{element['kind']},"
                             f"{element['group']},{element['domain']},{element['edge']},{element['clock']}\n")

    print("\n".join(line for line in lines if not line.startswith("Position") and not line.startswith("Tester")))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

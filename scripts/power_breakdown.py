#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SIGNOFF = Path("build/signoff/tbc_chip-eco1")
CLASSES = ["sequential", "clock", "combinational", "macro", "pad"]
CLASS_TITLES = {"sequential": "flip-flops", "clock": "clock tree", "combinational": "combinational",
                "macro": "macros", "pad": "pads"}
BINS = [("never", 0.0), ("<1%", 0.01), ("1-10%", 0.10), ("10-25%", 0.25), ("25-50%", 0.50), (">50%", None)]
RARE_LIMITS = [("never", 0.0), ("<1%", 0.01), ("<10%", 0.10)]
TOLERANCE = 0.01
ASSUMED_CLOCK_SLEW_NS = 0.15


class InputError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing input: {path}")
    return path


def read_instances(path):
    rows = []
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected 6: {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: not a number: {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{path}:{number}: the parts do not add up to total_w")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_figures(path):
    try:
        figures = json.load(open(need(path)))["checks"]["power"]["figures"]
    except (KeyError, ValueError) as error:
        raise InputError(f"{path}: no power figures ({error})")
    names = {"total": "power_mw", "internal": "internal_power_mw", "switching": "switching_power_mw",
             "leakage": "leakage_power_mw", "sequential": "sequential_power_mw", "clock": "clock_power_mw",
             "combinational": "combinational_power_mw", "macro": "macro_power_mw", "pad": "pad_power_mw",
             "window": "workload_ns"}
    missing = [key for key in names.values() if key not in figures]
    if missing:
        raise InputError(f"{path}: power figures lack {', '.join(missing)}")
    return {name: figures[key]["value"] for name, key in names.items()}


def read_groups(path):
    groups = {"sequential": set(), "clock": set()}
    clocks = {}
    finished = False
    with open(need(path)) as log:
        for number, line in enumerate(log, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] in groups:
                groups[words[1]].add(words[2])
            elif len(words) == 4 and words[0] == "CLOCK":
                clocks[words[1]] = (float(words[2]) * 1e9, int(words[3]))
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()!r}")
    if not finished or not groups["sequential"] or not clocks:
        raise InputError(f"{path}: incomplete group list (no end mark, sequential group or clock)")
    return groups, clocks


# liberty

LIBERTY_TOKEN = re.compile(r"""
    \s*(?:
      (?P<close>\})
    | (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)(?:\s*;|[ \t]*\n|(?=\s*\}))
    | (?P<group>\w+)\s*\((?P<gargs>[^)]*)\)\s*\{
    | (?P<complex>\w+)\s*\((?P<cargs>(?:"[^"]*"|[^")])*)\)\s*;?
    )""", re.X)


def parse_liberty(path):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "root", "args": "", "attrs": {}, "complex": {}, "children": []}
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: unparsed Liberty text: {text[position:position + 60].strip()!r}")
        position = match.end()
        if match["close"]:
            stack.pop()
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
        elif match["simple"]:
            stack[-1]["attrs"][match["simple"]] = match["value"].strip('"')
        elif match["group"]:
            group = {"type": match["group"], "args": match["gargs"].strip().strip('"'),
                     "attrs": {}, "complex": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        else:
            stack[-1]["complex"][match["complex"]] = match["cargs"]
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def read_cells(paths):
    cells = {}
    voltage = None
    for path in paths:
        for library in parse_liberty(path)["children"]:
            if library["type"] == "library" and "sg13g2_stdcell" in library["args"]:
                voltage = float(library["attrs"]["nom_voltage"])
            for cell in library["children"]:
                if cell["type"] != "cell":
                    continue
                pins = {}
                for pin in cell["children"]:
                    if pin["type"] in ("pin", "bus"):
                        pins[pin["args"]] = pin
                cells[cell["args"]] = {
                    "pins": {name: pin["attrs"].get("direction", "input") for name, pin in pins.items()},
                    "clock_pins": [name for name, pin in pins.items() if pin["attrs"].get("clock") == "true"],
                    "sequential": any(child["type"] in ("ff", "latch", "memory") for child in cell["children"]),
                    "gate": "clock_gating_integrated_cell" in cell["attrs"],
                    "buffer": sorted(pin["attrs"].get("function", "") for pin in pins.values()
                                     if pin["attrs"].get("direction") == "output"),
                    "node": cell,
                }
    if voltage is None:
        raise InputError("no standard-cell Liberty among the inputs")
    return cells, voltage


def interpolate(index, values, at):
    if at <= index[0]:
        return values[0]
    for left, right, low, high in zip(index, index[1:], values, values[1:]):
        if at <= right:
            return low + (high - low) * (at - left) / (right - left)
    return values[-1]


def clock_pin_energy(cell, slew):
    # rise plus fall in pJ: the steady functional states (D equal to Q), and the group without a condition
    pin = next(child for child in cell["node"]["children"] if child["type"] == "pin" and child["args"] == "CLK")
    states = []
    default = None
    for power in pin["children"]:
        if power["type"] != "internal_power":
            continue
        energy = 0.0
        for edge in power["children"]:
            index = numbers(edge["complex"].get("index_1", ""))
            values = numbers(edge["complex"]["values"])
            energy += values[0] if len(values) == 1 else interpolate(index, values, slew)
        if "when" not in power["attrs"]:
            default = energy
            continue
        terms = set(power["attrs"]["when"].replace(" ", "").strip("()").split("*"))
        if "RESET_B" in terms and "SCE" not in terms and ({"D", "Q"} <= terms or {"!D", "!Q"} <= terms):
            states.append(energy)
    if len(states) != 2 or default is None:
        raise InputError(f"{cell['node']['args']}: expected two steady CLK power states and a default group")
    return sum(states) / 2, default


def clock_pin_capacitance(cell):
    pin = next(child for child in cell["node"]["children"] if child["type"] == "pin" and child["args"] == "CLK")
    return float(pin["attrs"]["capacitance"])


# netlist

def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = need(path).read_text()
    instances = {}
    ports = {}
    line_of_statement = 1
    for statement in text.split(";"):
        body = statement.strip()
        line = line_of_statement + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line_of_statement += statement.count("\n")
        if not body or body == "endmodule":
            continue
        keyword = body.split(None, 1)[0]
        if keyword == "module" or keyword == "wire":
            continue
        if keyword in ("input", "output", "inout"):
            for name in re.sub(r"\[[^\]]*\]", " ", body.split(None, 1)[1]).split(","):
                ports[plain(name.strip())] = keyword
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", body, re.S)
        if not match:
            raise InputError(f"{path}:{line}: unparsed statement: {body[:80]!r}")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", match[3]):
            nets = [plain(net.strip()) for net in expression.strip("{}").split(",") if net.strip()]
            pins[pin] = [net for net in nets if not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net)]
        instances[plain(match[2])] = (match[1], pins)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances, ports


# activity

def read_activity(path):
    toggles = {}
    high = {}
    stack = []
    in_nets = False
    duration = None
    with open(need(path)) as saif:
        for number, line in enumerate(saif, 1):
            text = line.strip()
            if text.startswith("(INSTANCE"):
                stack.append(text.split(None, 1)[1].replace("\\", ""))
            elif text == "(NET":
                in_nets = True
            elif text == ")":
                if in_nets:
                    in_nets = False
                elif stack:
                    stack.pop()
            elif in_nets:
                match = re.fullmatch(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)", text)
                if not match:
                    raise InputError(f"{path}:{number}: unparsed line: {text!r}")
                signal = ".".join(stack[2:] + [match[1].replace("\\", "")])
                toggles[signal] = int(match[3])
                high[signal] = int(match[2])
            elif text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE"):
                if text != "(TIMESCALE 1 ps)":
                    raise InputError(f"{path}:{number}: expected a timescale of 1 ps")
            elif not re.fullmatch(r"\(SAIFILE|\(SAIFVERSION .*\)|\(DIRECTION .*\)|\(DESIGN .*\)|"
                                  r"\(PROGRAM_NAME .*\)|\(DIVIDER . \)|\)", text):
                raise InputError(f"{path}:{number}: unparsed line: {text!r}")
    if stack or duration is None or not toggles:
        raise InputError(f"{path}: truncated activity file")
    return toggles, {signal: time / duration for signal, time in high.items()}, duration / 1000.0


# structure

class Design:
    def __init__(self, instances, ports, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_loads = collections.defaultdict(list)
        for name, direction in ports.items():
            if direction == "input":
                self.driver[name] = (None, name)
            else:
                self.port_loads[name].append(name)
        for name, (cell, pins) in instances.items():
            directions = cells[cell]["pins"] if cell in cells else {}
            for pin, nets in pins.items():
                for net in nets:
                    if directions.get(pin, "input") == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def outputs(self, name):
        cell, pins = self.instances[name]
        directions = self.cells[cell]["pins"] if cell in self.cells else {}
        return [net for pin, nets in pins.items() if directions.get(pin) == "output" for net in nets]

    def inputs(self, name, only=None):
        cell, pins = self.instances[name]
        directions = self.cells[cell]["pins"] if cell in self.cells else {}
        return [net for pin, nets in pins.items()
                if directions.get(pin, "input") != "output" and (only is None or pin in only) for net in nets]


def named_unit(name):
    levels = name.split(".")
    if levels[0] == "u_core" and len(levels) > 2:
        return levels[1]
    return None


def assign_units(design, clock_class):
    unit = {name: named_unit(name) for name in design.instances}
    method = {name: "name" for name, value in unit.items() if value}
    pending = {}
    waiting = collections.defaultdict(list)
    for name, value in unit.items():
        if value:
            continue
        loads = {load for net in design.outputs(name) for load, _ in design.loads.get(net, [])}
        pending[name] = sum(1 for load in loads if not unit[load])
        for load in loads:
            if not unit[load]:
                waiting[load].append(name)

    def decide(name):
        counts = collections.Counter()
        for net in design.outputs(name):
            for load, _ in design.loads.get(net, []):
                if unit[load]:
                    counts[unit[load]] += 1
            if net in design.port_loads:
                counts["top-level"] += 1
        if len(counts) == 1:
            unit[name], method[name] = next(iter(counts)), "fanout"
        else:
            unit[name] = "clock tree" if name in clock_class else "top-level"
            method[name] = "mixed fanout" if counts else "no fanout"

    ready = [name for name, count in pending.items() if count == 0]
    while ready:
        name = ready.pop()
        decide(name)
        for driver in waiting.pop(name, []):
            pending[driver] -= 1
            if pending[driver] == 0:
                ready.append(driver)
    for name in pending:
        if not unit[name]:
            decide(name)
    return unit, method


def clock_roots(design, clock_ports):
    memo = {}
    path_cells = set()

    def walk(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = (frozenset(), frozenset())
        driver, pin = design.driver.get(net, (None, None))
        if driver is None:
            result = (frozenset([pin]) if pin in clock_ports else frozenset(), frozenset())
        else:
            cell = design.cells[design.instances[driver][0]]
            if cell["sequential"] or depth > 200:
                result = (frozenset(), frozenset())
            else:
                if cell["gate"]:
                    follow = design.inputs(driver, only=cell["clock_pins"])
                else:
                    follow = design.inputs(driver, only=[p for p in cell["pins"] if p not in ("S", "S0", "S1")])
                ports, gates = set(), set()
                for upstream in follow:
                    more_ports, more_gates = walk(upstream, depth + 1)
                    ports |= more_ports
                    gates |= more_gates
                if cell["gate"]:
                    gates.add(driver)
                result = (frozenset(ports), frozenset(gates))
                if ports:
                    path_cells.add(driver)
        memo[net] = result
        return result

    return walk, path_cells


# report

def fmt_mw(watts):
    return f"{watts * 1e3:8.3f}"


def table(title, header, rows, out):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    out.append(title)
    out.append("  " + "  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                                 for index, (cell, width) in enumerate(zip(header, widths))))
    for row in rows:
        out.append("  " + "  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                                     for index, (cell, width) in enumerate(zip(row, widths))))
    out.append("")


def change_bin(share):
    if share == 0:
        return "never"
    for name, limit in BINS[1:-1]:
        if share < limit:
            return name
    return ">50%"


def main():
    parser = argparse.ArgumentParser(description="breakdown of the functional power at the workload")
    parser.add_argument("out", help="folder for report.txt, units.tsv and flops.tsv")
    parser.add_argument("--instances", default=SIGNOFF / "power/instances.tsv")
    parser.add_argument("--report", default=SIGNOFF / "report.json")
    parser.add_argument("--groups", default=SIGNOFF / "power/clocks.log")
    parser.add_argument("--netlist", default="build/eco1/layout/tbc_chip.v")
    parser.add_argument("--activity", default="build/eco1/activity/workload.saif")
    parser.add_argument("--liberty", action="append", default=None)
    args = parser.parse_args()
    liberty = args.liberty or [
        PDK / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        PDK / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
        PDK / "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
        "tests/models/bondpad_70x70.lib",
    ]

    try:
        rows = read_instances(args.instances)
        figures = read_figures(args.report)
        groups, clock_lines = read_groups(args.groups)
        cells, voltage = read_cells(liberty)
        instances, ports = read_netlist(args.netlist)
        toggles, duty, window_ns = read_activity(args.activity)
    except InputError as error:
        sys.exit(f"power_breakdown: {error}")

    failures = []
    out = []

    # instances against the netlist
    power = {}
    for name, cell, internal, switching, leakage, total in rows:
        if name not in instances:
            failures.append(f"{name} is in the power table but not in the netlist")
        elif instances[name][0] != cell:
            failures.append(f"{name} is {cell} in the power table and {instances[name][0]} in the netlist")
        power[name] = (cell, internal, switching, leakage, total)
    unknown = sorted({cell for cell, pins in instances.values() if cell not in cells and pins})
    no_power = [name for name in instances if name not in power]
    if unknown:
        failures.append(f"no Liberty for {', '.join(unknown)}")
    if failures:
        sys.exit("power_breakdown: " + "; ".join(failures[:5]))

    # classes as the sign-off sums them
    def signoff_class(name, cell):
        if cell.startswith("RM_IHPSG13"):
            return "macro"
        if cell.startswith("sg13g2_IOPad") or cell.startswith("sg13g2_Corner") or \
                cell.startswith("sg13g2_Filler") or cell == "bondpad_70x70":
            return "pad"
        if name in groups["clock"]:
            return "clock"
        if name in groups["sequential"]:
            return "sequential"
        return "combinational"

    klass = {name: signoff_class(name, values[0]) for name, values in power.items()}
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        for index, value in enumerate((internal, switching, leakage, total)):
            sums[klass[name]][index] += value
            sums["total"][index] += value
    reference = {"total": figures["total"], **{name: figures[name] for name in CLASSES}}
    parts = {"internal": (0, figures["internal"]), "switching": (1, figures["switching"]),
             "leakage": (2, figures["leakage"])}
    summary = []
    for name in ["total"] + CLASSES:
        summed = sums[name][3] * 1e3
        error = (summed - reference[name]) / reference[name]
        summary.append((CLASS_TITLES.get(name, name), f"{reference[name]:.3f}", f"{summed:.3f}",
                        f"{error * 100:+.4f}%", str(sum(1 for value in klass.values() if value == name)
                                                     if name != "total" else len(klass))))
        if abs(error) > TOLERANCE:
            failures.append(f"{name}: {summed:.3f} mW from the instances against {reference[name]:.3f} mW")
    for name, (index, figure) in parts.items():
        summed = sums["total"][index] * 1e3
        error = (summed - figure) / figure
        summary.append((name, f"{figure:.3f}", f"{summed:.3f}", f"{error * 100:+.4f}%", ""))
        if abs(error) > TOLERANCE:
            failures.append(f"{name}: {summed:.3f} mW from the instances against {figure:.3f} mW")
    if failures:
        sys.exit("power_breakdown: totals do not add up within 1%: " + "; ".join(failures))
    out.append("Functional power at the workload, typical corner, by unit")
    out.append("")
    table("Class totals (mW): the sign-off's figures and the instances' sum",
          ["class", "sign-off", "instances", "difference", "instances"], summary, out)
    out.append("Classes are taken in this order: SRAM macros, pad-ring cells (pads, corners, pad fillers,")
    out.append("bond pads), the sign-off's clock group (cells whose every output carries a clock), its")
    out.append("sequential group (all registers), and the rest as combinational. A net's switching power")
    out.append("is booked to its driver, so clock nets fall into the clock tree class and every flip-flop's")
    out.append("clock-pin energy into the flip-flop class.")
    out.append("")

    # structure
    design = Design(instances, ports, cells)
    clock_ports = set(clock_lines)
    walk, path_cells = clock_roots(design, clock_ports)
    sequential = [name for name in instances if cells.get(instances[name][0], {}).get("sequential")]
    roots = {}
    for name in sequential:
        cell = cells[instances[name][0]]
        clock_nets = design.inputs(name, only=cell["clock_pins"]) if cell["clock_pins"] else []
        found_ports, found_gates = set(), set()
        for net in clock_nets:
            more_ports, more_gates = walk(net)
            found_ports |= more_ports
            found_gates |= more_gates
        roots[name] = (found_ports, found_gates)
    clock_class = {name for name, value in klass.items() if value == "clock"}
    structural_clock = {name for name in path_cells if klass[name] != "pad"}
    structural_sequential = set(sequential)
    signoff_clock = {name for name in groups["clock"] if klass.get(name) == "clock"}
    only_signoff = sorted(signoff_clock - structural_clock)
    only_traced = sorted(structural_clock - signoff_clock)
    out.append("Reproduction of the groups from the netlist and Liberty:")
    out.append(f"  registers (Liberty ff, latch or memory): {len(structural_sequential)}, the sign-off's "
               f"sequential group: {len(groups['sequential'])}, in both: "
               f"{len(structural_sequential & groups['sequential'])}")
    out.append(f"  clock path cells traced from every clock pin back to its clock port: {len(structural_clock)},"
               f" the sign-off's clock class: {len(signoff_clock)}, in both: "
               f"{len(structural_clock & signoff_clock)}")
    if only_signoff:
        watts = sum(power[name][4] for name in only_signoff)
        out.append(f"  in the sign-off's clock class only: {len(only_signoff)} cells, {watts * 1e3:.3f} mW, "
                   f"such as {', '.join(only_signoff[:4])}")
    if only_traced:
        out.append(f"  traced only: {len(only_traced)}, such as {', '.join(only_traced[:4])}")
    for port, (period, count) in sorted(clock_lines.items()):
        traced = sum(1 for name in sequential if port in roots[name][0] and
                     (port == "test_clk" or "test_clk" not in roots[name][0] or len(roots[name][0]) == 1))
        out.append(f"  registers on {port}: {count} by the sign-off, {traced} traced")
    out.append("")

    unit, method = assign_units(design, clock_class)
    for name, value in klass.items():
        if value == "pad":
            unit[name], method[name] = "top-level", "pad ring"
    methods = collections.Counter(method[name] for name in power)
    out.append("Units: the second name level (u_core.u_NAME) where the name has one; other cells take the unit")
    out.append("of every cell they drive when that is a single unit, and are otherwise 'clock tree' (clock")
    out.append("class) or 'top-level'. The pad ring and cells that drive nothing (fill, taps, antenna diodes)")
    out.append("are 'top-level'.")
    out.append("  " + ", ".join(f"{count} cells by {key}" for key, count in sorted(methods.items())))
    out.append("")

    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in power.items():
        by_unit[unit[name]][klass[name]] += total
    order = sorted(by_unit, key=lambda key: (key in ("clock tree", "top-level"), -sum(by_unit[key].values())))
    unit_rows = []
    grand = sums["total"][3]
    for key in order:
        values = by_unit[key]
        unit_total = sum(values.values())
        unit_rows.append([key] + [fmt_mw(values[name]).strip() for name in CLASSES] +
                         [fmt_mw(unit_total).strip(), f"{unit_total / grand * 100:.1f}%"])
    unit_rows.append(["total"] + [fmt_mw(sums[name][3]).strip() for name in CLASSES] +
                     [fmt_mw(grand).strip(), "100.0%"])
    table("Power by unit and class (mW)", ["unit"] + [CLASS_TITLES[name] for name in CLASSES] + ["total", "share"],
          unit_rows, out)

    # flip-flop activity
    cycles = {}
    for port in clock_ports:
        if port not in toggles:
            sys.exit(f"power_breakdown: the activity has no clock port {port}")
        cycles[port] = toggles[port] // 2
    frequency = {port: cycles[port] / (window_ns * 1e-9) for port in cycles}
    out.append(f"Activity: the RTL workload run, {window_ns:.3f} ns from time 0 "
               f"(the sign-off's power window is {figures['window']:.3f} ns); "
               + ", ".join(f"{port} {cycles[port]} cycles" for port in sorted(cycles)))
    out.append("A register bit's change share is the number of changes of its value divided by the cycles")
    out.append("of its own clock. A bit loads at least that often, so the share is a lower bound of its load")
    out.append("rate. Registers without an RTL signal of their own name (spare flip-flops, lockup latches) count as")
    out.append("'no signal'.")
    out.append("")

    slew = ASSUMED_CLOCK_SLEW_NS
    flops = [name for name in sequential if klass[name] == "sequential"]
    energy = {}
    for cell in sorted({instances[name][0] for name in flops} | {"sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1"}):
        if cells[cell]["clock_pins"] == ["CLK"] and \
                any(child["type"] == "ff" for child in cells[cell]["node"]["children"]):
            states, default = clock_pin_energy(cells[cell], slew)
            energy[cell] = {"states": states, "default": default, "cap": clock_pin_capacitance(cells[cell]),
                            "low": clock_pin_energy(cells[cell], 0.0966)[0],
                            "high": clock_pin_energy(cells[cell], 0.3294)[0]}

    records = []
    for name in sorted(flops):
        cell, internal, switching, leakage, total = power[name]
        found_ports, gates = roots[name]
        functional = sorted(found_ports - {"test_clk"}) or sorted(found_ports)
        domain = "+".join(functional) or "none"
        signal = name.split("$", 1)[0] if "$" in name else None
        count = toggles.get(signal) if signal else None
        clocked = cycles.get(domain, 0)
        share = count / clocked if count is not None and clocked else None
        if not clocked:
            group = "no clock"
        elif share is None:
            group = "no signal"
        else:
            group = change_bin(share)
        record = {"name": name, "cell": cell, "unit": unit[name], "domain": domain, "gates": sorted(gates),
                  "toggles": count, "cycles": clocked, "share": share, "bin": group, "internal": internal,
                  "total": total, "liberty": 0.0, "signoff": 0.0, "charge": 0.0}
        if domain in frequency and not gates and cell in energy:
            high = duty.get(signal, 0.5)
            per_cycle = energy[cell]
            record["liberty"] = per_cycle["states"] * 1e-12 * frequency[domain]
            record["signoff"] = (per_cycle["default"] + per_cycle["states"] * (high ** 2 + (1 - high) ** 2)) \
                * 1e-12 * frequency[domain]
            record["charge"] = per_cycle["cap"] * 1e-12 * voltage ** 2 * frequency[domain]
        records.append(record)

    flop_units = sorted({record["unit"] for record in records},
                        key=lambda key: (key in ("clock tree", "top-level"), key))
    rows_out = []
    for key in flop_units + ["total"]:
        members = [record for record in records if key == "total" or record["unit"] == key]
        unit_power = sum(record["total"] for record in members)
        liberty = sum(record["liberty"] for record in members)
        booked = sum(record["signoff"] for record in members)
        rows_out.append([key, str(len(members)), f"{len(members) / len(records) * 100:.1f}%",
                         str(sum(1 for record in members if record["gates"])), f"{unit_power * 1e3:.3f}",
                         f"{liberty * 1e3:.3f}", f"{booked * 1e3:.3f}",
                         f"{booked / unit_power * 100:.0f}%" if unit_power else "-"])
    table("Flip-flops by unit: count, share of all clock pins, those behind a clock gate, their power (mW), "
          "and its clock-pin part (ungated flip-flops, estimate)",
          ["unit", "flops", "pins", "gated", "power", "clock pin, Liberty", "clock pin, sign-off", "share"],
          rows_out, out)

    columns = [name for name, _ in BINS] + ["no signal", "no clock"]
    histogram = []
    for key in flop_units + ["total"]:
        members = [record for record in records if key == "total" or record["unit"] == key]
        counts = collections.Counter(record["bin"] for record in members)
        histogram.append([key] + [str(counts[column]) for column in columns])
    table("Flip-flops by the share of their clock's cycles in which their value changes, workload run",
          ["unit"] + columns, histogram, out)

    # clock gating estimate
    basis = energy["sg13g2_sdfrbpq_1"]
    clk_hz = frequency["clk"]
    out.append("Clock gating estimate. Gating a flip-flop saves its clock-pin energy in the cycles in which")
    out.append("it does not load, and the charge of its clock pin. The basis is the Liberty typical view,")
    out.append("sg13g2_sdfrbpq_1 CLK internal power with RESET_B high, scan off and D equal to Q, at an")
    out.append(f"assumed clock slew of {slew} ns: {basis['states']:.5f} pJ a cycle ({basis['low']:.5f} to "
               f"{basis['high']:.5f} pJ from 0.0966 to 0.3294 ns),")
    out.append(f"{basis['states'] * clk_hz * 1e-6:.3f} uW at {clk_hz / 1e6:.3f} MHz. sg13g2_dfrbpq_1 takes "
               f"{energy['sg13g2_dfrbpq_1']['states']:.5f} pJ.")
    out.append("The sign-off's power analysis adds the CLK group without a condition "
               f"({basis['default']:.5f} pJ) at full")
    out.append("weight to the conditional groups, which it weights by the chance of their state, taking D")
    out.append("and Q as independent. The 'sign-off' columns repeat that booking with each bit's duty from")
    out.append("the RTL run.")
    never = [record for record in records if record["bin"] == "never" and record["domain"] == "clk"
             and not record["gates"] and record["cell"] == "sg13g2_sdfrbpq_1"]
    if never:
        mean = sum(record["internal"] for record in never) / len(never)
        booked = sum(record["signoff"] for record in never) / len(never)
        out.append(f"Check: the {len(never)} ungated sg13g2_sdfrbpq_1 on clk that never change draw "
                   f"{mean * 1e6:.3f} uW of internal power")
        out.append(f"each in the sign-off, the booking above gives {booked * 1e6:.3f} uW "
                   f"({(booked / mean - 1) * 100:+.1f}%), the Liberty states alone "
                   f"{basis['states'] * clk_hz * 1e-6:.3f} uW.")
    out.append(f"A CLK pin of {basis['cap'] * 1e3:.2f} fF charged at {voltage} V takes "
               f"{basis['cap'] * 1e-12 * voltage ** 2 * clk_hz * 1e6:.3f} uW on clk, booked to the clock tree")
    out.append("class. Wire, leaf buffers and the clock gates with their enable logic are left out, so the")
    out.append("savings are gross. They are an upper bound for the flip-flops counted, since a bit may load")
    out.append("more often than it changes.")
    out.append("Flip-flops behind a clock gate, on no running clock or without an RTL signal are not counted.")
    out.append("")

    def rare(record, limit):
        if record["share"] is None or record["gates"] or record["domain"] not in frequency:
            return False
        return record["share"] == 0 if limit == 0 else record["share"] < limit

    estimate_rows = []
    header = ["unit"]
    for label, _ in RARE_LIMITS:
        header += [f"{label} flops", "internal now", "Liberty", "sign-off"]
    header += ["<10% pin charge"]
    for key in flop_units + ["total"]:
        row = [key]
        for label, limit in RARE_LIMITS:
            members = [record for record in records if (key == "total" or record["unit"] == key)
                       and rare(record, limit)]
            row += [str(len(members)), f"{sum(record['internal'] for record in members) * 1e3:.3f}",
                    f"{sum(record['liberty'] * (1 - record['share']) for record in members) * 1e3:.3f}",
                    f"{sum(record['signoff'] * (1 - record['share']) for record in members) * 1e3:.3f}"]
        row.append(f"{sum(record['charge'] * (1 - record['share']) for record in members) * 1e3:.3f}")
        estimate_rows.append(row)
    table("Rarely changing flip-flops by unit (cumulative by share): their internal power now, and the "
          "clock-pin power that gating could save (mW, estimate)", header, estimate_rows, out)
    out.append(f"The flip-flop class is {sums['sequential'][3] * 1e3:.3f} mW of {grand * 1e3:.3f} mW.")
    if no_power:
        out.append(f"{len(no_power)} netlist instances have no power row (cells without power, such as ties).")

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.txt").write_text("\n".join(out) + "\n")
    with open(folder / "units.tsv", "w") as tsv:
        tsv.write("\t".join(["unit"] + CLASSES + ["total"]) + "\n")
        for key in order:
            tsv.write("\t".join([key] + [f"{by_unit[key][name]:.6e}" for name in CLASSES] +
                                [f"{sum(by_unit[key].values()):.6e}"]) + "\n")
    with open(folder / "flops.tsv", "w") as tsv:
        tsv.write("instance\tcell\tunit\tclock\tgates\tchanges\tcycles\tshare\tbin\tinternal_w\ttotal_w\t"
                  "clock_pin_liberty_w\tclock_pin_signoff_w\n")
        for record in records:
            tsv.write("\t".join([record["name"], record["cell"], record["unit"], record["domain"],
                                 ";".join(record["gates"]) or "-",
                                 "" if record["toggles"] is None else str(record["toggles"]), str(record["cycles"]),
                                 "" if record["share"] is None else f"{record['share']:.6f}", record["bin"],
                                 f"{record['internal']:.6e}", f"{record['total']:.6e}",
                                 f"{record['liberty']:.6e}", f"{record['signoff']:.6e}"]) + "\n")
    print((folder / "report.txt").read_text(), end="")


if __name__ == "__main__":
    main()

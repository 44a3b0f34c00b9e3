#!/usr/bin/env python3
"""Plans the release 1.1 change of the finished layout with its spare gates.

The line writer's complete-line count of channel c must also clear while the
burst loop's restart[c] is set. In the finished netlist the count registers
read chan_locked[c] through a tree of buffers and inverters. Every count-only
gate input on that tree moves to locked & ~restart (keep) or its complement
(clear), made by a spare NOR2 and a spare inverter near the count logic.
"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
CHANNELS = 4
SEGMENT_LIMIT = 1100000
LOCKED = "u_core.u_sync_separator.locked[{c}]"
RESTART = "u_core.u_burst_loop.restart[{c}]"
COUNT = ["u_core.u_line_writer.finished[{c}]", "u_core.u_line_writer.at_mean[{c}]"] + [
    "u_core.u_line_writer.writer_complete[%d]" % bit for bit in range(3)]


def unescape(name):
    return name.replace("\\", "")


def count_registers(channel):
    names = [COUNT[0].format(c=channel), COUNT[1].format(c=channel)]
    names += ["u_core.u_line_writer.writer_complete[%d]" % (3 * channel + bit) for bit in range(3)]
    return names


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_def(path):
    cells = {}
    nets = {}
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for line in components.splitlines():
        words = line.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        location = (int(place.group(1)), int(place.group(2))) if place else None
        cells[unescape(words[1])] = {"master": words[2], "at": location}
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)((?: \( \S+ \S+ \))*)", body, re.M):
        net, pins = match.groups()
        nets[unescape(net)] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", pins)]
    return cells, nets


class Netlist:
    def __init__(self, cells, nets, directions):
        self.cells = cells
        self.nets = nets
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(dict)
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    continue
                self.pins[inst][pin] = net
                direction = directions.get(cells[inst]["master"], {}).get(pin)
                if direction == "OUTPUT" or (direction is None and pin in OUTPUTS):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.cells[inst]["master"]

    def is_register(self, inst):
        master = self.master(inst)
        return master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df") or master.startswith("sg13g2_dl")

    def is_repeater(self, inst):
        master = self.master(inst)
        return re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_\d+$", master) is not None

    def output_net(self, inst):
        for pin, net in self.pins[inst].items():
            if pin in OUTPUTS:
                return net
        return None

    def register_by_output(self, net):
        inst, _ = self.driver[net]
        if not self.is_register(inst):
            raise SystemExit("FAIL %s is not driven by a register" % net)
        return inst


def repeater_tree(netlist, root):
    """Nets that carry the root net through buffers and inverters, with their polarity."""
    tree = {root: 1}
    queue = [root]
    while queue:
        net = queue.pop()
        for inst, pin in netlist.loads.get(net, []):
            if not netlist.is_repeater(inst):
                continue
            out = netlist.output_net(inst)
            polarity = tree[net] * (-1 if "inv" in netlist.master(inst) else 1)
            if out not in tree:
                tree[out] = polarity
                queue.append(out)
    return tree


def plan_channel(netlist, channel, used):
    locked = LOCKED.format(c=channel)
    restart = RESTART.format(c=channel)
    tree = repeater_tree(netlist, locked)
    registers = {netlist.register_by_output(name) for name in count_registers(channel)}
    restart_register = netlist.register_by_output(restart)

    # combinational fan-in of the count registers, stopped at registers and at the locked tree
    cone = set()
    queue = [netlist.pins[register]["D"] for register in registers]
    while queue:
        net = queue.pop()
        if net in tree or net not in netlist.driver:
            continue
        inst, _ = netlist.driver[net]
        if inst in cone or netlist.is_register(inst) or inst.startswith("PIN"):
            continue
        cone.add(inst)
        for pin, source in netlist.pins[inst].items():
            if pin not in OUTPUTS:
                queue.append(source)

    # a gate that reads the locked tree must feed the count registers alone, through gates or directly
    moves = []
    for inst in sorted(cone):
        pins = [(pin, net) for pin, net in sorted(netlist.pins[inst].items()) if pin not in OUTPUTS and net in tree]
        if not pins:
            continue
        reached = set()
        queue = [inst]
        while queue:
            gate = queue.pop()
            for load, pin in netlist.loads.get(netlist.output_net(gate), []):
                if netlist.is_register(load):
                    if load not in registers or pin != "D":
                        raise SystemExit("FAIL channel %d: %s reads the locked tree and also reaches %s/%s"
                                         % (channel, inst, load, pin))
                elif load not in reached:
                    reached.add(load)
                    queue.append(load)
        for pin, net in pins:
            moves.append({"inst": inst, "pin": pin, "from": net, "to": "keep" if tree[net] > 0 else "clear"})
    if not moves:
        raise SystemExit("FAIL channel %d: the count logic reads no net of the locked tree" % channel)

    # spares on their tie nets still, nearest to a point (Manhattan distance, the way the wires run)
    xs = [netlist.cells[move["inst"]]["at"][0] for move in moves]
    ys = [netlist.cells[move["inst"]]["at"][1] for move in moves]
    centre = (sum(xs) / len(xs), sum(ys) / len(ys))

    def free(kind):
        for inst, cell in netlist.cells.items():
            if not inst.startswith("spare_%s_" % kind) or inst in used:
                continue
            inputs = [net for pin, net in netlist.pins[inst].items() if pin not in OUTPUTS]
            if netlist.output_net(inst) is None and all(
                    netlist.master(netlist.driver[net][0]).startswith("sg13g2_tie") for net in inputs):
                yield inst

    def take(kind, cost):
        best = min(free(kind), key=lambda inst: cost(netlist.cells[inst]["at"]), default=None)
        if best is None:
            raise SystemExit("FAIL channel %d: no free spare %s" % (channel, kind))
        used.add(best)
        return best

    def manhattan(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    nor2 = take("nor2", lambda at: manhattan(at, centre))
    nor2_at = netlist.cells[nor2]["at"]
    inverter = take("inv", lambda at: manhattan(at, nor2_at))

    # the wire leaves the south band westwards and then runs up the west band, beside the macros
    def along_band(start, end, share):
        across = abs(end[0] - start[0])
        length = share * (across + abs(end[1] - start[1]))
        if length <= across:
            return (start[0] + math.copysign(length, end[0] - start[0]), start[1])
        return (end[0], start[1] + math.copysign(length - across, end[1] - start[1]))

    # restart runs about 2 mm from the burst loop to the count logic, more than a spare's 0.3 pF limit
    # drives, so an even number of spare inverters repeats it, each segment at most 1.1 mm long
    restart_at = netlist.cells[restart_register]["at"]
    for count in (2, 4, 6):
        targets = [along_band(restart_at, nor2_at, step / (count + 1)) for step in range(1, count + 1)]
        repeaters = []
        for target in targets:
            repeaters.append(take("inv", lambda at: manhattan(at, target)))
        points = [restart_at] + [netlist.cells[inst]["at"] for inst in repeaters] + [nor2_at]
        segments = [manhattan(a, b) for a, b in zip(points, points[1:])]
        if max(segments) <= SEGMENT_LIMIT:
            break
        used.difference_update(repeaters)
    else:
        raise SystemExit("FAIL channel %d: no spare inverters repeat restart within %d um" % (channel, SEGMENT_LIMIT // 1000))

    # the inverted locked net whose driver lies nearest to the NOR2
    inverted = [net for net, polarity in tree.items() if polarity < 0]
    source = min(inverted, key=lambda net: manhattan(netlist.cells[netlist.driver[net][0]]["at"], nor2_at))

    keep = "eco1_count_keep_%d" % channel
    clear = "eco1_count_clear_%d" % channel
    gates = []
    net = restart
    for index, inst in enumerate(repeaters):
        output = "eco1_restart_%d_%d" % (channel, index)
        gates.append({"inst": inst, "inputs": {"A": net}, "output": output})
        net = output
    gates.append({"inst": nor2, "inputs": {"A": source, "B": net}, "output": keep})
    gates.append({"inst": inverter, "inputs": {"A": keep}, "output": clear})
    segments.append(manhattan(nor2_at, centre))
    return {
        "channel": channel,
        "registers": sorted(registers),
        "restart_register": restart_register,
        "locked_nets": len(tree),
        "cone_gates": len(cone),
        "gates": gates,
        "new_nets": [gate["output"] for gate in gates],
        "keep_net": keep,
        "clear_net": clear,
        "spare_ties": sorted({net for gate in gates for pin, net in netlist.pins[gate["inst"]].items()
                              if pin not in OUTPUTS}),
        "moves": moves,
        "segments_um": [round(length / 1000.0) for length in segments],
    }


def tcl_value(value):
    if isinstance(value, dict):
        return "{%s}" % " ".join("%s %s" % (tcl_value(key), tcl_value(item)) for key, item in value.items())
    if isinstance(value, (list, tuple)):
        return "{%s}" % " ".join(tcl_value(item) for item in value)
    text = str(value)
    if re.search(r"[{}\\]", text):
        raise SystemExit("FAIL %s cannot be written as a Tcl word" % text)
    return "{%s}" % text


def count_spares(netlist, expected):
    """Spare cells by kind, used (output on a net) and free; fails unless the used ones are as expected."""
    kinds = defaultdict(lambda: [0, 0])
    for inst in netlist.cells:
        if not inst.startswith("spare_") or inst.startswith("spare_tie"):
            continue
        kind = inst.split("_")[1]
        used = netlist.output_net(inst) is not None
        kinds[kind][0 if used else 1] += 1
    print("spare cells by kind: used, free")
    for kind, (used, free) in sorted(kinds.items()):
        print("  %-6s %3d %4d" % (kind, used, free))
    used = sum(counts[0] for counts in kinds.values())
    free = sum(counts[1] for counts in kinds.values())
    print("all    %3d %4d" % (used, free))
    if used != expected:
        print("FAIL spare cells used: %d, not %d" % (used, expected))
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", help="the plan as JSON")
    parser.add_argument("--tcl", help="the plan as a Tcl dict, for the layout stage")
    parser.add_argument("--count-used", type=int, metavar="N",
                        help="only count the spare cells of a finished layout, which must have N in use")
    args = parser.parse_args()

    cells, nets = read_def(args.def_file)
    netlist = Netlist(cells, nets, read_lef_directions(args.lef))
    if args.count_used is not None:
        return count_spares(netlist, args.count_used)
    if not args.out or not args.tcl:
        parser.error("--out and --tcl are needed to plan the change")
    used = set()
    plan = [plan_channel(netlist, channel, used) for channel in range(CHANNELS)]

    touched = set()
    for channel in plan:
        touched.update(move["from"] for move in channel["moves"])
        touched.update(net for gate in channel["gates"] for net in gate["inputs"].values())
        touched.update(channel["spare_ties"])
        touched.update(channel["new_nets"])
    spares = [name for name in cells if name.startswith("spare_")]
    spare_gates = [name for name in spares if not name.startswith("spare_tie")]
    used_gates = sum(len(channel["gates"]) for channel in plan)
    result = {"channels": plan, "touched_nets": sorted(touched), "spare_gates": len(spare_gates),
              "spare_gates_used": used_gates}
    with open(args.out, "w") as out:
        json.dump(result, out, indent=1)
    with open(args.tcl, "w") as out:
        out.write("set plan %s\n" % tcl_value(result))

    for channel in plan:
        print("channel %d: %s, segments %s um, %d pins moved (%d to keep, %d to clear)" % (
            channel["channel"], " ".join(gate["inst"] for gate in channel["gates"]), channel["segments_um"],
            len(channel["moves"]), sum(move["to"] == "keep" for move in channel["moves"]),
            sum(move["to"] == "clear" for move in channel["moves"])))
    print("nets touched: %d; spare gates used %d of %d, %d left" % (
        len(touched), used_gates, len(spare_gates), len(spare_gates) - used_gates))
    return 0


if __name__ == "__main__":
    sys.exit(main())

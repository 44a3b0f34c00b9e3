#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ("west", "north", "east", "south")
SUPPLY_CELLS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                                                     text, re.M).groups()]

    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    places = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", components, re.M):
        places[name] = (master, int(x) / units, int(y) / units, orient)

    # the net of every pad pin, signal or supply, and the port on it
    pad_nets = {}
    for section in ("NETS", "SPECIALNETS"):
        start = text.index(f"\n{section} ")
        body = text[start:text.index(f"\nEND {section}", start)]
        for entry in body.split(";\n"):
            match = re.match(r"\s*- (\S+)", entry)
            if not match:
                continue
            net = match.group(1)
            ports = re.findall(r"\( PIN (\S+) \)", entry)
            for instance in re.findall(r"\( (\S+) pad \)", entry):
                pad_nets[instance] = (net, ports[0] if ports else None)
    return die, places, pad_nets


def pad_map(die, places, pad_nets):
    x0, y0, x1, y1 = die
    pads = []
    for name, (master, x, y, orient) in places.items():
        if not master.startswith("sg13g2_IOPad"):
            continue
        bond = f"IO_BOND_{name}"
        if bond not in places:
            raise SystemExit(f"pad {name} has no bond pad {bond}")
        # the bond pads are 70 um squares, so the centre does not depend on the orientation
        bond_x = places[bond][1] + 35.0
        bond_y = places[bond][2] + 35.0
        distances = {"west": bond_x - x0, "east": x1 - bond_x, "south": bond_y - y0, "north": y1 - bond_y}
        edge = min(distances, key=distances.get)
        # supply pads join their net through the bond pad alone
        net, port = pad_nets.get(name) or pad_nets.get(bond, (None, None))
        supply = master in SUPPLY_CELLS
        if supply:
            port = net
        if port is None:
            raise SystemExit(f"pad {name} reaches no port")
        pads.append({"pad": name.replace("\\", ""), "cell": master, "edge": edge, "x": bond_x, "y": bond_y,
                     "kind": "supply" if supply else "signal", "port": port})

    # positions as the interface manual counts them, bond numbers clockwise from the south end of the west edge
    ordered = []
    for edge in EDGES:
        row = [pad for pad in pads if pad["edge"] == edge]
        along = "y" if edge in ("west", "east") else "x"
        row.sort(key=lambda pad: pad[along])
        for position, pad in enumerate(row, 1):
            pad["position"] = position
        if edge in ("east", "south"):
            row.reverse()
        ordered.extend(row)
    for bond, pad in enumerate(ordered, 1):
        pad["bond"] = bond
    return ordered


def expand(item):
    item = item.strip().replace("``", "")
    match = re.fullmatch(r"(\w+)\[(\d+)\] to \1\[(\d+)\]", item)
    if match:
        name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
    return [item]


def read_manual(path):
    with open(path) as handle:
        text = handle.read()
    manual = {}
    for edge, count, body in re.findall(
            r"^\.\. list-table:: (\w+) edge \((\d+) pads\)\n(.*?)(?=\n\S|\Z)", text, re.M | re.S):
        cells = re.findall(r"^\s+(?:\* )?- (.*)$", body, re.M)
        names = []
        for positions, content in zip(cells[2::2], cells[3::2]):
            items = [name for part in content.split(",") for name in expand(part)]
            bounds = [int(number) for number in re.findall(r"\d+", positions)]
            wanted = bounds[-1] - bounds[0] + 1
            if len(items) != wanted or bounds[0] != len(names) + 1:
                raise SystemExit(f"{path}: {edge} edge positions {positions} hold {len(items)} pads")
            names.extend(items)
        manual[edge.lower()] = (int(count), names)
    return manual


def compare(pads, manual):
    faults = []
    if len(pads) != 72:
        faults.append(f"pads  {len(pads)} pads, 72 expected")
    for edge in EDGES:
        layout = [pad["port"] for pad in sorted((pad for pad in pads if pad["edge"] == edge),
                                               key=lambda pad: pad["position"])]
        if edge not in manual:
            faults.append(f"{edge}  no pad table in the manual")
            continue
        count, names = manual[edge]
        if count != len(names):
            faults.append(f"{edge}  the manual's title gives {count} pads, its rows {len(names)}")
        if names != layout:
            for position, (wanted, found) in enumerate(zip(names, layout), 1):
                if wanted != found:
                    faults.append(f"{edge}  position {position}: manual {wanted}, layout {found}")
                    break
            if len(names) != len(layout):
                faults.append(f"{edge}  manual {len(names)} pads, layout {len(layout)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Write the pad map of a finished layout and check it against "
                                                 "the interface manual.")
    parser.add_argument("--def", dest="def_file", required=True, help="finished DEF")
    parser.add_argument("--manual", required=True, help="interface manual with the pad tables")
    parser.add_argument("--out", required=True, help="pad map to write (CSV)")
    arguments = parser.parse_args()

    pads = pad_map(*read_def(arguments.def_file))
    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by scripts/pad_map.py (make padmap) from {arguments.def_file}; "
                     "bond numbers run clockwise from the south end of the west edge, positions count "
                     "from the south or west end of each edge, bond-pad centres in um\n")
        handle.write("bond,pad,cell,edge,position,bond_x,bond_y,kind,port\n")
        for pad in pads:
            handle.write(f"{pad['bond']},{pad['pad']},{pad['cell']},{pad['edge']},{pad['position']},"
                         f"{pad['x']:.1f},{pad['y']:.1f},{pad['kind']},{pad['port']}\n")

    faults = compare(pads, read_manual(arguments.manual))
    counts = " ".join(f"{edge} {sum(pad['edge'] == edge for pad in pads)}" for edge in EDGES)
    supplies = sum(pad["kind"] == "supply" for pad in pads)
    print(f"pads {len(pads)} ({counts}), supply pads {supplies}, written to {arguments.out}")
    for fault in faults:
        print(f"FAIL  {fault}")
    print("PADMAP FAIL" if faults else "PADMAP PASS: the layout's pad order is the interface manual's")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

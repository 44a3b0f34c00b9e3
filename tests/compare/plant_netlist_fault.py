#!/usr/bin/env python3
"""Copy a gate-level netlist with one input bit of one instance inverted.

The bit is cut from its net and fed through a new inverter (sg13g2_inv_1 planted_fault_inverter), so
the instance sees the complement of what its driver gives. The instance is found by its name, the pin by
its name and the bit by its index, counted from the least significant end of a concatenation. The
script fails when any of them is missing, and prints the edit.
"""

import argparse
import re
import sys

FAULT_NET = "planted_fault_net"
FAULT_CELL = "sg13g2_inv_1 planted_fault_inverter"


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "


def connection_span(text, start, pin):
    """Return the start and end of the expression that PIN is connected to in the instance at START."""
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(text, start)
    end_of_instance = text.find(";", start)
    if match is None or match.start() > end_of_instance:
        return None
    depth = 1
    position = match.end()
    while depth:
        character = text[position]
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        position += 1
    return match.end(), position - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--instance", required=True, help="instance name, without the escape")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--bit", type=int, default=0, help="bit of a bus pin, 0 the least significant")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    instance = re.compile(r"^\s*\S+\s+" + re.escape(escaped(args.instance)), re.M).search(text)
    if instance is None:
        print(f"plant fault: no instance {args.instance} in {args.netlist}")
        return 1
    span = connection_span(text, instance.end(), args.pin)
    if span is None:
        print(f"plant fault: {args.instance} has no pin {args.pin}")
        return 1

    expression = text[span[0]:span[1]].strip()
    if expression.startswith("{"):
        nets = [net.strip() for net in expression.strip("{}").split(",")]
    else:
        nets = [expression]
    if not 0 <= args.bit < len(nets):
        print(f"plant fault: {args.instance}.{args.pin} has {len(nets)} bits, no bit {args.bit}")
        return 1
    index = len(nets) - 1 - args.bit
    net = nets[index]
    if not net or "'" in net:
        print(f"plant fault: bit {args.bit} of {args.instance}.{args.pin} is '{net}', not a net")
        return 1
    nets[index] = FAULT_NET
    connection = "{" + ", ".join(nets) + "}" if expression.startswith("{") else FAULT_NET

    header_end = text.find(";", text.find("module "))
    declarations = re.compile(r"^ *(wire|input|output)\b", re.M).search(text, header_end)
    module_end = text.find("endmodule", span[1])
    if declarations is None or module_end < 0:
        print(f"plant fault: cannot find the declarations and end of the module in {args.netlist}")
        return 1

    edited = (text[:declarations.start()] + f" wire {FAULT_NET};\n" + text[declarations.start():span[0]]
              + connection + text[span[1]:module_end]
              + f" {FAULT_CELL} (.A({net}), .Y({FAULT_NET}));\n" + text[module_end:])
    with open(args.out, "w") as handle:
        handle.write(edited)
    print(f"planted: bit {args.bit} of {args.instance}.{args.pin} (net {net}) now comes through "
          f"{FAULT_CELL.split()[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import re
import sys


def bare(name):
    # instance name below the bench's dut, without escapes
    name = name.replace("\\", "")
    return name.split(".dut.", 1)[1] if ".dut." in name else name


def main():
    parser = argparse.ArgumentParser(description="Judge the timing check violations of a timed simulation.")
    parser.add_argument("report", help="violation table that the simulator wrote")
    parser.add_argument("--chains", required=True, help="chains.json, which marks the first synchronizer stages")
    parser.add_argument("--reset-end", type=float, required=True,
                        help="ns at which the bench releases the chip reset after power-up")
    arguments = parser.parse_args()

    with open(arguments.chains) as handle:
        report = json.load(handle)
    first_stages = {bare(element["name"]) for chain in report["chains"] for element in chain["elements"]
                    if element.get("sync_first")}

    try:
        with open(arguments.report) as handle:
            rows = handle.read().splitlines()
    except OSError:
        print(f"FAIL no violation table at {arguments.report}")
        return 1
    if not rows or len(rows[0].split("\t")) != 8 or rows[0].split("\t")[0].isdigit():
        print(f"FAIL {arguments.report} has no header line")
        return 1

    in_reset = []
    synchronizers = []
    faults = []
    for line in rows[1:]:
        fields = line.split("\t")
        if len(fields) != 8 or not re.fullmatch(r"\d+", fields[0]):
            print(f"FAIL unparsed line: {line}")
            return 1
        time_ns = int(fields[0]) / 1000.0
        name = bare(fields[1])
        if time_ns < arguments.reset_end:
            in_reset.append(fields)
        elif name in first_stages:
            synchronizers.append(fields)
        else:
            faults.append(fields)

    print(f"{len(rows) - 1} violations: {len(in_reset)} before the reset ends at {arguments.reset_end} ns, "
          f"{len(synchronizers)} on first synchronizer stages, {len(faults)} others")
    for fields in synchronizers[:10]:
        print(f"synchronizer {fields[3]} at {int(fields[0]) / 1000.0:.3f} ns on {bare(fields[1])}")
    for fields in faults[:20]:
        print(f"FAIL {fields[3]} at {int(fields[0]) / 1000.0:.3f} ns on {bare(fields[1])} ({fields[2]}), "
              f"short by {fields[7]} ps")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Flow against sign-off slack, endpoint by endpoint."""

import argparse
import csv
import glob
import math
import os
import sys

SETS = [
    ("func", "slow", "max"),
    ("func", "fast", "min"),
    ("shift", "slow", "max"),
    ("shift", "fast", "min"),
]
OTHER_SETS = [
    ("func", "fast", "max"),
    ("func", "slow", "min"),
    ("shift", "fast", "max"),
    ("shift", "slow", "min"),
]


class Failure(Exception):
    pass


def endpoint_name(name):
    return name.replace("\\", "")


def keep_worst(table, key, slack, role):
    if key not in table or slack < table[key][0]:
        table[key] = (slack, role)


def read_flow(path):
    if not os.path.isfile(path):
        raise Failure(f"no flow report {path}")
    table = {}
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header != ["mode", "corner", "side", "role", "endpoint", "slack"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise Failure(f"{path}:{number}: {len(row)} fields, expected 6")
            mode, corner, side, role, endpoint, slack = row
            try:
                value = float(slack)
            except ValueError:
                raise Failure(f"{path}:{number}: slack '{slack}' is no number")
            keep_worst(table.setdefault((mode, corner, side), {}), endpoint_name(endpoint), value, role)
    return table


def signoff_folder(root, mode, corner):
    folders = sorted(glob.glob(os.path.join(root, "timing", mode, corner + "_*")))
    if len(folders) != 1:
        raise Failure(f"{root}: {len(folders)} timing folders for {mode} at the {corner} corner")
    return folders[0]


def read_signoff(root, mode, corner):
    path = os.path.join(signoff_folder(root, mode, corner), "sta.tsv")
    if not os.path.isfile(path):
        raise Failure(f"no sign-off report {path}")
    table = {"max": {}, "min": {}}
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in table:
                raise Failure(f"{path}:{number}: unreadable slack line")
            try:
                value = float(fields[4])
            except ValueError:
                raise Failure(f"{path}:{number}: slack '{fields[4]}' is no number")
            keep_worst(table[fields[1]], endpoint_name(fields[5]), value, fields[2])
    if not ended:
        raise Failure(f"{path} ends before its last line")
    return table


def percentile(ordered, share):
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def compare(flow, signoff, key):
    mode, corner, side = key
    ours = flow.get(key)
    theirs = signoff[side]
    if not ours:
        raise Failure(f"the flow report has no endpoints for {mode} {corner} {side}")
    if not theirs:
        raise Failure(f"the sign-off report has no endpoints for {mode} {corner} {side}")
    only_flow = sorted(set(ours) - set(theirs))
    only_signoff = sorted(set(theirs) - set(ours))
    if only_flow or only_signoff:
        examples = (only_flow + only_signoff)[:5]
        raise Failure(f"{mode} {corner} {side}: {len(only_flow)} endpoints of the flow and {len(only_signoff)} "
                      f"of the sign-off have no partner, e.g. {', '.join(examples)}")
    rows = []
    for endpoint, (slack, role) in ours.items():
        reference = theirs[endpoint][0]
        rows.append((slack - reference, endpoint, role, slack, reference))
    return rows


def summary(label, rows):
    differences = sorted(row[0] for row in rows)
    count = len(differences)
    mean = sum(differences) / count
    spread = math.sqrt(sum((value - mean) ** 2 for value in differences) / count)
    return (f"{label:<18} {count:>6} {mean:>+8.4f} {spread:>8.4f} {differences[0]:>+8.4f} "
            f"{percentile(differences, 0.001):>+8.4f} {percentile(differences, 0.999):>+8.4f} {differences[-1]:>+8.4f}")


def near_worst(rows, window):
    worst = min(row[4] for row in rows)
    return [row for row in rows if row[4] <= worst + window]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, help="slack.tsv of flow/correlation.tcl")
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder of the level")
    parser.add_argument("--outliers", type=int, default=10, help="endpoints listed at each end")
    parser.add_argument("--window", type=float, default=0.5,
                        help="endpoints within this many ns of the sign-off's worst slack are summed apart")
    parser.add_argument("--rows", help="writes every joined endpoint here")
    arguments = parser.parse_args()

    try:
        flow = read_flow(arguments.flow)
        joined = {}
        for key in SETS + OTHER_SETS:
            mode, corner, side = key
            joined[key] = compare(flow, read_signoff(arguments.signoff, mode, corner), key)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1

    heading = f"{'flow - sign-off':<18} {'count':>6} {'mean':>8} {'std':>8} {'worst -':>8} {'0.1%':>8} {'99.9%':>8} {'worst +':>8}"
    print("every endpoint (ns)")
    print(heading)
    for key in SETS + OTHER_SETS:
        print(summary(" ".join(key), joined[key]))
    print()
    print(f"endpoints within {arguments.window} ns of the sign-off's worst slack (ns)")
    print(heading)
    for key in SETS:
        print(summary(" ".join(key), near_worst(joined[key], arguments.window)))

    for key in SETS:
        rows = sorted(joined[key])
        print()
        print(f"{' '.join(key)}: largest differences, flow kinder first (flow, sign-off, difference, role, endpoint)")
        for difference, endpoint, role, slack, reference in rows[::-1][:arguments.outliers]:
            print(f"  {slack:+8.4f} {reference:+8.4f} {difference:+8.4f}  {role:<13} {endpoint}")
        print("  ...")
        for difference, endpoint, role, slack, reference in rows[:arguments.outliers][::-1]:
            print(f"  {slack:+8.4f} {reference:+8.4f} {difference:+8.4f}  {role:<13} {endpoint}")

    if arguments.rows:
        with open(arguments.rows, "w") as file:
            file.write("mode\tcorner\tside\trole\tendpoint\tflow\tsignoff\tdifference\n")
            for key, rows in joined.items():
                for difference, endpoint, role, slack, reference in sorted(rows):
                    file.write("\t".join([*key, role, endpoint, f"{slack:.6f}", f"{reference:.6f}",
                                          f"{difference:.6f}"]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

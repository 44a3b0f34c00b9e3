#!/usr/bin/env python3
"""Compare the pin records of two runs of one bench case, as tests/compare/pin_record.sv writes them.

Each stream (Y/C words, ring output, BIST outputs, chip resets) is compared in order on its own, so
that events of one time step may stand in either order. The first difference in time is printed, and
the exit status is 1 on a difference, a missing, empty or cut record, or a line that does not parse.
"""

import argparse
import sys

FIELDS = {"reset": 1, "yc": 5, "ring": 4, "bist": 3, "end": 3}
STREAMS = {"yc": "Y/C word", "ring": "ring output bit", "bist": "BIST output change", "reset": "chip reset"}


class RecordError(Exception):
    pass


def read_record(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise RecordError(f"{path} is empty")

    streams = {kind: [] for kind in STREAMS}
    resets = 0
    end = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] not in FIELDS or len(words) != FIELDS[words[0]] + 1:
            raise RecordError(f"{path}:{number}: cannot read '{line}'")
        kind = words[0]
        if end is not None:
            raise RecordError(f"{path}:{number}: '{line}' after the end line")
        if kind == "end":
            end = words[1:]
            continue
        if kind == "reset":
            resets += 1
        # time order: chip resets seen so far, then the clk cycle since the last one
        cycle = int(words[2]) if kind == "ring" else int(words[1]) if kind in ("yc", "bist") else -1
        streams[kind].append(((resets, cycle), number, line))

    if end is None:
        raise RecordError(f"{path} has no end line, the run did not finish")
    if int(end[1]) != len(streams["yc"]) or int(end[2]) != len(streams["ring"]):
        raise RecordError(f"{path}: end line counts {end[1]} words and {end[2]} ring edges, "
                          f"the record holds {len(streams['yc'])} and {len(streams['ring'])}")
    return streams


def describe(line):
    words = line.split()
    if words[0] == "yc":
        valid, channel, luma, chroma = words[2], int(words[3], 2), words[4], words[5]
        if "x" in (luma + chroma).lower() or "z" in (luma + chroma).lower():
            return f"valid {valid}, channel {channel}, Y {luma}, C {chroma} (hex, unknown bits)"
        return f"valid {valid}, channel {channel}, Y {int(luma, 16)}, C {int(chroma, 16)}"
    if words[0] == "ring":
        return f"ring_load {words[3]}, ring_dout {words[4]}"
    if words[0] == "bist":
        return f"bist_done {words[2]}, bist_fail {words[3]}"
    return "rst_n rose"


def first_difference(reference, derivative):
    found = None
    for kind in STREAMS:
        left, right = reference[kind], derivative[kind]
        for index in range(max(len(left), len(right))):
            a = left[index] if index < len(left) else None
            b = right[index] if index < len(right) else None
            if a is not None and b is not None and a[2] == b[2]:
                continue
            when = min(entry[0] for entry in (a, b) if entry is not None)
            if found is None or when < found[0]:
                found = (when, kind, index, a, b)
            break
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="record of release 1.1's RTL")
    parser.add_argument("derivative", help="record of the derivative's RTL")
    parser.add_argument("--name", default="", help="the run's name for the report")
    args = parser.parse_args()
    name = f"pin compare {args.name}".rstrip()

    try:
        reference = read_record(args.reference)
        derivative = read_record(args.derivative)
    except RecordError as error:
        print(f"{name}: FAIL {error}")
        return 1
    if not any(line.split()[2] == "1" for _, _, line in reference["yc"]):
        print(f"{name}: FAIL {args.reference} holds no Y/C pair")
        return 1

    found = first_difference(reference, derivative)
    if found is None:
        counts = ", ".join(f"{len(reference[kind])} {kind}" for kind in STREAMS)
        print(f"{name}: PASS, same pins ({counts})")
        return 0

    (resets, cycle), kind, index, a, b = found
    print(f"{name}: FAIL, first difference at {STREAMS[kind]} {index + 1}, "
          f"clk cycle {cycle} after chip reset {resets}")
    for label, entry in zip(("release 1.1", "derivative"), (a, b)):
        if entry is None:
            print(f"  {label:14} (record ends after {index} {STREAMS[kind]}s)")
        else:
            print(f"  {label:14} line {entry[1]}: {entry[2]:28} {describe(entry[2])}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

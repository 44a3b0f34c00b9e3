#!/usr/bin/env python3
"""Compare the pin records of two runs of one bench case, as tests/compare/pin_record.sv writes them.

Each stream (Y/C words, ring output, BIST outputs, test mode changes, chip resets) is compared in
order on its own, so that events of one time step may stand in either order. The first difference in
time is printed, and the exit status is 1 on a difference, a missing, empty or cut record, or a line
that does not parse.

With --scan-chains, for a netlist with its scan chains stitched, the pads that share scan data are left
out of words taken in test mode, and every event from the first scan shift on is left out.
"""

import argparse
import sys

FIELDS = {"reset": 1, "yc": 5, "ring": 4, "bist": 3, "mode": 3, "end": 3}
STREAMS = {"yc": "Y/C word", "ring": "ring output bit", "bist": "BIST output change", "mode": "test mode change",
           "reset": "chip reset"}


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
        cycle = int(words[2]) if kind == "ring" else int(words[1]) if kind in ("yc", "bist", "mode") else -1
        streams[kind].append(((resets, cycle), number, line))

    if end is None:
        raise RecordError(f"{path} has no end line, the run did not finish")
    if int(end[1]) != len(streams["yc"]) or int(end[2]) != len(streams["ring"]):
        raise RecordError(f"{path}: end line counts {end[1]} words and {end[2]} ring edges, "
                          f"the record holds {len(streams['yc'])} and {len(streams['ring'])}")
    return streams


def scan_chain_view(streams):
    """Return the streams as a netlist with scan chains can match the RTL, and the count of events left out.

    In test mode yc_y[9:0] and yc_c[5:0] carry the chains' scan outputs, which the RTL ties low, so words
    taken then keep only yc_valid, yc_chan and yc_c[9:6]. A shift moves every chain, after which no
    register of the netlist holds what the RTL's does, so the view ends at the first scan_en rise in test
    mode.
    """
    modes = streams["mode"]
    shift = next((number for _, number, line in modes if line.split()[2:] == ["1", "1"]), None)
    view = {}
    left_out = 0
    for kind, entries in streams.items():
        kept = [entry for entry in entries if shift is None or entry[1] <= shift]
        left_out += len(entries) - len(kept)
        view[kind] = kept

    masked = []
    for when, number, line in view["yc"]:
        test_mode = "0"
        for _, mode_number, mode_line in modes:
            if mode_number > number:
                break
            test_mode = mode_line.split()[2]
        if test_mode != "0":
            words = line.split()
            chroma = "".join(format(int(digit, 16), "04b") if digit in "0123456789abcdef" else digit * 4
                             for digit in words[5].lower())[-10:]
            line = " ".join(words[:4] + ["scan", chroma[:4]])
        masked.append((when, number, line))
    view["yc"] = masked
    return view, left_out


def describe(line):
    words = line.split()
    if words[0] == "yc" and words[4] == "scan":
        return f"valid {words[2]}, channel {int(words[3], 2)}, yc_c[9:6] {words[5]} (test mode)"
    if words[0] == "yc":
        valid, channel, luma, chroma = words[2], int(words[3], 2), words[4], words[5]
        if "x" in (luma + chroma).lower() or "z" in (luma + chroma).lower():
            return f"valid {valid}, channel {channel}, Y {luma}, C {chroma} (hex, unknown bits)"
        return f"valid {valid}, channel {channel}, Y {int(luma, 16)}, C {int(chroma, 16)}"
    if words[0] == "ring":
        return f"ring_load {words[3]}, ring_dout {words[4]}"
    if words[0] == "bist":
        return f"bist_done {words[2]}, bist_fail {words[3]}"
    if words[0] == "mode":
        return f"test_mode {words[2]}, scan_en {words[3]}"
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
    parser.add_argument("--scan-chains", action="store_true", help="the derivative is a netlist with scan chains")
    args = parser.parse_args()
    name = f"pin compare {args.name}".rstrip()

    try:
        reference = read_record(args.reference)
        derivative = read_record(args.derivative)
    except RecordError as error:
        print(f"{name}: FAIL {error}")
        return 1
    left_out = ""
    if args.scan_chains:
        reference, reference_out = scan_chain_view(reference)
        derivative, derivative_out = scan_chain_view(derivative)
        left_out = f", {reference_out} and {derivative_out} events from the first scan shift on left out"
    if not any(line.split()[2] == "1" for _, _, line in reference["yc"]):
        print(f"{name}: FAIL {args.reference} holds no Y/C pair")
        return 1

    found = first_difference(reference, derivative)
    if found is None:
        counts = ", ".join(f"{len(reference[kind])} {kind}" for kind in STREAMS)
        print(f"{name}: PASS, same pins ({counts}{left_out})")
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

#!/usr/bin/env python3
"""Judge one bench run on a gate-level netlist against release 1.1's RTL record of the same run.

The records are compared as tests/compare/compare_pins.py --scan-chains compares them. The first line
gives the verdict: PASS when the run finished within its limit, the pins are the same and the bench
passed; MISS when the simulator was stopped at the limit; FAIL otherwise. The exit status
is 0 on PASS only.
"""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_pins import STREAMS, RecordError, describe, first_difference, read_record, scan_chain_view  # noqa: E402

STOPPED = (124, 137)


def read_time(path):
    try:
        with open(path) as handle:
            seconds, status = handle.read().split()
        return int(seconds), int(status)
    except (OSError, ValueError):
        return None


def bench_passed(log):
    try:
        with open(log) as handle:
            return any(line.strip() == "BENCH PASS" for line in handle.read().splitlines()[-5:])
    except OSError:
        return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="record of release 1.1's RTL")
    parser.add_argument("record", help="record of the netlist")
    parser.add_argument("--log", required=True, help="the simulator's output of the netlist run")
    parser.add_argument("--time", required=True, help="file with the run's wall time in seconds and exit status")
    parser.add_argument("--limit", type=int, required=True, help="the run's wall-time limit in seconds")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()
    name = f"pin compare {args.name}"

    timing = read_time(args.time)
    if timing is None:
        print(f"{name}: FAIL, no wall time and exit status in {args.time}")
        return 1
    seconds, status = timing
    if status in STOPPED:
        print(f"{name}: MISS, stopped at the limit of {args.limit} s, the record is cut")
        return 1
    if status != 0:
        print(f"{name}: FAIL, the simulator ended with exit status {status} after {seconds} s ({args.log})")
        return 1

    try:
        reference = read_record(args.reference)
        record = read_record(args.record)
    except RecordError as error:
        print(f"{name}: FAIL, {error} ({seconds} s)")
        return 1
    reference, reference_out = scan_chain_view(reference)
    record, record_out = scan_chain_view(record)
    if not any(line.split()[2] == "1" for _, _, line in reference["yc"]):
        print(f"{name}: FAIL, {args.reference} holds no Y/C pair")
        return 1

    found = first_difference(reference, record)
    if found is not None:
        (resets, cycle), kind, index, left, right = found
        print(f"{name}: FAIL, first difference at {STREAMS[kind]} {index + 1}, "
              f"clk cycle {cycle} after chip reset {resets} ({seconds} s)")
        for label, entry in zip(("release 1.1 RTL", "netlist"), (left, right)):
            if entry is None:
                print(f"  {label:15} (record ends after {index} {STREAMS[kind]}s)")
            else:
                print(f"  {label:15} line {entry[1]}: {entry[2]:28} {describe(entry[2])}")
        return 1

    if not bench_passed(args.log):
        print(f"{name}: FAIL, same pins but the bench does not pass on the netlist ({args.log}, {seconds} s)")
        return 1
    counts = ", ".join(f"{len(reference[kind])} {kind}" for kind in STREAMS)
    left_out = f", {reference_out} and {record_out} events from the first scan shift on left out" if reference_out or record_out else ""
    print(f"{name}: PASS, same pins ({counts}{left_out}) in {seconds} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

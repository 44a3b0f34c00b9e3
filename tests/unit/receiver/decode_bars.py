#!/usr/bin/env python3
"""Hue of colour bars at a receiver of the model's Y/C output, around a repeat and a skip.

A deck of bars runs at the nominal line rate against a reference that is
faster (the read side repeats lines) or slower (it skips lines). Each output
line's chroma is demodulated with the phase and V-switch of its header, as
the interface manual defines them, and the hue of every coloured bar must lie
within HUE_TOLERANCE of the bar's colour. With --nominal the receiver ignores
the headers after the first output line and expects the deck's own line to
line sequence instead, so its hue must go wrong after the first repeat or skip.
With --speed the deck runs that many percent fast (or slow, when negative), so
that the header phase must follow the line's filtered period.
"""

import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import input_chain  # noqa: E402
import make_cases as mc  # noqa: E402
import output_chain as oc  # noqa: E402
import tbc_model  # noqa: E402

# The model's own bars come out within 3.5 degrees, while an inverted hue is 180 degrees off and
# a wrong PAL line 90 degrees.
HUE_TOLERANCE = 10.0
SUBCARRIER_HZ = {525: 3579545.45, 625: 4433618.75}
OUTPUT_RATE_HZ = 13.5e6
REFERENCE_LINES = 40
READ_START = 300
RATES = {"repeat": 0.9, "skip": 1.1}


def bar_hues():
    return [math.degrees(math.atan2(v, u)) for _, u, v in mc.bar_colours()]


def wrapped(angle):
    return (angle + 180.0) % 360.0 - 180.0


def hue_errors(pairs, phase, vswitch, std):
    """Hue error of bars 1 to 6, in degrees, with the header's phase (2^-10 cycle) and V-switch.

    The subcarrier advances by f_sc / 13.5 MHz cycles from one output sample to the next.
    """
    step = SUBCARRIER_HZ[std] / OUTPUT_RATE_HZ
    expected = bar_hues()
    errors = []
    for bar in range(1, 7):
        lo = mc.BAR_FIRST + mc.BAR_WIDTH * bar + mc.BAR_MARGIN
        hi = mc.BAR_FIRST + mc.BAR_WIDTH * (bar + 1) - mc.BAR_MARGIN
        k = np.arange(lo, hi)
        chroma = np.array([pairs[i][1] - 512 for i in k], dtype=float)
        beta = 2 * math.pi * (phase / 1024.0 + k * step)
        u = -2.0 * np.mean(chroma * np.cos(beta))
        v = 2.0 * np.mean(chroma * np.sin(beta))
        if std == 625 and not vswitch:
            v = -v
        errors.append(wrapped(math.degrees(math.atan2(v, u)) - expected[bar]))
    return errors


def deck(std, speed):
    """Channel 0 of a bars case, speed percent off the nominal line rate, long enough for both reference rates."""
    case = mc.Case(f"bars{std}", std, REFERENCE_LINES, picture="bars", seed=8, config=dict(read_start=READ_START))
    case.periods[0] = [case.p["line"] / (1.0 + speed / 100.0)] * len(case.periods[0])
    case.ref_periods = [round(case.p["ref_period"] * max(RATES.values()))] * REFERENCE_LINES
    count = case.stream_length()
    starts = [case.first_edge[0]]
    for period in case.periods[0]:
        starts.append(starts[-1] + period)
    channel = mc.Channel(std, starts, case.channel_lines(0), "bars", case.seed * 10)
    return case, np.asarray(starts), channel.samples(count)


def model_lines(std, starts, samples):
    """Input line number of each output line's middle line, to (pairs, (phase, vswitch)), and the lock line."""
    runs = tbc_model.expected_lines(samples.tolist(), std)
    if not runs:
        raise SystemExit("the model never locks on the deck")
    lines = {}
    for edge, pairs, header in runs[0]:
        n = int(np.argmin(np.abs(starts - edge)))
        lines[n] = (pairs, header)
    return lines, min(lines) - mc.STANDARDS[std]["spacing"]


def read_sequence(case, starts, lock_line):
    """Middle input line of each reference line's output, None where the channel is not read, and the events."""
    spacing = case.p["spacing"]
    events = mc.simulate_window(case, starts, lock_line=lock_line)
    by_line = {}
    for event in events:
        by_line.setdefault(event[0], []).append(event)
    newest = None
    sequence = []
    for r in range(case.ref_lines):
        kinds = [e[1] for e in by_line.get(r, [])]
        if "start" in kinds:
            newest = by_line[r][kinds.index("start")][2]
        elif newest is not None:
            if "skip" in kinds:
                newest = by_line[r][kinds.index("skip")][2]
            elif "repeat" not in kinds:
                newest += 1
        if "stop" in kinds:
            newest = None
        sequence.append((r, None if newest is None else newest - spacing, kinds))
    return sequence, events


def run(std, kind, nominal, case, starts, lines, lock_line):
    case.ref_periods = [round(case.p["ref_period"] * RATES[kind])] * REFERENCE_LINES
    sequence, events = read_sequence(case, starts, lock_line)
    first = None
    event_line = None
    first_wrong = None
    decoded_after = 0
    index = 0
    for r, n, kinds in sequence:
        if kind in kinds and event_line is None:
            event_line = r
        if n is None or n not in lines:
            continue
        pairs, (phase, vswitch) = lines[n]
        if first is None:
            first = n
        shown = (phase, vswitch)
        if nominal:
            predicted = first + index
            if predicted not in lines:
                break
            phase, vswitch = lines[predicted][1]
        index += 1
        errors = hue_errors(pairs, phase, vswitch, std)
        worst = max(abs(e) for e in errors)
        good = worst <= HUE_TOLERANCE
        if event_line is not None:
            decoded_after += 1
        note = ",".join(kinds) if kinds else ""
        print(f"  {kind} {std}: reference line {r:2d} input line {n:2d} header {shown[0]:4d} v{shown[1]}"
              f"{' decoded with ' + str((phase, vswitch)) if nominal else ''}: worst hue error {worst:6.1f}"
              f" degrees {'ok' if good else 'WRONG'} {note}")
        if not good and first_wrong is None:
            first_wrong = r
    return event_line, decoded_after, first_wrong


def main():
    parser = argparse.ArgumentParser(description="Decodes colour bars from the model's output with the line headers.")
    parser.add_argument("--std", type=int, choices=(525, 625), required=True)
    parser.add_argument("--nominal", action="store_true",
                        help="ignore the headers after the first output line and expect the nominal sequence")
    parser.add_argument("--speed", type=float, default=0.0, help="deck speed error in percent, positive when fast")
    parser.add_argument("--nominal-turn", action="store_true",
                        help="a model that carries the header phase from the burst with the nominal DTHETA")
    args = parser.parse_args()
    if args.nominal_turn:
        input_chain.SPEED_TURN = False

    case, starts, samples = deck(args.std, args.speed)
    lines, lock_line = model_lines(args.std, starts, samples)
    print(f"{args.std}: deck {args.speed:+.1f}% off speed locks at input line {lock_line}, "
          f"hue tolerance {HUE_TOLERANCE} degrees")
    failures = []
    for kind in RATES:
        event_line, decoded_after, first_wrong = run(args.std, kind, args.nominal, case, starts, lines, lock_line)
        if event_line is None or decoded_after < 3:
            failures.append(f"no {kind} with three decoded lines after it")
        elif first_wrong is not None:
            where = "after" if first_wrong >= event_line else "before"
            failures.append(f"first wrong hue at reference line {first_wrong}, {where} the {kind} at line {event_line}")
    if failures:
        for failure in failures:
            print(f"RECEIVER FAIL: {failure}")
        sys.exit(1)
    print("RECEIVER PASS")


if __name__ == "__main__":
    main()

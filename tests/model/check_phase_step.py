#!/usr/bin/env python3
"""Line start correction, V-switch and line phase of the reference model on 625 tapes.

The steady tape has the true subcarrier, the PAL burst swing, a vertical
interval in every field and colour bars without noise, so a loop that follows
the subcarrier exactly gives every line the same start correction tau. After
the loop settles, the check fails when tau of a line whose burst the loop uses
lies more than 1 LSB from the mean, when a line's V-switch differs from the
tape's, when the line phase of two stored lines in a row differs from the
nominal step by more than 2 LSB, or when the line phase is more than 5 LSB
from the tape's mean burst phase at stored sample 3, or 2 LSB on average.

Two more tapes test the swing handling. On the first the channel locks on the
last line with burst before the burst blanking, so the next measured line is
an even number of lines on and has the same swing. From the third measured
line after the lock, every line must have the tape's V-switch, |d| at most 3
degrees and its line phase within 5 LSB of the tape's. The second is the
steady tape with the phase of a few single lines and pairs of lines moved by
52 degrees (2.3 times the 23 degrees of a 0.39-sample edge jitter) against
their swing. After the loop settles, no line may have the wrong V-switch and
every line phase must lie within 5 LSB of the tape's, the moved lines
included.

The last tapes break the loop's alignment on purpose: a first measured line
moved by 100 degrees, and tape edits with a subcarrier jump of 150, 165 or
180 degrees, with and without a break in the V-switch sequence. From the
fifth measured line after the event on, every line must have the tape's
V-switch and its line phase within 5 LSB of the tape's. A steady tape with a
sync edge noise of 0.39 samples rms and a chroma phase jitter of up to 15
degrees on every line must never restart the loop nor give a wrong V-switch.
"""

import argparse
import dataclasses
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import input_chain  # noqa: E402
import make_cases  # noqa: E402

LINES = 800
SETTLE = 64
FIELD_STARTS = (120, 432, 745)
LOCK_FIELD_STARTS = (2, 315, 627)
MOVED_LINES = (200, 240, 241, 290, 520, 560, 561, 600)
MOVE_DEGREES = 52.0
EVENT_LINES = 450
EDIT_LINE = 300
RECOVERY = 5
FIRST_MOVE_DEGREES = 100.0
EDITS = ((150.0, False), (165.0, True), (180.0, False), (0.0, True))
EDGE_NOISE = 0.39
CHROMA_JITTER = 15.0
SYNC_END = 140.0
D_LIMIT = 3.0
LIMIT = 1.0
PHASE_LIMIT = 2.0
TAPE_LIMIT = 5.0
TAPE_MEAN_LIMIT = 2.0


class Deck(make_cases.Channel):
    """The generator's 625 deck, with the phase of some lines moved, a tape edit and sync edge noise."""

    def __init__(self, *args, moved=(), late_vswitch=False, offsets=None, edit=None, edge_noise=None,
                 chroma_jitter=None):
        super().__init__(*args)
        self.moved = set(moved)
        self.late = late_vswitch
        self.offsets = offsets or {}
        self.edit = edit
        self.edge_noise = edge_noise
        self.chroma_jitter = chroma_jitter

    def vswitch(self, number):
        if self.edit is not None and self.edit[2] and number >= self.edit[0]:
            number += 1
        return super().vswitch(number - 1 if self.late else number)

    def shift(self, number):
        """Phase move of a line in cycles; a moved line goes against its swing, towards the other V-switch."""
        value = self.offsets.get(number, 0.0) / 360
        if number in self.moved:
            value += MOVE_DEGREES / 360 * (1 if self.vswitch(number) else -1)
        if self.edit is not None and number >= self.edit[0]:
            value += self.edit[1] / 360
        if self.chroma_jitter is not None:
            value += self.chroma_jitter[number] / 360
        return value

    def waveform(self, line, u):
        shift = self.shift(line.number)
        self.phase0 += shift
        value = super().waveform(line, u)
        self.phase0 -= shift
        if self.edge_noise is not None:
            early = u < SYNC_END
            value[early] = super().waveform(line, u[early] - self.edge_noise[line.number])[:]
        return value


def tape(seed, late_vswitch=False, field_starts=FIELD_STARTS, mid_line_first=False, moved=(), lines=LINES,
         **deck_options):
    p = make_cases.STANDARDS[625]
    plan = [make_cases.Line(n) for n in range(lines)]
    for field, first in enumerate(field_starts):
        for line in make_cases.vertical_interval(625, first, mid_line=(field % 2 == 1) != mid_line_first):
            if line.number < lines:
                plan[line.number] = line
    starts = make_cases.PREAMBLE + 0.37 + p["line"] * np.arange(lines + 1)
    deck = Deck(625, starts, plan, "bars", seed, moved=moved, late_vswitch=late_vswitch, **deck_options)
    count = int(starts[-1]) - 2 * p["line"]
    return deck, deck.samples(count).tolist()


def stored_lines(deck, result):
    """Tape line number and record of every stored line, with the index of the locking edge."""
    lock = next(n for n, record in enumerate(result.records) if record.lock)
    first_line = round(result.records[lock].i0 - deck.starts[0]) // deck.p["line"] - lock
    return lock, [(first_line + n, n - lock, record) for n, record in enumerate(result.records)
                  if record.stored >= 0]


def tape_error(deck, line, record):
    """Line phase less the tape's mean burst phase continued to stored sample 3, in 2^-10 cycle."""
    p = deck.p
    position = record.i0 + ((record.start << 10) + 3 * record.step) / 65536
    u = (position - deck.starts[line]) * p["line"] / (deck.starts[line + 1] - deck.starts[line])
    burst = deck.phase0 + deck.shift(line) + line * p["step"] + u * p["cycles"] / p["line"] + 0.5
    return ((record.phase / 1024 - burst + 0.5) % 1.0 - 0.5) * 1024


def degrees(d):
    return d * 360 / 65536


def check(deck, samples, burst_gain):
    result = input_chain.run(samples, 625, burst_gain)
    lock = next(n for n, record in enumerate(result.records) if record.lock)
    first_line = round(result.records[lock].i0 - deck.starts[0]) // deck.p["line"] - lock
    used = [(n - lock, record.tau) for n, record in enumerate(result.records)
            if record.stored >= 0 and n - lock >= SETTLE and record.present and not record.hold]
    taus = [tau for _, tau in used]
    mean = sum(taus) / len(taus)
    spread = max(abs(tau - mean) for tau in taus)

    # mean of each field, between the vertical intervals
    bounds = [0] + [first - lock for first in FIELD_STARTS] + [LINES]
    fields = []
    for low, high in zip(bounds, bounds[1:]):
        part = [tau for line, tau in used if low <= line < high]
        if part:
            fields.append(sum(part) / len(part))
    steps = [b - a for a, b in zip(fields, fields[1:])]
    largest_step = max(map(abs, steps)) if steps else 0.0

    # V-switch and line phase of every stored line
    settled = [(first_line + n, record) for n, record in enumerate(result.records)
               if record.stored >= 0 and n - lock >= SETTLE]
    wrong = sum(1 for line, record in settled if record.vswitch != make_cases.Channel.vswitch(deck, line))
    step = (input_chain.STANDARDS[625].nominal_step
            + input_chain.STANDARDS[625].step_remainder / input_chain.STEP_MODULUS) / 64
    phase_errors = [((b.phase - a.phase - step + 512) % 1024) - 512
                    for (_, a), (_, b) in zip(settled, settled[1:])]
    phase_error = max(map(abs, phase_errors))

    # line phase against the tape: the mean burst, continued to stored sample 3, is -cos at the tape's phase
    tape_errors = [tape_error(deck, line, record) for line, record in settled]
    tape_mean = sum(tape_errors) / len(tape_errors)
    tape_worst = max(map(abs, tape_errors))

    tape_ok = tape_worst <= TAPE_LIMIT and abs(tape_mean) <= TAPE_MEAN_LIMIT
    ok = spread <= LIMIT and largest_step <= LIMIT and wrong == 0 and phase_error <= PHASE_LIMIT and tape_ok
    print(f"burst_gain {burst_gain}: {len(taus)} lines after line {SETTLE} of the lock, "
          f"tau from {min(taus)} to {max(taus)}, mean {mean:+.2f}, largest distance from the mean {spread:.2f}, "
          f"field means {', '.join(f'{value:+.2f}' for value in fields)}, "
          f"largest step between fields {largest_step:.2f} (Q.6); "
          f"V-switch wrong on {wrong} of {len(settled)} lines; "
          f"line phase step off nominal by at most {phase_error:.2f}, line phase off the tape's "
          f"by {tape_mean:+.2f} on average and at most {tape_worst:.2f} (2^-10 cycle)")
    if spread > LIMIT or largest_step > LIMIT:
        print("FAIL tau spread")
    if wrong:
        print("FAIL V-switch")
    if phase_error > PHASE_LIMIT or not tape_ok:
        print("FAIL line phase")
    return ok


def check_lock_before_blanking(deck, samples, burst_gain):
    result = input_chain.run(samples, 625, burst_gain)
    _, lines = stored_lines(deck, result)
    measured = [line for line, _, record in lines if record.present and not record.hold]
    gap = measured[1] - measured[0]
    judged = [(line, record) for line, _, record in lines if line >= measured[2]]
    wrong = [line for line, record in judged if record.vswitch != make_cases.Channel.vswitch(deck, line)]
    d_error = max(abs(degrees(record.d)) for _, record in judged)
    tape_errors = [tape_error(deck, line, record) for line, record in judged]
    tape_worst = max(map(abs, tape_errors))
    print(f"burst_gain {burst_gain}, lock on line {measured[0]}, the last with burst before the blanking; "
          f"next measured line {measured[1]}, {gap} lines on; from line {measured[2]}: "
          f"V-switch wrong on {len(wrong)} of {len(judged)} lines{' (' + ', '.join(map(str, wrong[:8])) + ')' if wrong else ''}, "
          f"|d| at most {d_error:.1f} degrees, line phase off the tape's by at most {tape_worst:.2f} (2^-10 cycle)")
    ok = True
    if gap % 2:
        print("FAIL lock before blanking: the tape does not give an even gap")
        ok = False
    if wrong:
        print("FAIL lock before blanking: V-switch")
        ok = False
    if d_error > D_LIMIT or tape_worst > TAPE_LIMIT:
        print("FAIL lock before blanking: line phase")
        ok = False
    return ok


def check_moved_lines(deck, samples, burst_gain):
    result = input_chain.run(samples, 625, burst_gain)
    _, lines = stored_lines(deck, result)
    settled = [(line, record) for line, n, record in lines if n >= SETTLE]
    wrong = [line for line, record in settled if record.vswitch != make_cases.Channel.vswitch(deck, line)]
    tape_errors = [tape_error(deck, line, record) for line, record in settled]
    tape_worst = max(map(abs, tape_errors))
    moved = [(line, record) for line, record in settled if line in deck.moved]
    print(f"burst_gain {burst_gain}, {len(moved)} lines moved by {MOVE_DEGREES:.0f} degrees against their swing: "
          f"d {', '.join(f'{degrees(record.d):+.0f}' for _, record in moved)} degrees; "
          f"V-switch wrong on {len(wrong)} of {len(settled)} lines{' (' + ', '.join(map(str, wrong[:8])) + ')' if wrong else ''}, "
          f"line phase off the tape's by at most {tape_worst:.2f} (2^-10 cycle)")
    ok = True
    if len(moved) != len(deck.moved):
        print("FAIL moved lines: a moved line was not stored")
        ok = False
    if wrong:
        print("FAIL moved lines: V-switch")
        ok = False
    if tape_worst > TAPE_LIMIT:
        print("FAIL moved lines: line phase")
        ok = False
    return ok


def judge_recovery(deck, result, event, label):
    """Lines from the RECOVERY-th measured line after the event line on, and those settled before it."""
    _, lines = stored_lines(deck, result)
    measured = [line for line, _, record in lines if record.present and not record.hold and line >= event]
    recovered = measured[RECOVERY - 1]
    judged = [(line, record) for line, n, record in lines
              if (n >= SETTLE and line < event) or line >= recovered]
    wrong = [line for line, record in judged if record.vswitch != deck.vswitch(line)]
    tape_errors = [(line, tape_error(deck, line, record)) for line, record in judged]
    far = [line for line, error in tape_errors if abs(error) > TAPE_LIMIT]
    worst = max(abs(error) for _, error in tape_errors)
    restarts = [line for line, _, record in lines if record.restart]
    print(f"{label}: judged from line {recovered}, V-switch wrong on {len(wrong)} of {len(judged)} lines"
          f"{' (' + ', '.join(map(str, wrong[:8])) + ')' if wrong else ''}, line phase off the tape's by at most "
          f"{worst:.2f} (2^-10 cycle){' on lines ' + ', '.join(map(str, far[:8])) if far else ''}; "
          f"restarts on lines {', '.join(map(str, restarts)) if restarts else 'none'}")
    ok = not wrong and not far
    if not ok:
        print(f"FAIL phase jump: {label}")
    return ok


def check_first_moved(seed, burst_gain):
    deck, samples = tape(seed, lines=EVENT_LINES, field_starts=FIELD_STARTS[:2])
    _, lines = stored_lines(deck, input_chain.run(samples, 625, burst_gain))
    first = next(line for line, _, record in lines if record.present and not record.hold)
    deck, samples = tape(seed, lines=EVENT_LINES, field_starts=FIELD_STARTS[:2],
                         offsets={first: FIRST_MOVE_DEGREES})
    result = input_chain.run(samples, 625, burst_gain)
    return judge_recovery(deck, result, first,
                          f"burst_gain {burst_gain}, first measured line {first} moved by {FIRST_MOVE_DEGREES:.0f} degrees")


def check_edit(seed, burst_gain, jump, vswitch_break):
    deck, samples = tape(seed, lines=EVENT_LINES, field_starts=FIELD_STARTS[:2],
                         edit=(EDIT_LINE, jump, vswitch_break))
    result = input_chain.run(samples, 625, burst_gain)
    label = (f"burst_gain {burst_gain}, tape edit at line {EDIT_LINE}, subcarrier jump of {jump:.0f} degrees"
             f"{', V-switch sequence broken' if vswitch_break else ''}")
    return judge_recovery(deck, result, EDIT_LINE, label)


def check_noise(seed, burst_gain):
    rng = np.random.default_rng(seed + 100)
    edge_noise = rng.normal(0.0, EDGE_NOISE, LINES + 2)
    chroma_jitter = rng.uniform(-CHROMA_JITTER, CHROMA_JITTER, LINES + 2)
    deck, samples = tape(seed, edge_noise=edge_noise, chroma_jitter=chroma_jitter)
    result = input_chain.run(samples, 625, burst_gain)
    _, lines = stored_lines(deck, result)
    settled = [(line, record) for line, n, record in lines if n >= SETTLE]
    wrong = [line for line, record in settled if record.vswitch != deck.vswitch(line)]
    restarts = [line for line, _, record in lines if record.restart]
    largest = max(abs(degrees(record.d)) for _, record in settled if record.present and not record.hold)
    print(f"burst_gain {burst_gain}, sync edge noise {EDGE_NOISE} samples rms, chroma jitter up to "
          f"{CHROMA_JITTER:.0f} degrees: |d| at most {largest:.0f} degrees; V-switch wrong on {len(wrong)} of "
          f"{len(settled)} lines{' (' + ', '.join(map(str, wrong[:8])) + ')' if wrong else ''}; restarts on lines "
          f"{', '.join(map(str, restarts)) if restarts else 'none'}")
    ok = not wrong and not restarts
    if not ok:
        print("FAIL noise")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", type=lambda text: int(text, 0),
                        help="nominal phase step a line in the model, in 2^-16 cycle, without remainder")
    parser.add_argument("--swing", type=lambda text: int(text, 0),
                        help="swing that the model takes off a line's burst phase, in 2^-16 cycle")
    parser.add_argument("--truncated-index", action="store_true",
                        help="a model whose subcarrier table index is truncated, not rounded")
    parser.add_argument("--late-vswitch", action="store_true",
                        help="a tape whose V-switch sequence runs a line later than expected")
    parser.add_argument("--any-start", action="store_true",
                        help="a model that starts the 625 loop on the second measured line, at any distance and angle")
    parser.add_argument("--no-flywheel", action="store_true",
                        help="a model that restarts the loop on every measured line that misses")
    parser.add_argument("--sign-realign", action="store_true",
                        help="a model that re-aligns the V-switch on the sign of e alone, without a restart")
    parser.add_argument("--checks", default="steady,blanking,moved,jumps,noise",
                        help="comma-separated groups of tapes to run")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    groups = set(args.checks.split(","))

    if args.step is not None:
        input_chain.STANDARDS[625] = dataclasses.replace(input_chain.STANDARDS[625], nominal_step=args.step,
                                                         step_remainder=0)
    if args.swing is not None:
        input_chain.SWING = args.swing
    if args.truncated_index:
        input_chain.INDEX_ROUND = 0
    if args.any_start:
        input_chain.ODD_START = False
    if args.no_flywheel:
        input_chain.REALIGN = 1
    if args.sign_realign:
        input_chain.SIGN_REALIGN = True
    standard = input_chain.STANDARDS[625]
    step = standard.nominal_step + standard.step_remainder / input_chain.STEP_MODULUS
    print(f"625 tape of {LINES} lines, {make_cases.STANDARDS[625]['cycles']:.4f} subcarrier cycles a line; "
          f"model step {step:.4f} ({step * 360 / 65536:.3f} degrees)")
    results = []
    if "steady" in groups:
        deck, samples = tape(args.seed, args.late_vswitch)
        results += [check(deck, samples, gain) for gain in (0, 3)]
    if "blanking" in groups:
        deck, samples = tape(args.seed, args.late_vswitch, LOCK_FIELD_STARTS, mid_line_first=True)
        results += [check_lock_before_blanking(deck, samples, gain) for gain in (0, 3)]
    if "moved" in groups:
        deck, samples = tape(args.seed, args.late_vswitch, moved=MOVED_LINES)
        results += [check_moved_lines(deck, samples, gain) for gain in (0, 3)]
    if "jumps" in groups:
        for gain in (0, 3):
            results.append(check_first_moved(args.seed, gain))
            results += [check_edit(args.seed, gain, jump, vswitch_break) for jump, vswitch_break in EDITS]
    if "noise" in groups:
        results += [check_noise(args.seed, gain) for gain in (0, 3)]
    ok = bool(results) and all(results)
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write the input chain testbench's stimulus and expected data.

Four channels of generated video are interleaved as the capture block hands
them to the core, and the reference model gives each channel's stored lines.
Files written into the output folder:

  cycles.hex     one word a core cycle: valid (bit 12), channel (11:10), sample (9:0)
  expected.hex   the stored samples of all channels: first flag (bit 10), sample
  summary.hex    cycles, then for each channel: first expected word, count,
                 sync losses, final field, final lock
  phases.hex     for each channel a block of 256 words: the number of stored
                 lines, then each stored line's V-switch (bit 10) and phase
"""

import argparse
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent.parent.parent / "model"))

import input_chain  # noqa: E402
import video  # noqa: E402

PHASE_BLOCK = 256


RAMP_AFTER = 4


def ramp_periods(std, lines, change, run):
    """Deck line lengths whose timing error ramps by change samples a line, turning every run lines.

    The first lines are nominal, so that a channel can lock before the ramp
    starts. The runs start with long lines, so that the filtered period has
    risen when the first short line comes.
    """
    nominal = video.FORMATS[std]["samples"]
    periods = [nominal] * RAMP_AFTER
    for n in range(lines + 2 - RAMP_AFTER):
        periods.append(nominal + (change if (n // run) % 2 == 0 else -change))
    return periods


def channel_signals(std, lines, seed, aligned=False, ramp=None):
    """Four channels that differ in content, time-base error and start line.

    With aligned set, all four share channel 0's time base, so that their
    lines start together and the shared serial engines are busiest. With ramp
    set, each deck's timing error ramps by that many samples a line, up and
    down in runs of its own length, and no channel loses its signal.
    """
    vertical = 522 if std == 525 else 619
    settings = [
        dict(picture="bars", wobble=3.0, wobble_hz=25.0, jitter=0.2, first_line=vertical),
        dict(picture="ramp", wobble=6.0, wobble_hz=55.0, jitter=0.4, first_line=1, phase_jump=(18, 165.0)),
        dict(picture="noise", wobble=1.5, wobble_hz=40.0, jitter=0.1, first_line=100),
        dict(picture="flat", wobble=2.0, wobble_hz=30.0, jitter=0.2, chroma_jitter=60.0, first_line=200,
             vswitch_break=16),
    ]
    signals = []
    for channel, setting in enumerate(settings):
        if aligned:
            timing = {key: settings[0][key] for key in ("wobble", "wobble_hz", "jitter", "first_line")}
            setting = dict(setting, **timing)
        if ramp is not None:
            run = (3, 5, 8, 12)[channel]
            setting = dict(setting, wobble=0.0, jitter=0.0, periods=ramp_periods(std, lines, ramp, run))
        samples = video.generate(std, lines, noise=1.0, seed=seed if aligned else seed + channel, **setting)
        signals.append(samples)
    if ramp is not None:
        return signals
    # channel 2 loses its signal for three lines and must lock again
    period = video.FORMATS[std]["samples"]
    dropout = random.Random(seed).randrange(12, 16) * period
    for n in range(dropout, dropout + 3 * period):
        signals[2][n] = 256 + (n * 7919) % 5
    return signals


def interleave(signals, seed):
    """Core-cycle schedule: an entry (two samples) at most every second cycle, 54 in 59."""
    rng = random.Random(seed)
    length = len(signals[0])
    cycles = []
    produced = 0.0
    taken = 0
    while taken < 4 * length:
        produced += 54.0 / 59.0
        if taken // 2 < int(produced) and rng.random() < 0.97:
            first, second = (0, 2) if taken % 4 == 0 else (1, 3)
            index = taken // 4
            cycles.append((1, first, signals[first][index]))
            cycles.append((1, second, signals[second][index]))
            taken += 2
        else:
            cycles.append((0, 0, 0))
            cycles.append((0, 0, 0))
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--std", type=int, choices=(525, 625), required=True)
    parser.add_argument("--gain", type=int, default=1)
    parser.add_argument("--lines", type=int, default=30)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--aligned", action="store_true", help="one time base for all channels")
    parser.add_argument("--ramp", type=float, help="timing error ramp of every deck, samples a line")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    signals = channel_signals(args.std, args.lines, args.seed, args.aligned, args.ramp)
    cycles = interleave(signals, args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "cycles.hex", "w") as handle:
        for valid, channel, sample in cycles:
            handle.write(f"{(valid << 12) | (channel << 10) | sample:04x}\n")

    summary = [len(cycles)]
    expected = []
    phases = []
    for channel, samples in enumerate(signals):
        result = input_chain.run(samples, args.std, args.gain)
        words = []
        for line in result.lines:
            words += [((1 if j == 0 else 0) << 10) | value for j, value in enumerate(line)]
        losses = sum(1 for event in result.events if event[1] == "unlock")
        locked = 0
        for event in result.events:
            if event[1] in ("lock", "unlock"):
                locked = event[2]
        summary += [len(expected), len(words), losses, result.field, locked]
        expected += words
        stored = [record for record in result.records if record.stored >= 0]
        if len(stored) >= PHASE_BLOCK:
            raise SystemExit(f"channel {channel}: {len(stored)} stored lines, a phase block holds {PHASE_BLOCK - 1}")
        block = [len(stored)] + [(record.vswitch << 10) | record.phase for record in stored]
        phases += block + [0] * (PHASE_BLOCK - len(block))
        short = sum(1 for line in result.lines[:-1] if len(line) < input_chain.LINE_SAMPLES)
        print(f"channel {channel}: {len(result.lines)} stored lines, {short} of them short, {len(words)} samples, "
              f"events {[event[:2] for event in result.events]}")
    with open(args.out / "expected.hex", "w") as handle:
        handle.writelines(f"{word:03x}\n" for word in expected)
    with open(args.out / "phases.hex", "w") as handle:
        handle.writelines(f"{word:03x}\n" for word in phases)
    with open(args.out / "summary.hex", "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in summary)
    print(f"{len(cycles)} cycles, {len(expected)} expected samples in {args.out}")


if __name__ == "__main__":
    sys.exit(main())

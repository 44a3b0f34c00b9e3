"""Composite video test signals for the input chain's unit testbench.

The signal is built in continuous time and sampled at 27 MHz through a
time-base error, so sync, burst and picture move together as on a tape deck.
"""

import bisect
import math
import random

SAMPLE_RATE = 27.0e6
TIP = 16
BLANK = 256
WHITE = 816

# line length in samples, subcarrier, sync and burst timing in microseconds
FORMATS = {
    525: dict(samples=1716, subcarrier=315.0e6 / 88.0, sync=4.7, equalising=2.3, broad=27.1,
              burst_start=5.3, burst_cycles=9, active=(9.4, 62.0)),
    625: dict(samples=1728, subcarrier=4433618.75, sync=4.7, equalising=2.35, broad=27.3,
              burst_start=5.6, burst_cycles=10, active=(10.5, 62.5)),
}

BROAD, EQUALISING, NORMAL, NONE = "broad", "equalising", "normal", "none"


def half_lines(std, number):
    """Pulse types of the two half lines of a line, and whether it has burst and picture."""
    if std == 625:
        table = {1: (BROAD, BROAD), 2: (BROAD, BROAD), 3: (BROAD, EQUALISING),
                 4: (EQUALISING, EQUALISING), 5: (EQUALISING, EQUALISING),
                 311: (EQUALISING, EQUALISING), 312: (EQUALISING, EQUALISING),
                 313: (EQUALISING, BROAD), 314: (BROAD, BROAD), 315: (BROAD, BROAD),
                 316: (EQUALISING, EQUALISING), 317: (EQUALISING, EQUALISING),
                 318: (EQUALISING, NONE), 623: (NORMAL, EQUALISING),
                 624: (EQUALISING, EQUALISING), 625: (EQUALISING, EQUALISING)}
        blank_lines = set(range(1, 23)) | set(range(311, 336)) | {623, 624, 625}
        no_burst = set(range(1, 7)) | set(range(311, 320)) | {623, 624, 625}
    else:
        table = {1: (EQUALISING, EQUALISING), 2: (EQUALISING, EQUALISING), 3: (EQUALISING, EQUALISING),
                 4: (BROAD, BROAD), 5: (BROAD, BROAD), 6: (BROAD, BROAD),
                 7: (EQUALISING, EQUALISING), 8: (EQUALISING, EQUALISING), 9: (EQUALISING, EQUALISING),
                 263: (NORMAL, EQUALISING), 264: (EQUALISING, EQUALISING), 265: (EQUALISING, EQUALISING),
                 266: (EQUALISING, BROAD), 267: (BROAD, BROAD), 268: (BROAD, BROAD),
                 269: (BROAD, EQUALISING), 270: (EQUALISING, EQUALISING), 271: (EQUALISING, EQUALISING),
                 272: (EQUALISING, NONE)}
        blank_lines = set(range(1, 21)) | set(range(263, 283))
        no_burst = set(range(1, 10)) | set(range(263, 273))
    pulses = table.get(number, (NORMAL, NONE))
    return pulses, number not in no_burst, number not in blank_lines


def edge(t, width=0.2):
    """Raised-cosine step from 0 to 1 over width microseconds centred on t = 0."""
    if t <= -width / 2:
        return 0.0
    if t >= width / 2:
        return 1.0
    return 0.5 - 0.5 * math.cos(math.pi * (t / width + 0.5))


def pulse(t, start, length):
    """1 inside a low pulse from start for length, with soft edges."""
    return edge(t - start) - edge(t - start - length)


class Picture:
    """Active content: luma and chroma (U, V) at a point of the active line, 0 to 1."""

    def __init__(self, kind, seed=1):
        self.kind = kind
        self.random = random.Random(seed)
        self.noise = [self.random.random() for _ in range(4096)]

    def __call__(self, fraction, line):
        if self.kind == "flat":
            return 0.45, 0.3, 0.0
        if self.kind == "ramp":
            return fraction, 0.0, 0.0
        if self.kind == "bars":
            bars = [(0.75, 0.0, 0.0), (0.67, -0.25, 0.05), (0.55, 0.08, -0.3), (0.47, -0.17, -0.25),
                    (0.36, 0.17, 0.25), (0.28, -0.08, 0.3), (0.2, 0.25, -0.05), (0.07, 0.0, 0.0)]
            return bars[min(7, int(fraction * 8))]
        if self.kind == "noise":
            cell = int(fraction * 1400) + 977 * line
            return 0.05 + 0.9 * self.noise[cell % 4096], 0.0, 0.0
        raise ValueError(self.kind)


def generate(std, lines, first_line=1, picture="bars", wobble=0.0, wobble_hz=30.0,
             jitter=0.0, chroma_jitter=0.0, noise=0.0, burst_amplitude=110, seed=1,
             swinging_burst=True, vswitch_break=None, periods=None, phase_jump=None):
    """Return the 10-bit samples of `lines` lines of standard std, starting at line first_line.

    wobble is the amplitude of a sinusoidal time-base error in samples, jitter
    the amplitude in samples of a random error that changes linearly within
    each line, chroma_jitter a random chroma phase error per line in degrees,
    and noise the amplitude of uniform noise added to every sample in codes.
    In 625 the burst swings as in PAL unless swinging_burst is cleared: it
    lies at 135 degrees from +U on lines that carry V with its own sign and at
    225 degrees on lines that carry it inverted. The V-switch alternates from
    line to line across fields, and with vswitch_break set it repeats once at
    that line of the run, as at a tape edit. phase_jump (line, degrees) turns
    the subcarrier of that line of the run and all later ones, as an edit does.
    With periods given, the deck's lines take those lengths in samples, one
    after the other, and each line's content is stretched to its length.
    """
    form = FORMATS[std]
    rng = random.Random(seed)
    content = Picture(picture, seed)
    period = form["samples"] / SAMPLE_RATE * 1e6
    half = period / 2
    fsc = form["subcarrier"] * 1e-6
    total = std
    jitter_points = [rng.uniform(-jitter, jitter) for _ in range(lines + 2)]
    chroma_phase = [math.radians(rng.uniform(-chroma_jitter, chroma_jitter)) for _ in range(lines + 2)]
    wobble_phase = rng.uniform(0, 2 * math.pi)
    start_offset = rng.uniform(0, period)
    samples = []
    count = int(lines * form["samples"])
    edges = None
    if periods is not None:
        edges = [0.0]
        for length in periods:
            edges.append(edges[-1] + length)
    for n in range(count):
        t = n / SAMPLE_RATE * 1e6 + start_offset
        if edges is not None:
            moved = n + start_offset * SAMPLE_RATE * 1e-6
            line = bisect.bisect_right(edges, moved) - 1
            fraction = (moved - edges[line]) / (edges[line + 1] - edges[line])
            t = (line + fraction) * period
        position = t / period
        k = int(position)
        fraction = position - k
        error = wobble * math.sin(2 * math.pi * wobble_hz * t * 1e-6 + wobble_phase)
        if k + 1 < len(jitter_points):
            error += jitter_points[k] * (1 - fraction) + jitter_points[k + 1] * fraction
        tau = t + error / SAMPLE_RATE * 1e6
        k = int(tau // period)
        u = tau - k * period
        number = (first_line - 1 + k) % total + 1
        (first, second), has_burst, has_picture = half_lines(std, number)
        level = float(BLANK)
        depth = BLANK - TIP
        for kind, offset in ((first, 0.0), (second, half)):
            local = u - offset
            if kind == NORMAL:
                level -= depth * pulse(local, 0.0, form["sync"])
            elif kind == EQUALISING:
                level -= depth * pulse(local, 0.0, form["equalising"])
            elif kind == BROAD:
                level -= depth * pulse(local, 0.0, form["broad"])
        # the sync of the next line may begin inside this sample's window
        next_first = half_lines(std, number % total + 1)[0][0]
        if next_first != NONE:
            level -= depth * pulse(u - period, 0.0, form["broad"] if next_first == BROAD else 0.5)
        jitter_angle = chroma_phase[min(k, len(chroma_phase) - 1)]
        if phase_jump is not None and k >= phase_jump[0]:
            jitter_angle += math.radians(phase_jump[1])
        carrier = 2 * math.pi * fsc * tau + jitter_angle
        sequence = first_line + k + (1 if vswitch_break is not None and k >= vswitch_break else 0)
        v_switch = -1.0 if (std == 625 and sequence % 2 == 0) else 1.0
        if has_burst:
            burst_length = form["burst_cycles"] / fsc
            envelope = edge(u - form["burst_start"], 0.3) - edge(u - form["burst_start"] - burst_length, 0.3)
            swing = -v_switch * math.pi / 4 if swinging_burst and std == 625 else 0.0
            level += burst_amplitude * envelope * -math.sin(carrier + swing)
        start, end = form["active"]
        if has_picture and start - 0.5 < u < end + 0.5:
            gate = edge(u - start, 0.3) - edge(u - end, 0.3)
            luma, chroma_u, chroma_v = content((u - start) / (end - start), k)
            chroma = chroma_u * math.sin(carrier) + v_switch * chroma_v * math.cos(carrier)
            level += gate * (WHITE - BLANK) * (luma + 0.7 * chroma)
        if noise:
            level += rng.uniform(-noise, noise)
        samples.append(max(0, min(1023, int(math.floor(level + 0.5)))))
    return samples

"""Reference model of one channel of the input chain.

It follows the Hollow-TBC specification, sections Sync separator, Line timing,
Burst loop and Resampler, sample by sample and bit-exactly. The RTL computes
the same values with its own pipeline latencies, which change no result.
"""

from dataclasses import dataclass, field as dataclass_field
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import make_coefficients  # noqa: E402

LINE_SAMPLES = 726
PHASES = 32
COUNT_MAX = 4095
RUN_BROAD = 256
SLICE_RESET = 136
BLANK_FIRST = 128
BURST_FIRST = 160
BURST_LENGTH = 34
BURST_PRESENT = 98304
STEP_MODULUS = 625
SWING = 0x2000
REALIGN = 4
ODD_START = True
INDEX_ROUND = 512
FIRST_ACTIVE = 6
MISS_LIMIT = 0x3000
START_LOW = 0x1000
START_HIGH = 0x7000
SIGN_REALIGN = False
NOMINAL_STEP = 1 << 17
SPEED_TURN = True


@dataclass(frozen=True)
class Standard:
    lines: int
    samples: int
    dtheta: int
    nominal_step: int
    step_remainder: int
    ratio: int
    gain: int
    start: int
    turn_rate: int

    @property
    def candidate_count(self):
        return 3 * self.samples // 4

    @property
    def split_count(self):
        return self.samples // 4

    @property
    def lost_count(self):
        return 5 * self.samples // 4

    @property
    def period(self):
        return 64 * self.samples

    @property
    def tolerance(self):
        return 4 * self.samples

    @property
    def spacing(self):
        return 1 if self.lines == 525 else 2

    @property
    def active_phase(self):
        return ((self.start + FIRST_ACTIVE) * self.dtheta) & 0xFFFF


STANDARDS = {
    525: Standard(525, 1716, 8689, 0x8000, 0, 1251449, 483, 238, 259),
    625: Standard(625, 1728, 10762, 49256, 536, 1242758, 390, 258, 426),
}


COS = [round(127 * math.cos(2 * math.pi * i / 64)) for i in range(64)]
SIN = [round(127 * math.sin(2 * math.pi * i / 64)) for i in range(64)]
ATAN = [round(65536 * math.atan(2.0 ** -n) / (2 * math.pi)) for n in range(12)]


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def clip(value, low, high):
    return low if value < low else high if value > high else value


def cordic(i_value, q_value):
    """Vectoring CORDIC on 28-bit signed values, returns phi mod 2^16."""
    def wrap28(value):
        value &= (1 << 28) - 1
        return value - (1 << 28) if value & (1 << 27) else value
    if i_value < 0:
        i_value, q_value, z = -i_value, -q_value, 0x8000
    else:
        z = 0
    for n in range(12):
        if q_value >= 0:
            i_value, q_value, z = i_value + (q_value >> n), q_value - (i_value >> n), z + ATAN[n]
        else:
            i_value, q_value, z = i_value - (q_value >> n), q_value + (i_value >> n), z - ATAN[n]
        i_value, q_value = wrap28(i_value), wrap28(q_value)
    return z & 0xFFFF


@dataclass
class LineRecord:
    """Values of one accepted edge and the line that it starts."""
    i0: int
    f6: int
    period: int
    locked: bool
    lock: bool = False
    stored: int = -1
    period_filtered: int = 0
    step: int = 0
    tip: int = 0
    blank: int = 0
    slice: int = 0
    vertical: bool = False
    hold: bool = False
    i_sum: int = 0
    q_sum: int = 0
    present: bool = False
    phi: int = 0
    psi: int = 0
    acc: int = 0
    off: int = 0
    d: int = 0
    tau: int = 0
    start: int = 0
    made: int = 0
    vswitch: int = 0
    phase: int = 0
    mean: bool = False  # stored after the loop's mean was set
    restart: bool = False


@dataclass
class Result:
    lines: list = dataclass_field(default_factory=list)
    records: list = dataclass_field(default_factory=list)
    events: list = dataclass_field(default_factory=list)
    field: int = 0


def run(samples, std=625, burst_gain=1, taps=None):
    """Run one channel.

    samples: the channel's 10-bit samples at 27 MHz, oldest first.
    Returns a Result: lines (stored lines in order, each 726 samples unless
    ended early by a loss of lock or the end of the input), records (one LineRecord per
    accepted edge), events (sample index, "lock" | "unlock" | "field", value)
    and field (the final field status).
    """
    s = STANDARDS[std]
    if taps is None:
        taps = make_coefficients.taps_from_package()
    coefficients = make_coefficients.coefficients(taps)
    result = Result()

    # sync separator
    previous = 0
    count = COUNT_MAX
    slice_level = SLICE_RESET
    tip = 1023
    blank_sum = 0
    blank = 0
    f6_previous = 0
    locked = False
    previous_good = False
    split = False
    run_length = 0
    vertical_current = False
    vertical_previous = False
    field_bit = 0

    # line timing
    period_filtered = 0
    step = 0

    # burst loop
    acc = 0
    remainder = 0
    off = 0
    off_valid = False
    mean_valid = False
    vswitch = 0
    misses = 0
    restart = False
    i_sum = 0
    q_sum = 0
    line_f6 = 0

    # resampler
    history = [0] * taps
    active = False
    position = 0
    line_step = 0
    made = 0
    line = None
    line_record = None
    record = None

    for index, x in enumerate(samples):
        raw = min(count + 1, COUNT_MAX)
        below = x < slice_level
        crossing = below and previous >= slice_level
        accept = False
        if crossing and raw >= s.candidate_count:
            f6 = min(63, (64 * (previous - slice_level)) // (previous - x))
            period = 64 * raw + f6 - f6_previous
            in_range = abs(period - s.period) <= s.tolerance
            accept = in_range or not locked
        previous = x

        if accept:
            good = in_range and not split
            lock = not locked and good and previous_good
            previous_good = good
            split = False
            if lock:
                locked = True
                result.events.append((index, "lock", 1))
            if record is not None:
                record.tip = tip
            if locked and blank - tip >= 64:
                slice_level = (tip + blank) >> 1
            record = LineRecord(i0=index, f6=f6, period=period, locked=locked, lock=lock)
            record.slice = slice_level
            vertical_previous = vertical_current
            vertical_current = False
            record.hold = vertical_previous
            result.records.append(record)

            # line timing
            if lock:
                period_filtered = period
            elif locked:
                period_filtered = period_filtered + ((period - period_filtered) >> 3)
            if locked:
                step = (period_filtered * s.ratio) >> 20
                record.period_filtered = period_filtered
                record.step = step

            # burst loop
            if lock:
                acc = 0
                remainder = 0
                off = 0
                off_valid = False
                mean_valid = False
                vswitch = 0
                misses = 0
                restart = False
            elif locked:
                remainder += s.step_remainder
                carry = remainder >= STEP_MODULUS
                if carry:
                    remainder -= STEP_MODULUS
                acc = (acc + s.nominal_step + carry) & 0xFFFF
            line_f6 = f6
            record.acc = acc

            # resampler: the line in progress runs on, counted from this edge
            position -= raw << 16
            count = 0
            f6_previous = f6
            tip = x
        else:
            count = raw
            tip = min(tip, x)
            if crossing and s.split_count <= count < s.candidate_count:
                split = True
            if locked and count > s.lost_count:
                locked = False
                slice_level = SLICE_RESET
                active = False
                line = None
                result.events.append((index, "unlock", 0))

        # blanking level
        if BLANK_FIRST <= count < BLANK_FIRST + 16:
            blank_sum = x if count == BLANK_FIRST else blank_sum + x
            if count == BLANK_FIRST + 15:
                blank = blank_sum >> 4
                if record is not None:
                    record.blank = blank

        # broad pulses
        if below and run_length == RUN_BROAD - 1:
            if not vertical_current and not vertical_previous:
                field_bit = 1 if count >= s.samples // 2 + RUN_BROAD - 1 else 0
                result.events.append((index, "field", field_bit))
            vertical_current = True
            if record is not None:
                record.vertical = True
        run_length = min(run_length + 1, RUN_BROAD) if below else 0

        # burst
        if locked and BURST_FIRST <= count < BURST_FIRST + BURST_LENGTH:
            v = x - blank
            index_table = ((count * s.dtheta + INDEX_ROUND) & 0xFFFF) >> 10
            offset = count - BURST_FIRST
            weight = min(offset + 1, BURST_LENGTH - offset, 3)
            i_term = weight * v * COS[index_table]
            q_term = -weight * v * SIN[index_table]
            i_sum = i_term if count == BURST_FIRST else i_sum + i_term
            q_sum = q_term if count == BURST_FIRST else q_sum + q_term
            if count == BURST_FIRST + BURST_LENGTH - 1:
                record.i_sum, record.q_sum = i_sum, q_sum
                record.present = abs(i_sum) + abs(q_sum) >= BURST_PRESENT
                record.phi = cordic(i_sum, q_sum)
                record.psi = wrap16(record.phi + (((line_f6 - 64) * s.dtheta) >> 6))
                measured = record.present and not record.hold
                err = wrap16(record.psi - acc)

                # PAL swing: the burst lies 45 degrees below its mean on V-switch 1 lines
                predicted = vswitch ^ 1
                e = wrap16(err - off)
                found = 1 if e < 0 else 0
                fits = START_LOW <= abs(e) < START_HIGH or SIGN_REALIGN or not ODD_START
                start = (std == 625 and measured and off_valid and (not mean_valid or restart)
                         and (predicted == 1 or not ODD_START) and fits)
                renew = False
                if std == 525:
                    vswitch = 0
                elif measured and mean_valid and not restart:
                    if SIGN_REALIGN:
                        miss = found ^ predicted
                    else:
                        miss = int(abs(wrap16(e + SWING if predicted else e - SWING)) >= MISS_LIMIT)
                    if miss and miss + bin(misses).count("1") >= REALIGN:
                        renew = not SIGN_REALIGN
                        vswitch = found if SIGN_REALIGN else 0
                        misses = 0
                    else:
                        vswitch = predicted
                        misses = ((misses << 1) | miss) & 7
                elif start:
                    vswitch = found
                    misses = 0
                elif measured:
                    vswitch = 0
                    misses = 0
                else:
                    vswitch = predicted
                if std == 625 and measured and ((mean_valid and not restart and not renew) or start):
                    err = wrap16(err + SWING if vswitch else err - SWING)
                restart = (restart or renew) and not start
                record.restart = renew

                if measured:
                    if off_valid and ((mean_valid and not restart and not start) or std == 525):
                        off = wrap16(off + (wrap16(err - off) >> (burst_gain + 1)))
                    else:
                        mean_valid = mean_valid or start
                        off_valid = True
                        off = err
                    d = wrap16(err - off)
                else:
                    d = 0
                record.off, record.d = off, d
                record.mean = mean_valid if std == 625 else off_valid
                record.vswitch = vswitch
                turn = ((NOMINAL_STEP - step) * s.turn_rate) >> 6 if SPEED_TURN else 0
                record.phase = ((acc + off + s.active_phase + turn) & 0xFFFF) >> 6
                record.tau = (d * s.gain) >> 16
                record.start = s.start * 64 - record.tau - 64 + line_f6
                record.stored = len(result.lines)
                position = record.start << 10
                line_step = step
                line_record = record
                made = 0
                active = True
                line = []
                result.lines.append(line)

        # resampler
        history = history[1:] + [x]
        if active and count == (position >> 16) + taps // 2:
            phase = (position >> 11) & (PHASES - 1)
            total = sum(c * h for c, h in zip(coefficients[phase], history))
            line.append(clip((total + 512) >> 10, 0, 1023))
            made += 1
            line_record.made = made
            position += line_step
            if made == LINE_SAMPLES:
                active = False

    result.field = field_bit
    return result

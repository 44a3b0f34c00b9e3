#!/usr/bin/env python3
"""Stimulus and expected pairs of one output chain case, for the unit testbench.

The expected pairs come from a cycle-level schedule of the read side on
model/output_chain.py that holds the line memories word by word. Each pair
is also checked against the comb of whole stored lines.

Cycle t is the t-th rising clk edge, and an input of cycle t is sampled by
edge t. The resets end just after edge 8, so the launch edges are the odd ones.
"""

import argparse
import math
import os
import random
import sys
from dataclasses import replace

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..', 'model'))

import output_chain as oc  # noqa: E402

CYCLES_PER_INPUT_SAMPLE = 118 / 27
RESET_CYCLES = 8

KIND_RS = 1
KIND_HSYNC = 2
KIND_VSYNC = 3
KIND_LOCKED = 4
KIND_ENABLE = 5
KIND_HEADER = 6
KIND_MEAN = 7
HEADER_LEAD = 50

STATUS_REPEAT = 1
STATUS_SKIP = 2


CASES = {
    # four channels on a steady 625 reference, adaptive comb, blanked lines
    'steady625': dict(std=1, mode=0, threshold=16, gain=4, read_start=1100, vbi=2,
                      lines=13, drift=[0.001, -0.002, 0.0, 0.002], phase=[0.30, 0.55, 0.70, 0.10],
                      enable_off=None, unlock=None, vsync_line=3),
    # 525, comb only, drift and timing jumps that repeat, skip and restart lines
    'drift525': dict(std=0, mode=1, threshold=8, gain=20, read_start=600, vbi=0,
                     lines=17, drift=[0.06, -0.05, 0.0, 0.01], phase=[0.80, 0.05, 0.45, 0.60],
                     jumps={0: {9: -0.9}, 1: {9: 2.6}, 2: {10: 4.5}, 3: {10: -0.95}},
                     enable_off=None, unlock=None, vsync_line=None),
    # 625, notch only, drift and jumps, a channel unlocked mid-line and one disabled
    'events625': dict(std=1, mode=2, threshold=40, gain=60, read_start=0, vbi=0,
                      lines=20, drift=[0.035, -0.065, 0.0, 0.0], phase=[0.25, 0.60, 0.50, 0.62],
                      jumps={0: {8: -0.6}},
                      enable_off=(8.3, 10.6, 3), unlock=(7.4, 9.2, 2), vsync_line=None),
    # adaptive comb with a high gain and a low threshold on 525
    'gain525': dict(std=0, mode=3, threshold=2, gain=200, read_start=2000, vbi=5,
                    lines=11, drift=[0.0, 0.001, -0.001, 0.0], phase=[0.15, 0.35, 0.55, 0.75],
                    enable_off=None, unlock=None, vsync_line=1),
    # 525 line starts in the writer's pause after a line and just after the next line's first sample
    'start525': dict(std=0, mode=0, threshold=16, gain=4, read_start=600, vbi=0,
                     lines=9, drift=[0.0, 0.0, 0.0, 0.0], phase=[0.995, 0.115, 0.966, 0.568],
                     enable_off=None, unlock=None, vsync_line=None),
    # 625 channels whose burst loop sets its mean only on a later line after lock
    'mean625': dict(std=1, mode=0, threshold=16, gain=4, read_start=300, vbi=0,
                    lines=13, drift=[0.0, 0.0, 0.0, 0.0], phase=[0.20, 0.45, 0.70, 0.95],
                    enable_off=None, unlock=None, vsync_line=None, mean_line=[1, 2, 3, 4]),
}


def video_line(rng, channel, line, std, noise):
    """A stored line: bars of luma and chroma, in antiphase on lines S apart."""
    if channel == 3:
        return [rng.randrange(1024) for _ in range(oc.LINE_SAMPLES)]
    cycles_per_sample = (4433618.75 if std else 3579545.45) / 13.5e6
    line_phase = (0.75 if std else 0.5) * line
    pattern = (line // 3 + channel) % 4
    samples = []
    for j in range(oc.LINE_SAMPLES):
        bar = (j * 8) // oc.LINE_SAMPLES
        luma = 120 + ((bar * (97 + 31 * pattern)) % 700)
        amplitude = 40 + 25 * ((bar + pattern) % 6)
        if pattern == 2 and j > 400:
            amplitude = 0
        chroma = amplitude * math.cos(2 * math.pi * (cycles_per_sample * j + line_phase + 0.1 * channel))
        value = int(round(luma + chroma)) + rng.randint(-noise, noise)
        samples.append(oc.clip(value, 0, 1023))
    return samples


def line_header(channel, number):
    """Phase and V-switch that the burst loop gives a line, distinct from line to line."""
    return (389 * number + 211 * channel + 17) % 1024, (number + channel) % 2


def make_inputs(case, rng):
    """Per-cycle inputs: rs samples, syncs, lock and enable masks, line headers."""
    std = case['std']
    line_cycles = (1728 if std else 1716) * CYCLES_PER_INPUT_SAMPLE
    reference_cycles = round(line_cycles)
    first_sample = (258 if std else 238) * CYCLES_PER_INPUT_SAMPLE
    start = 40
    end = start + int((case['lines'] + 1.5) * reference_cycles)

    hsync = {}
    vsync = {}
    line = 0
    t = start + 200
    while t < end:
        hsync[t] = 1
        hsync[t + 550] = 0
        if case['vsync_line'] is not None and line == case['vsync_line']:
            vsync[t] = 1
            vsync[t + 1500] = 0
        t += reference_cycles
        line += 1

    unlock = case['unlock']
    enable_off = case['enable_off']
    locked = {}
    enable = {}
    if unlock:
        locked[start + int(unlock[0] * reference_cycles)] = ('off', unlock[2])
        locked[start + int(unlock[1] * reference_cycles)] = ('on', unlock[2])
    if enable_off:
        enable[start + int(enable_off[0] * reference_cycles)] = ('off', enable_off[2])
        enable[start + int(enable_off[1] * reference_cycles)] = ('on', enable_off[2])

    wanted = []
    headers = {}
    means = {}
    for channel in range(4):
        period = line_cycles * (1.0 - case['drift'][channel])
        origin = start + case['phase'][channel] * reference_cycles - period
        jumps = case.get('jumps', {}).get(channel, {})
        starts = []
        shift = 0.0
        number = 0
        while True:
            shift += jumps.get(number, 0.0) * period
            line_start = origin + number * period + shift + first_sample
            if line_start > end:
                break
            starts.append(line_start)
            number += 1
        for number, line_start in enumerate(starts):
            if line_start <= start:
                continue
            # a timing jump ends the line before it early
            line_end = starts[number + 1] if number + 1 < len(starts) else end
            when = max(int(line_start) - HEADER_LEAD, RESET_CYCLES + 1)
            headers.setdefault(when, []).append((channel, *line_header(channel, number)))
            if 'mean_line' in case:
                means.setdefault(when, []).append((channel, int(number >= case['mean_line'][channel])))
            samples = video_line(rng, channel, number, std, 6)
            for j, value in enumerate(samples):
                when = int(line_start + 2 * j * CYCLES_PER_INPUT_SAMPLE)
                if when >= line_end:
                    break
                # an unlocked channel makes no samples
                if unlock and channel == unlock[2]:
                    if start + unlock[0] * reference_cycles <= when < start + unlock[1] * reference_cycles:
                        continue
                wanted.append((when, channel, j, value))

    # one resampled sample a cycle at most
    wanted.sort()
    rs = {}
    last = {c: -10 for c in range(4)}
    for when, channel, j, value in wanted:
        slot = max(when, last[channel] + 1)
        while slot in rs:
            slot += 1
        rs[slot] = (channel, j == 0, value)
        last[channel] = slot
    end = max(end, max(rs) + 200)
    return dict(end=end, hsync=hsync, vsync=vsync, locked=locked, enable=enable, rs=rs, headers=headers,
                means=means)


class Schedule:
    """Cycle-level reference of the writer, the read side and the comb."""

    def __init__(self, case, inputs):
        self.case = case
        self.inputs = inputs
        self.std = case['std']
        self.spacing = oc.line_spacing(self.std)
        self.outputs = []
        self.headers = []
        self.status = []
        self.windows = []
        self.written = [dict() for _ in range(4)]

    def run(self):
        case = self.case
        inputs = self.inputs
        std = self.std
        end = inputs['end']

        hs_level = [0] * (end + 2)
        vs_level = [0] * (end + 2)
        level = 0
        for t in range(end + 2):
            level = inputs['hsync'].get(t, level)
            hs_level[t] = level
        level = 0
        for t in range(end + 2):
            level = inputs['vsync'].get(t, level)
            vs_level[t] = level

        locked = [1, 1, 1, 1]
        enable = [1, 1, 1, 1]

        # line headers: the burst loop's output, the writer's table by ring index and the read side's copy
        header_input = [(0, 0)] * 4
        header_table = [[(0, 0)] * 6 for _ in range(4)]
        header_held = [(0, 0)] * 4
        header_load = False

        # the burst loop's mean flag, and whether each stored line was begun with it set
        mean_input = [1] * 4
        at_mean = [False] * 4
        self.mean_of_line = [dict() for _ in range(4)]

        # writer
        writer_abs = [0] * 4
        words = [242] * 4
        lane = [0] * 4
        held = [[0, 0] for _ in range(4)]
        complete = [0] * 4
        finished = [False] * 4
        memory = [[[None] * 242 for _ in range(6)] for _ in range(4)]
        line_of_word = [[[None] * 242 for _ in range(6)] for _ in range(4)]
        pending_writes = []

        # read side
        next_line = 1023
        line_blank = False
        pending = False
        line_clock = 0
        start_delay = max(case['read_start'], 1)
        snapshot = None
        decide = [None, None]
        reader = [oc.Reader() for _ in range(4)]
        reader_abs = [0] * 4
        frame_blank = False
        waiting = False
        wait_count = 0
        frame_active = False
        slot = 0
        requests = []
        history = [[[None] * 5 for _ in range(3)] for _ in range(4)]
        history_lines = [[None] * 5 for _ in range(4)]

        for t in range(RESET_CYCLES + 1, end + 1):
            change = inputs['locked'].get(t)
            if change:
                locked[change[1]] = 1 if change[0] == 'on' else 0
            change = inputs['enable'].get(t)
            if change:
                enable[change[1]] = 1 if change[0] == 'on' else 0
            launch_next = (t + 1) % 2 == 1
            for c, phase, vswitch in inputs['headers'].get(t, []):
                header_input[c] = (phase, vswitch)
            for c, value in inputs['means'].get(t, []):
                mean_input[c] = value

            # the middle line's header, one cycle after the new m
            if header_load:
                for c in range(4):
                    header_held[c] = header_table[c][(reader[c].ring - self.spacing) % 6]
                header_load = False

            # reads at this edge see the memory before this edge's write
            for request in [r for r in requests if r['edge'] == t]:
                self.read(request, memory, line_of_word, history, history_lines)
            requests = [r for r in requests if r['edge'] > t]
            for edge, channel, ring, word, value, number in [w for w in pending_writes if w[0] == t]:
                memory[channel][ring][word] = value
                line_of_word[channel][ring][word] = number
            pending_writes = [w for w in pending_writes if w[0] > t]

            # genlock
            hsync_rise = t >= 3 and hs_level[t - 2] and not hs_level[t - 3]
            vsync_rise = t >= 3 and vs_level[t - 2] and not vs_level[t - 3]
            take = pending and line_clock == start_delay
            new_line_blank = line_blank
            if hsync_rise:
                this = 0 if vsync_rise else next_line
                new_line_blank = oc.ReferenceLines.blanked(this, case['vbi'])
                next_line = min(1023, this + 1)
            elif vsync_rise:
                next_line = 0

            # policy, two cycles after P
            new_reader = list(reader)
            new_reader_abs = list(reader_abs)
            if decide[1] is not None:
                header_load = True
                snap = decide[1]
                for c in range(4):
                    writer = snap['writer'][c]
                    before = reader[c]
                    after, action, event = oc.line_start(before, writer, snap['active'][c], std)
                    new_reader[c] = after
                    if action == 'start':
                        offset = (after.line - writer.line) & 15
                        offset = offset - 16 if offset >= 8 else offset
                        new_reader_abs[c] = snap['writer_abs'][c] + offset
                    elif action in ('advance', 'repeat', 'skip'):
                        new_reader_abs[c] = reader_abs[c] + {'advance': 1, 'repeat': 0, 'skip': 2}[action]
                    if event:
                        self.status.append((t, STATUS_REPEAT if event == 'repeat' else STATUS_SKIP, c))
                    if action in ('start', 'advance', 'repeat', 'skip'):
                        self.windows.append((t, c, action, oc.lead(writer.line, writer.words, after.line)))
            for c in range(4):
                if not locked[c] or not enable[c]:
                    new_reader[c] = replace(new_reader[c], reading=False)

            # issue of the read requests
            issue = launch_next and not take and (frame_active or (waiting and wait_count == 0))
            if issue:
                found = oc.slot_read(slot)
                if found is not None:
                    q, c = found
                    if reader[c].reading and locked[c] and enable[c]:
                        word, sample_lane = oc.read_word(q)
                        rings = oc.comb_rings(reader[c].ring, std)
                        lines = (reader_abs[c], reader_abs[c] - self.spacing, reader_abs[c] - 2 * self.spacing)
                        requests.append(dict(edge=t + 1, channel=c, q=q, word=word, lane=sample_lane,
                                             rings=rings, lines=lines,
                                             output=q >= oc.PREROLL_READS and not frame_blank))
                        if q == oc.HEADER_READ and not frame_blank:
                            y, value = oc.header_word(*header_held[c])
                            self.headers.append((t + 1 + oc.READ_TO_PIN, c, y, value))

            # frame counters
            if take:
                waiting = True
                wait_count = oc.FRAME_DELAY - 2
                frame_active = False
                slot = 0
            else:
                if wait_count:
                    wait_count -= 1
                if issue:
                    waiting = False
                    frame_active = slot != oc.FRAME_SLOTS - 1
                    slot += 1

            # snapshot at P
            new_decide = [None, decide[0]]
            if take:
                writers = [oc.Writer(writer_abs[c] & 15, writer_abs[c] % 6, words[c], complete[c])
                           for c in range(4)]
                active = [bool(locked[c] and enable[c]) for c in range(4)]
                new_decide[0] = dict(writer=writers, active=active, writer_abs=list(writer_abs))
                frame_blank = line_blank
            decide = new_decide

            if hsync_rise:
                pending = True
                line_clock = 1
            elif take:
                pending = False
            elif pending:
                line_clock += 1
            line_blank = new_line_blank
            reader = new_reader
            reader_abs = new_reader_abs

            # writer
            sample = inputs['rs'].get(t)
            new_complete = list(complete)
            if sample:
                c, first, value = sample
                if first:
                    # a complete line counts from the first sample of the next one, if it was begun
                    # with the mean set
                    if locked[c] and finished[c] and at_mean[c] and complete[c] != 7:
                        new_complete[c] = complete[c] + 1
                    finished[c] = False
                    at_mean[c] = bool(mean_input[c])
                    writer_abs[c] += 1
                    self.mean_of_line[c][writer_abs[c]] = at_mean[c]
                    header_table[c][writer_abs[c] % 6] = header_input[c]
                    words[c] = 0
                    lane[c] = 1
                    held[c][0] = value
                elif words[c] <= 241:
                    if lane[c] == 0:
                        held[c][0] = value
                        lane[c] = 1
                    elif lane[c] == 1:
                        held[c][1] = value
                        lane[c] = 2
                    else:
                        packed = held[c][0] | (held[c][1] << 10) | (value << 20)
                        pending_writes.append((t + 1, c, writer_abs[c] % 6, words[c], packed, writer_abs[c]))
                        if locked[c] and words[c] == 241:
                            finished[c] = True
                        words[c] += 1
                        lane[c] = 0
                        self.written[c][writer_abs[c]] = words[c]
            for c in range(4):
                if not locked[c]:
                    new_complete[c] = 0
                    finished[c] = False
                    at_mean[c] = False
            complete = new_complete
        return self

    def read(self, request, memory, line_of_word, history, history_lines):
        c = request['channel']
        samples = []
        for ring, number in zip(request['rings'], request['lines']):
            word = memory[c][ring][request['word']]
            samples.append(None if word is None else oc.unpack_sample(word, request['lane']))
        for i in range(3):
            history[c][i] = history[c][i][1:] + [samples[i]]
        history_lines[c] = history_lines[c][1:] + [(request['lines'], request['q'], request['word'],
                                                    tuple(line_of_word[c][r][request['word']] for r in request['rings']))]
        if not request['output']:
            return
        k = request['q'] - oc.PREROLL_READS
        early = [n for n in request['lines'] if not self.mean_of_line[c].get(n, False)]
        if early:
            raise SystemExit(f'channel {c} output {k} at edge {request["edge"]} uses lines {early}, '
                             f'stored before the mean was set')
        windows = history[c]
        if any(value is None for line in windows for value in line):
            raise SystemExit(f'channel {c} output {k} at edge {request["edge"]} reads an unwritten word')
        whole = True
        for entry in history_lines[c]:
            lines, q, word, held_lines = entry
            for held, wanted in zip(held_lines, lines):
                if held == wanted:
                    continue
                # a line ended early keeps the older words beyond its end
                if held is not None and held < wanted and self.written[c].get(wanted, 0) <= word:
                    whole = False
                    continue
                raise SystemExit(f'channel {c} read {q} at edge {request["edge"]} found lines {held_lines}, '
                                 f'wanted {lines}')
        luma, chroma = oc.comb_taps(windows[0], windows[1], windows[2], self.case['mode'],
                                    self.case['threshold'], self.case['gain'], self.std)
        self.outputs.append((request['edge'] + oc.READ_TO_PIN, c, luma, chroma, request['lines'], k, whole))


def write_hex(path, width, values):
    digits = (width + 3) // 4
    with open(path, 'w') as handle:
        handle.write('// generated by tests/unit/output_chain/make_stimulus.py\n')
        for value in values:
            handle.write(f'{value:0{digits}x}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('case', choices=sorted(CASES))
    parser.add_argument('folder')
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    case = CASES[arguments.case]
    rng = random.Random(arguments.seed)
    inputs = make_inputs(case, rng)
    schedule = Schedule(case, inputs)
    try:
        schedule.run()
    finally:
        leads = {}
        for t, c, action, value in schedule.windows:
            leads.setdefault(c, []).append(f'{action[0]}{value}')
        for c in sorted(leads):
            print(f'  channel {c}: ' + ' '.join(leads[c]))

    # each output against the comb of whole stored lines
    stored = {}
    for t in sorted(inputs['rs']):
        c, first, value = inputs['rs'][t]
        if first:
            stored.setdefault(c, []).append([])
        if c in stored:
            stored[c][-1].append(value)
    for cycle, c, luma, chroma, lines, k, whole in schedule.outputs:
        if not whole:
            continue
        numbered = stored[c]
        top, middle, bottom = (numbered[n - 1] for n in lines)
        expected = oc.comb_sample(top, middle, bottom, k, case['mode'], case['threshold'], case['gain'],
                                  case['std'])
        if expected != (luma, chroma):
            raise SystemExit(f'schedule and line comb differ at channel {c} sample {k}')

    schedule.outputs = [o for o in schedule.outputs if o[0] <= inputs['end']]
    schedule.headers = [h for h in schedule.headers if h[0] <= inputs['end']]
    schedule.status = [s for s in schedule.status if s[0] <= inputs['end']]
    os.makedirs(arguments.folder, exist_ok=True)
    events = []
    for t, (c, first, value) in inputs['rs'].items():
        events.append((t, KIND_RS, (c << 11) | (int(first) << 10) | value))
    for t, value in inputs['hsync'].items():
        events.append((t, KIND_HSYNC, value))
    for t, value in inputs['vsync'].items():
        events.append((t, KIND_VSYNC, value))
    for t, entries in inputs['headers'].items():
        for c, phase, vswitch in entries:
            events.append((t, KIND_HEADER, (c << 11) | (vswitch << 10) | phase))
    mean_mask = 15
    for t in sorted(inputs['means']):
        for c, value in inputs['means'][t]:
            mean_mask = (mean_mask | (1 << c)) if value else (mean_mask & ~(1 << c))
        events.append((t, KIND_MEAN, mean_mask))
    mask = {KIND_LOCKED: 15, KIND_ENABLE: 15}
    for kind, table in ((KIND_LOCKED, inputs['locked']), (KIND_ENABLE, inputs['enable'])):
        for t in sorted(table):
            state, channel = table[t]
            if state == 'on':
                mask[kind] |= 1 << channel
            else:
                mask[kind] &= ~(1 << channel)
            events.append((t, kind, mask[kind]))
    events.sort()
    write_hex(os.path.join(arguments.folder, 'events.hex'), 48,
              [(t << 24) | (kind << 20) | payload for t, kind, payload in events])
    # pairs and headers in launch order; bit 22 marks a header
    launched = [(cycle, c, luma, chroma, 0) for cycle, c, luma, chroma, lines, k, whole in schedule.outputs]
    launched += [(cycle, c, y, value, 1) for cycle, c, y, value in schedule.headers]
    launched.sort()
    write_hex(os.path.join(arguments.folder, 'expected.hex'), 48,
              [(cycle << 24) | (header << 22) | (c << 20) | (y << 10) | value
               for cycle, c, y, value, header in launched])
    write_hex(os.path.join(arguments.folder, 'status.hex'), 48,
              [(t << 24) | (kind << 16) | (c << 8) for t, kind, c in schedule.status])
    config = [case['std'], 15, case['mode'], case['threshold'], case['gain'], case['read_start'],
              case['vbi'], inputs['end'], len(events), len(launched), len(schedule.status)]
    write_hex(os.path.join(arguments.folder, 'config.hex'), 32, config)

    per_channel = [sum(1 for o in schedule.outputs if o[1] == c) for c in range(4)]
    repeats = sum(1 for s in schedule.status if s[1] == STATUS_REPEAT)
    skips = sum(1 for s in schedule.status if s[1] == STATUS_SKIP)
    print(f'{arguments.case}: {inputs["end"]} cycles, {len(events)} events, outputs per channel {per_channel}, '
          f'{len(schedule.headers)} headers, {repeats} repeats, {skips} skips')


if __name__ == '__main__':
    main()

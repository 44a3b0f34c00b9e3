import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import input_chain  # noqa: E402
import output_chain  # noqa: E402

SPACING = {525: 1, 625: 2}


def stretches(result):
    """Stored lines grouped by lock, each as (record, samples) in writing order."""
    groups = []
    for record in result.records:
        if record.stored < 0:
            continue
        if record.lock or not groups:
            groups.append([])
        groups[-1].append((record, result.lines[record.stored]))
    return groups


def expected_lines(samples, std, burst_gain=1, comb_mode=0, comb_thr=16, comb_gain=4):
    """Output lines of one channel, as runs of (i0 of the middle line, 720 (Y, C) pairs, header).

    A run holds the lines of one lock. The middle line m - S of an output
    needs lines m and m - 2S of the same lock, all three stored after the
    burst loop's mean was set, and no stored line that ended early is used.
    The header is (phase, vswitch) of the middle line.
    """
    s = SPACING[std]
    result = input_chain.run(samples, std=std, burst_gain=burst_gain)
    runs = []
    for group in stretches(result):
        outputs = []
        for i in range(s, len(group) - s):
            if not group[i - s][0].mean:
                continue
            top, middle, bottom = group[i + s][1], group[i][1], group[i - s][1]
            if min(len(top), len(middle), len(bottom)) < output_chain.LINE_SAMPLES:
                continue
            pairs = output_chain.comb_line(top, middle, bottom, std=int(std == 625), mode=comb_mode,
                                           threshold=comb_thr, gain=comb_gain)
            record = group[i][0]
            outputs.append((record.i0, pairs, (record.phase, record.vswitch)))
        if outputs:
            runs.append(outputs)
    return runs

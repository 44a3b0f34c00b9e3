"""Spare cells of a layout against those of release 1.0, by kind and band, and none in a scan chain."""

import argparse
import json
import re
import sys
from collections import Counter

SPARE = re.compile(r'^\s*-\s+(spare_(inv|nand2|nor2|mux2|sdff)_(\S+)_\d+)\s+(\S+)')


def spares(path):
    found = {}
    with open(path) as file:
        for line in file:
            match = SPARE.match(line)
            if match:
                found[match.group(1)] = (match.group(2), match.group(3), match.group(4))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--release', required=True, help="release 1.0's finished DEF")
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--chains', required=True, help='chains.json of the layout')
    args = parser.parse_args()

    reference = spares(args.release)
    layout = spares(args.layout)
    failures = []
    if not reference:
        failures.append(f'no spare cell in {args.release}')

    wanted = Counter((kind, band) for kind, band, master in reference.values())
    placed = Counter((kind, band) for kind, band, master in layout.values())
    lines = ['spare cells by kind and band: release 1.0, this layout']
    for key in sorted(set(wanted) | set(placed)):
        mark = 'ok  ' if wanted[key] == placed[key] else 'FAIL'
        lines.append(f'{mark} {key[0]:6} {key[1]:12} {wanted[key]:4} {placed[key]:4}')
        if mark == 'FAIL':
            failures.append(f'{key[0]} in {key[1]}: {placed[key]}, not {wanted[key]}')
    masters = {master for kind, band, master in reference.values()}
    odd = sorted({master for kind, band, master in layout.values()} - masters)
    if odd:
        failures.append(f'spare cells of other masters: {odd}')

    chains = json.load(open(args.chains))
    members = set(re.findall(r'spare_\w+', json.dumps(chains)))
    chained = sorted(members & set(layout))
    if chained:
        failures.append(f'{len(chained)} spare cells in scan chains, such as {chained[0]}')

    lines.append(f'all: release 1.0 {len(reference)}, this layout {len(layout)}')
    for failure in failures:
        lines.append(f'FAIL {failure}')
    lines.append('SPARES FAIL' if failures else 'SPARES PASS')
    print('\n'.join(lines))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

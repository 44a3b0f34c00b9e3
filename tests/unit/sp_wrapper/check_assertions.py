#!/usr/bin/env python3
"""Compare the wrapper's assertion failures in a bench log with the bench's own count of the rows it applied."""

import argparse
import re
import sys

ASSERTION = re.compile(r'(\w+)\s*:\s*assert\s+property\b.*?\$error\("([^"]*)"\)', re.S)
EXPECTED = re.compile(r'^expected assertion failures:((?:\s+\w+\s+\d+)+)\s*$')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--rtl', required=True, help='the wrapper source')
    parser.add_argument('--log', required=True, help='the bench log')
    parser.add_argument('--expect', help='an assertion that the run must raise at least once')
    args = parser.parse_args()

    with open(args.rtl) as file:
        messages = dict(ASSERTION.findall(file.read()))
    if not messages:
        print(f'ASSERTIONS FAIL: no assertion with an $error message in {args.rtl}')
        return 1
    for name, message in messages.items():
        for other, text in messages.items():
            if other != name and message in text:
                print(f'ASSERTIONS FAIL: the message of {name} is part of the message of {other}')
                return 1

    with open(args.log) as file:
        lines = file.read().splitlines()
    expected_lines = [match for match in map(EXPECTED.match, lines) if match]
    if len(expected_lines) != 1:
        print(f'ASSERTIONS FAIL: {len(expected_lines)} lines of expected assertion failures in {args.log}, 1 wanted')
        return 1
    words = expected_lines[0].group(1).split()
    expected = {name: int(count) for name, count in zip(words[0::2], words[1::2])}
    unknown = sorted(set(expected) - set(messages))
    if unknown:
        print(f'ASSERTIONS FAIL: the bench counts {", ".join(unknown)}, which the wrapper does not assert')
        return 1

    failures = []
    print(f'{"assertion":<20} {"reported":>8} {"expected":>8}')
    for name, message in messages.items():
        reported = sum(message in line for line in lines)
        wanted = expected.get(name, 0)
        print(f'{name:<20} {reported:>8} {wanted:>8}')
        if reported != wanted:
            failures.append(f'{name}: {reported} reports, {wanted} expected')
    if args.expect:
        if args.expect not in messages:
            failures.append(f'{args.expect}: not an assertion of the wrapper')
        elif expected.get(args.expect, 0) == 0:
            failures.append(f'{args.expect}: the run applied no request that it forbids')

    for failure in failures:
        print(f'ASSERTIONS FAIL: {failure}')
    if failures:
        return 1
    print('ASSERTIONS PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())

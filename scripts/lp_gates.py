"""Clock gates of a netlist: each gate's test enable comes from the scan_en pad through buffers and an
even number of inverters, and each gate clocks only rising-edge flip-flops and lockup latches, through
buffers alone."""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'p2c', 'L_HI', 'L_LO'}


def read(path):
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    text = open(path).read()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        name = name.strip().lstrip('\\')
        pins = {pin: net.strip().lstrip('\\') for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--scan-en-pad', default='u_pad_scan_en')
    args = parser.parse_args()
    cells, drivers, loads = read(args.netlist)
    failures = []
    if args.scan_en_pad not in cells:
        print(f'FAIL no instance {args.scan_en_pad}')
        print('GATES FAIL')
        return 1
    scan_en = cells[args.scan_en_pad][1].get('p2c')

    gates = [name for name, (master, pins) in cells.items() if master.startswith('sg13g2_slgcp')]
    loads_by_kind = Counter()
    for gate in gates:
        pins = cells[gate][1]
        net, inversions = pins.get('SCE', ''), 0
        for depth in range(64):
            if net == scan_en or net not in drivers:
                break
            driver, pin = drivers[net]
            master = cells[driver][0]
            if master.startswith('sg13g2_buf'):
                net = cells[driver][1]['A']
            elif master.startswith('sg13g2_inv'):
                net = cells[driver][1]['A']
                inversions += 1
            else:
                break
        if net != scan_en or inversions % 2:
            failures.append(f'{gate}: test enable comes from {net or "nothing"}, not from scan_en')

        frontier = [pins.get('GCLK', '')]
        while frontier:
            net = frontier.pop()
            if not loads[net]:
                failures.append(f'{gate}: clock net {net} has no load')
            for load, pin in loads[net]:
                master = cells[load][0]
                if master.startswith('sg13g2_buf') and pin == 'A':
                    frontier.append(cells[load][1]['X'])
                elif re.match(r'sg13g2_s?dfrbp', master) and pin == 'CLK':
                    loads_by_kind['flip-flop'] += 1
                elif re.match(r'sg13g2_dll', master) and pin == 'GATE_N':
                    loads_by_kind['lockup latch'] += 1
                else:
                    failures.append(f'{gate}: clocks {master} {load} on pin {pin}')

    print(f'clock gates {len(gates)}, clocking {loads_by_kind["flip-flop"]} flip-flops and '
          f'{loads_by_kind["lockup latch"]} lockup latches')
    for failure in failures[:20]:
        print(f'FAIL {failure}')
    if not gates:
        failures.append('no clock gate')
        print('FAIL no clock gate')
    print('GATES FAIL' if failures else 'GATES PASS')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

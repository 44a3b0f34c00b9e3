"""Flat netlist of release 1.2 from the synthesized top and units.

The top netlist holds each unit as a black box instance; every unit netlist is inlined in its place, with
its cells and nets named under the instance path as in a flat synthesis. The test enable of every clock
gate that synthesis put into a unit is joined to the core side of the scan_en pad, so that shift clocks
every flip-flop, and the tie cells that held them low go.
"""

import argparse
import re
import sys
from collections import Counter

IDENT = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)'
BIT = IDENT + r'(?:\s*\[\d+\])?'


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def escape(name):
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
        return name
    return '\\' + name + ' '


def split_top_level(text, separator):
    parts, depth, start = [], 0, 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == '\\':
            end = re.match(r'\\\S+', text[index:]).end()
            index += end
            continue
        if char in '({':
            depth += 1
        elif char in ')}':
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def parse_bits(expression):
    """Bits of a connection, most significant first, as net names ('name' or 'name[3]')."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith('{'):
        if not expression.endswith('}'):
            raise NetlistError(f'unparsed concatenation: {expression[:60]}')
        bits = []
        for part in split_top_level(expression[1:-1], ','):
            bits.extend(parse_bits(part))
        return bits
    match = re.fullmatch(r'(' + IDENT + r')\s*(?:\[(\d+)\])?', expression)
    if not match:
        raise NetlistError(f'unparsed connection: {expression[:60]}')
    name = clean(match.group(1))
    return [f'{name}[{match.group(2)}]' if match.group(2) is not None else name]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.wires = []
        self.instances = []


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'(?m)^\s*//.*$', '', text)
    modules = {}
    for match in re.finditer(r'\bmodule\s+(' + IDENT + r')\s*\((.*?)\);(.*?)\bendmodule\b', text, re.S):
        module = Module(clean(match.group(1)))
        module.ports = [clean(port) for port in split_top_level(match.group(2), ',')]
        body = match.group(3)
        statements = split_statements(body)
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ('input', 'output', 'inout'):
                declaration = re.fullmatch(r'(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)', statement, re.S)
                for name in split_top_level(declaration.group(4), ','):
                    name = clean(name)
                    module.directions[name] = keyword
                    if declaration.group(2) is not None:
                        module.widths[name] = (int(declaration.group(2)), int(declaration.group(3)))
            elif keyword == 'wire':
                declaration = re.fullmatch(r'wire\s*(?:\[(\d+):(\d+)\])?\s*(.*)', statement, re.S)
                for name in split_top_level(declaration.group(3), ','):
                    module.wires.append((clean(name), declaration.group(1), declaration.group(2)))
            elif keyword == 'assign':
                raise NetlistError(f'{path}: assign statements are not handled: {statement[:60]}')
            else:
                instance = re.fullmatch(r'(' + IDENT + r')\s+(' + IDENT + r')\s*\((.*)\)', statement, re.S)
                if not instance:
                    raise NetlistError(f'{path}: unparsed statement: {statement[:80]}')
                pins = []
                for connection in split_top_level(instance.group(3), ','):
                    pin = re.fullmatch(r'\.(' + IDENT + r')\s*\((.*)\)', connection, re.S)
                    if not pin:
                        raise NetlistError(f'{path}: unparsed pin of {instance.group(2)}: {connection[:60]}')
                    pins.append((clean(pin.group(1)), pin.group(2).strip()))
                module.instances.append((clean(instance.group(1)), clean(instance.group(2)), pins))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f'{path}: no module')
    return modules


def split_statements(body):
    statements, current, index = [], [], 0
    while index < len(body):
        char = body[index]
        if char == '\\':
            end = re.match(r'\\\S+', body[index:]).end()
            current.append(body[index:index + end] + ' ')
            index += end
            continue
        if char == ';':
            statements.append(''.join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if ''.join(current).strip():
        raise NetlistError('text after the last statement')
    return [statement for statement in statements if statement]


def port_bits(module, port):
    if port in module.widths:
        high, low = module.widths[port]
        step = -1 if high >= low else 1
        return [f'{port}[{bit}]' for bit in range(high, low + step, step)]
    return [port]


def flatten(top, units, scan_en_pad):
    cells = []
    wires = set()
    for name, msb, lsb in top.wires:
        wires.add((name, msb, lsb))
    gates = Counter()
    ties_removed = 0

    scan_en = None
    for master, name, pins in top.instances:
        if name == scan_en_pad:
            scan_en = parse_bits(dict(pins)['p2c'])[0]
    if scan_en is None:
        raise NetlistError(f'no pad {scan_en_pad} with a p2c pin in the top netlist')

    for master, name, pins in top.instances:
        if master not in units:
            cells.append((master, name, [(pin, parse_bits(net)) for pin, net in pins]))
            continue
        unit = units[master]
        prefix = name + '.'
        mapping = {}
        connected = dict(pins)
        for port in unit.ports:
            bits = port_bits(unit, port)
            outer = parse_bits(connected.get(port, ''))
            if not outer and unit.directions[port] == 'output':
                outer = [prefix + bit for bit in bits]
                for bit in outer:
                    wires.add((bit, None, None))
            if len(outer) != len(bits):
                raise NetlistError(f'{name}.{port}: {len(bits)} bits in the unit, {len(outer)} connected')
            mapping.update(zip(bits, outer))
        for wire, msb, lsb in unit.wires:
            if msb is not None:
                raise NetlistError(f'{master}: vector wire {wire} is not handled')
            mapping[wire] = prefix + wire
            wires.add((prefix + wire, None, None))

        tie_nets = {}
        for cell_master, cell_name, cell_pins in unit.instances:
            if cell_master == 'sg13g2_tielo':
                tie_nets[parse_bits(dict(cell_pins)['L_LO'])[0]] = cell_name
        test_enables = Counter()
        for cell_master, cell_name, cell_pins in unit.instances:
            if cell_master == 'sg13g2_slgcp_1' and cell_name.startswith('clockgate$'):
                test_enables[parse_bits(dict(cell_pins)['SCE'])[0]] += 1
                gates[name] += 1
        # a tie cell that held only test enables low goes
        loads = Counter()
        for cell_master, cell_name, cell_pins in unit.instances:
            for pin, net in cell_pins:
                for bit in parse_bits(net):
                    loads[bit] += 1
        dropped = set()
        for net, count in test_enables.items():
            if net not in tie_nets:
                raise NetlistError(f'{name}: a clock gate test enable is driven by {net}, not by a tie cell')
            if loads[net] == count + 1:
                dropped.add(tie_nets[net])
                ties_removed += 1

        for cell_master, cell_name, cell_pins in unit.instances:
            if cell_name in dropped:
                continue
            mapped = []
            inferred = cell_master == 'sg13g2_slgcp_1' and cell_name.startswith('clockgate$')
            for pin, net in cell_pins:
                if inferred and pin == 'SCE':
                    mapped.append((pin, [scan_en]))
                    continue
                bits = []
                for bit in parse_bits(net):
                    if bit not in mapping:
                        raise NetlistError(f'{master}: {cell_name}.{pin} reads undeclared net {bit}')
                    bits.append(mapping[bit])
                mapped.append((pin, bits))
            cells.append((cell_master, prefix + cell_name, mapped))

    wires = {entry for entry in wires if entry[0] != scan_en or entry[1] is not None}
    return cells, wires, gates, ties_removed


def net_text(bits):
    if len(bits) == 1:
        return escape_bit(bits[0])
    return '{ ' + ', '.join(escape_bit(bit) for bit in bits) + ' }'


def escape_bit(bit):
    match = re.fullmatch(r'([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]', bit)
    if match and match.group(1) in VECTOR_NAMES:
        return bit
    return escape(bit)


VECTOR_NAMES = set()


def write(path, top, cells, wires):
    VECTOR_NAMES.update(name for name in top.widths)
    VECTOR_NAMES.update(name for name, msb, lsb in wires if msb is not None)
    lines = ['// written by scripts/lp_netlist.py from the synthesized top and unit netlists']
    lines.append(f'module {top.name}({", ".join(escape(port) for port in top.ports)});')
    for port in top.ports:
        width = top.widths.get(port)
        vector = f' [{width[0]}:{width[1]}]' if width else ''
        lines.append(f'  {top.directions[port]}{vector} {escape(port)};')
    for name, msb, lsb in sorted(wires, key=lambda entry: entry[0]):
        if name in top.directions:
            continue
        vector = f' [{msb}:{lsb}]' if msb is not None else ''
        lines.append(f'  wire{vector} {escape(name)};')
    for master, name, pins in cells:
        connections = ',\n'.join(f'    .{pin}({net_text(bits)})' for pin, bits in pins)
        lines.append(f'  {master} {escape(name)} (\n{connections}\n  );')
    lines.append('endmodule')
    with open(path, 'w') as file:
        file.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--unit', action='append', default=[], help='MODULE=NETLIST')
    parser.add_argument('--scan-en-pad', default='u_pad_scan_en')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()
    try:
        top_modules = parse_netlist(args.top)
        units = {}
        for entry in args.unit:
            module, path = entry.split('=', 1)
            parsed = parse_netlist(path)
            if module not in parsed:
                raise NetlistError(f'{path} holds no module {module}')
            units[module] = parsed[module]
        tops = [module for name, module in top_modules.items() if name not in units]
        if len(tops) != 1:
            raise NetlistError(f'{args.top}: expected one top module, found {[m.name for m in tops]}')
        top = tops[0]
        placed = {master for master, name, pins in top.instances}
        missing = set(units) - placed
        if missing:
            raise NetlistError(f'units not instantiated in the top: {sorted(missing)}')
        cells, wires, gates, ties = flatten(top, units, args.scan_en_pad)
    except (NetlistError, OSError, KeyError) as error:
        print(f'FAIL {error}')
        return 1
    write(args.out, top, cells, wires)
    masters = Counter(master for master, name, pins in cells)
    report = [f'cells {len(cells)}', f'clock gates inferred {sum(gates.values())}, test enables on scan_en, '
              f'{ties} tie cells removed']
    for unit, count in sorted(gates.items()):
        report.append(f'  {unit}: {count} gates')
    report.append(f'sg13g2_slgcp_1 in all {masters["sg13g2_slgcp_1"]}')
    open(args.report, 'w').write('\n'.join(report) + '\n')
    print('\n'.join(report))
    return 0


if __name__ == '__main__':
    sys.exit(main())

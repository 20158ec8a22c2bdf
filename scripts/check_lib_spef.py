#!/usr/bin/env python3
"""Input pin loads of a Liberty timing model against the extracted parasitics.

For every input pin of the model (the supply pins aside), the expected load is the wire
capacitance of the port's net in the SPEF (the D_NET total, coupling counted as grounded, as
the timer reads it) plus the capacitance of every load pin on that net, taken from the cell
Liberty of the model's corner. The model's capacitance must lie within the tolerance of that
figure. A model written by a timer that held no wire parasitics shows the bare pin loads and
fails. Any input that cannot be read, or a port that is missing on one side, fails the check.

Inputs: the model (--view), the SPEF (--spef), the loads of each input port written by
scripts/port_loads.tcl from the same database (--loads: "port master pin" a line, "port - -"
for a port without load), and the cell Liberty files of the corner (--libs, plain or gzip).
"""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
UNIT = re.compile(r'capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*"?(\w+)"?\s*\)')
SCALE = {'ff': 1.0, 'pf': 1.0e3}


class CheckError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith('.gz'):
            return gzip.open(path, 'rt')
        return open(path)
    except OSError as error:
        raise CheckError(f'cannot read {path}: {error}')


def unit_scale(match, path):
    unit = match.group(2).lower()
    if unit not in SCALE:
        raise CheckError(f'{path}: unknown capacitive_load_unit {match.group(0)}')
    return float(match.group(1)) * SCALE[unit]


def read_liberty(path, cells=None):
    """Input pin capacitances in fF: {cell: {pin: {direction, capacitance}}}.

    Groups nest as library > cell > pin or bus > pin; a bus bit takes the bus's figure where it
    has none of its own. With cells given, other cells are passed over, braces counted only.
    """
    result = {}
    scale = None
    stack = []
    skip_below = None
    with open_text(path) as stream:
        for line in stream:
            if scale is None:
                match = UNIT.search(line)
                if match:
                    scale = unit_scale(match, path)
                    continue
            opens = line.count('{')
            closes = line.count('}')
            if skip_below is None:
                group = GROUP.match(line) if opens else None
                if group:
                    kind, name = group.group(1), group.group(2)
                    stack.append((kind, name))
                    opens -= 1
                    if kind == 'cell':
                        if cells is not None and name not in cells:
                            skip_below = len(stack)
                        else:
                            result.setdefault(name, {})
                else:
                    attribute = ATTRIBUTE.match(line)
                    cell = next((name for kind, name in stack if kind == 'cell'), None)
                    if attribute and stack and cell is not None and stack[-1][0] in ('pin', 'bus'):
                        key, value = attribute.group(1), attribute.group(2)
                        if key in ('direction', 'capacitance'):
                            if key == 'capacitance':
                                if scale is None:
                                    raise CheckError(f'{path}: capacitance before capacitive_load_unit')
                                value = float(value) * scale
                            result[cell].setdefault(stack[-1][1], {})[key] = value
            stack.extend([('other', '')] * opens)
            for _ in range(closes):
                if not stack:
                    raise CheckError(f'{path}: unbalanced braces')
                stack.pop()
            if skip_below is not None and len(stack) < skip_below:
                skip_below = None
    if stack:
        raise CheckError(f'{path}: unbalanced braces')
    if scale is None:
        raise CheckError(f'{path}: no capacitive_load_unit')
    return result


def model_inputs(path):
    """Input pins of the timing model and their capacitance in fF, supply pins left out."""
    library = read_liberty(path)
    if len(library) != 1:
        raise CheckError(f'{path}: {len(library)} cells, expected one')
    pins = next(iter(library.values()))
    inputs = {}
    for name, entry in pins.items():
        if entry.get('direction') != 'input' or name in ('VDD', 'VSS') or '[' not in name and \
                any(other.startswith(name + '[') for other in pins):
            continue
        if 'capacitance' not in entry:
            raise CheckError(f'{path}: input pin {name} has no capacitance')
        inputs[name] = entry['capacitance']
    if not inputs:
        raise CheckError(f'{path}: no input pin with a capacitance')
    return inputs


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def read_spef(path):
    """Wire capacitance in fF of each port's net: {port: cap}."""
    names = {}
    scale = None
    section = None
    net_cap = None
    ports = {}
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith('//'):
                continue
            key = fields[0]
            if key == '*C_UNIT':
                if len(fields) != 3 or fields[2].upper() not in ('FF', 'PF'):
                    raise CheckError(f'{path}:{number}: cannot read {line.strip()}')
                scale = float(fields[1]) * SCALE[fields[2].lower()]
            elif key == '*NAME_MAP':
                section = 'map'
            elif key in ('*PORTS', '*POWER_NETS', '*GROUND_NETS', '*DEFINE', '*PDEFINE'):
                section = None
            elif key == '*D_NET':
                if scale is None:
                    raise CheckError(f'{path}:{number}: *D_NET before *C_UNIT')
                try:
                    net_cap = float(fields[2]) * scale
                except (IndexError, ValueError):
                    raise CheckError(f'{path}:{number}: cannot read {line.strip()}')
                section = 'net'
            elif key == '*CONN':
                section = 'conn'
            elif key in ('*CAP', '*RES'):
                section = 'net'
            elif key == '*END':
                section = None
                net_cap = None
            elif section == 'map' and key.startswith('*') and len(fields) == 2:
                names[key] = unescape(fields[1])
            elif section == 'conn' and key == '*P':
                if len(fields) < 3:
                    raise CheckError(f'{path}:{number}: cannot read {line.strip()}')
                port = names.get(fields[1], unescape(fields[1]))
                if port in ports:
                    raise CheckError(f'{path}: port {port} on two nets')
                ports[port] = net_cap
    if scale is None:
        raise CheckError(f'{path}: no *C_UNIT')
    return ports


def read_loads(path):
    loads = {}
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                raise CheckError(f'{path}:{number}: cannot read {line.strip()}')
            port, master, pin = fields
            entry = loads.setdefault(port, [])
            if master != '-':
                entry.append((master, pin))
    if not loads:
        raise CheckError(f'{path}: no port')
    return loads


def pin_cap(cells, master, pin):
    pins = cells.get(master)
    if pins is None:
        raise CheckError(f'cell {master} is in none of the Liberty files')
    entry = pins.get(pin)
    if entry is None:
        bus = re.match(r'^(.*)\[\d+\]$', pin)
        entry = pins.get(bus.group(1)) if bus else None
    if entry is None or 'capacitance' not in entry:
        raise CheckError(f'pin {master}/{pin} has no capacitance in the Liberty files')
    return entry['capacitance']


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--view', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--loads', required=True)
    parser.add_argument('--libs', required=True, nargs='+')
    parser.add_argument('--abs-tolerance', type=float, default=0.01, help='fF')
    parser.add_argument('--rel-tolerance', type=float, default=0.005, help='share of the expected load')
    parser.add_argument('--report')
    args = parser.parse_args()
    try:
        inputs = model_inputs(args.view)
        wires = read_spef(args.spef)
        loads = read_loads(args.loads)
        masters = {master for pins in loads.values() for master, _ in pins}
        cells = {}
        for path in args.libs:
            for name, pins in read_liberty(path, masters).items():
                cells.setdefault(name, pins)
        lines = []
        failures = []
        for port in sorted(set(inputs) | set(loads)):
            if port not in inputs:
                failures.append(f'{port}: input port of the database, missing in the model')
                continue
            if port not in loads:
                failures.append(f'{port}: input of the model, not an input port of the database')
                continue
            if port not in wires:
                failures.append(f'{port}: no net in the SPEF')
                continue
            pins = sum(pin_cap(cells, master, pin) for master, pin in loads[port])
            expected = wires[port] + pins
            model = inputs[port]
            bound = max(args.abs_tolerance, args.rel_tolerance * expected)
            verdict = 'ok' if abs(model - expected) <= bound else 'FAIL'
            lines.append(f'{port:<16} model {model:9.4f} fF  wire {wires[port]:9.4f} fF  '
                         f'pins {pins:8.4f} fF ({len(loads[port])})  expected {expected:9.4f} fF  {verdict}')
            if verdict != 'ok':
                failures.append(f'{port}: model {model:.4f} fF, expected {expected:.4f} fF '
                                f'(wire {wires[port]:.4f} + pins {pins:.4f}), bound {bound:.4f} fF')
    except CheckError as error:
        print(f'lib-spef check: FAIL, {error}', file=sys.stderr)
        return 1
    header = (f'lib-spef check: {args.view} against {args.spef}, {len(inputs)} inputs, '
              f'tolerance {args.abs_tolerance} fF or {100 * args.rel_tolerance:g}%')
    text = '\n'.join([header] + lines)
    print(text)
    if args.report:
        with open(args.report, 'w') as stream:
            stream.write(text + '\n')
    if failures:
        for failure in failures:
            print(f'lib-spef check: FAIL {failure}', file=sys.stderr)
        print(f'lib-spef check: FAIL, {len(failures)} of {len(inputs)} inputs', file=sys.stderr)
        return 1
    print(f'lib-spef check: pass, {len(inputs)} inputs')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Summary of a Liberty timing view of the block, for the integration notes and run records.

Prints, for each port group, the range over its bits of: the input capacitance; the setup and
hold constraints against clk (largest of rise and fall); the clk-to-output delay at one load
(largest of rise and fall, at the load index given, 5.76 fF by default). Also the clk pin's
capacitance and its min and max clock tree path (largest of rise and fall). Fails on a view
that it cannot read.
"""

import argparse
import re
import sys

GROUPS = [
    ('llr_data', r'llr_data\[\d+\]'),
    ('llr_valid, llr_sof, llr_cfg', r'llr_(valid|sof|cfg)'),
    ('llr_ready', r'llr_ready'),
    ('dec_data', r'dec_data\[\d+\]'),
    ('dec_sof, dec_eof', r'dec_(sof|eof)'),
    ('stat_word', r'stat_word\[\d+\]'),
    ('dec_valid, stat_valid', r'(dec|stat)_valid'),
    ('scan_in', r'scan_in\[\d+\]'),
    ('scan_out', r'scan_out\[\d+\]'),
    ('scan_en', r'scan_en'),
    ('test_mode', r'test_mode'),
    ('rst_n', r'rst_n'),
]


def fail(message):
    print(f'view summary: FAIL, {message}', file=sys.stderr)
    sys.exit(1)


def pin_blocks(text):
    """Each pin group's text, from its header to its closing brace."""
    blocks = {}
    for match in re.finditer(r'pin\s*\(\s*"([^"]+)"\s*\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                fail(f'pin {match.group(1)} is not closed')
            char = text[index]
            depth += char == '{'
            depth -= char == '}'
            index += 1
        blocks[match.group(1)] = text[match.end():index - 1]
    return blocks


def timing_blocks(block):
    """(timing_type, {table name: [values]}) for each timing group of a pin."""
    result = []
    for match in re.finditer(r'timing\s*\(\s*\)\s*\{', block):
        depth = 1
        index = match.end()
        while depth:
            depth += block[index] == '{'
            depth -= block[index] == '}'
            index += 1
        body = block[match.end():index - 1]
        kind = re.search(r'timing_type\s*:\s*(\w+)', body)
        tables = {}
        for table in re.finditer(r'(\w+)\s*\(\s*\w+\s*\)\s*\{([^}]*)\}', body):
            values = re.search(r'values\s*\(\s*"([^"]*)"', table.group(2))
            if values:
                tables[table.group(1)] = [float(value) for value in values.group(1).split(',')]
        result.append((kind.group(1) if kind else '', tables))
    return result


def span(values):
    if not values:
        return '-'
    low, high = min(values), max(values)
    return f'{low:.1f}' if abs(high - low) < 0.05 else f'{low:.1f} to {high:.1f}'


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('view')
    parser.add_argument('--load', type=float, default=5.76, help='output load index in fF')
    args = parser.parse_args()
    try:
        text = open(args.view).read()
    except OSError as error:
        fail(str(error))
    index = re.search(r'lu_table_template\s*\(\s*template_1\s*\)\s*\{[^}]*index_1\s*\(\s*"([^"]*)"', text)
    if not index:
        fail(f'{args.view}: no template_1 index')
    loads = [float(value) for value in index.group(1).split(',')]
    if args.load not in loads:
        fail(f'{args.view}: load {args.load} is not an index of template_1 ({loads})')
    column = loads.index(args.load)
    blocks = pin_blocks(text)
    if 'clk' not in blocks:
        fail(f'{args.view}: no clk pin')
    print(f'view summary: {args.view}')
    clk = blocks['clk']
    cap = re.search(r'capacitance\s*:\s*([0-9.]+)', clk)
    tree = {kind: max(max(values) for values in tables.values()) for kind, tables in timing_blocks(clk)}
    print(f'  clk: capacitance {float(cap.group(1)):.2f} fF, clock tree path min '
          f'{tree.get("min_clock_tree_path", float("nan")):.1f} ps, max '
          f'{tree.get("max_clock_tree_path", float("nan")):.1f} ps (largest of rise and fall)')
    seen = {'clk', 'VDD', 'VSS'}
    print(f'  {"ports":<28} {"capacitance fF":<18} {"setup ps":<18} {"hold ps":<18} clk to output ps at {args.load} fF')
    for title, pattern in GROUPS:
        names = [name for name in blocks if re.fullmatch(pattern, name)]
        if not names:
            fail(f'{args.view}: no pin of group {title}')
        seen.update(names)
        caps, setups, holds, arcs = [], [], [], []
        for name in names:
            block = blocks[name]
            direction = re.search(r'direction\s*:\s*(\w+)', block).group(1)
            if direction == 'input':
                caps.append(float(re.search(r'capacitance\s*:\s*([0-9.]+)', block).group(1)))
            for kind, tables in timing_blocks(block):
                if kind == 'setup_rising':
                    setups.append(max(max(values) for values in tables.values()))
                elif kind == 'hold_rising':
                    holds.append(max(max(values) for values in tables.values()))
                elif kind == 'rising_edge':
                    arcs.append(max(tables[name][column] for name in ('cell_rise', 'cell_fall') if name in tables))
        print(f'  {title:<28} {span(caps):<18} {span(setups):<18} {span(holds):<18} {span(arcs)}')
    rest = sorted(set(blocks) - seen)
    if rest:
        fail(f'{args.view}: pins in no group: {", ".join(rest[:5])}')


if __name__ == '__main__':
    main()

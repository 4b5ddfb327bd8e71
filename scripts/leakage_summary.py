#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from cells_by_unit import read_liberty, units_of_cells  # noqa: E402

FLAVOURS = {'SL': 'SLVT', 'L': 'LVT', 'R': 'RVT'}
POWER_RE = re.compile(r'^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)\s*$')
SLACK_BINS = [(None, 20), (20, 40), (40, 60), (60, 100), (100, 200), (200, 500), (500, None)]


def flavour_of(master):
    match = re.search(r'_ASAP7_75t_(SL|L|R)$', master)
    if match:
        return FLAVOURS[match.group(1)]
    return 'macro' if master.startswith('fakeram') else 'other'


def read_report(path):
    """Leakage by instance from the timer's power report by instance, in watts."""
    leakage = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            match = POWER_RE.match(line)
            if match:
                leakage[match.group(5).replace('\\', '')] = float(match.group(3))
            elif line.strip() and not re.match(r'^\s*(Internal|Power|-+$)', line.strip()):
                sys.exit(f'{path}:{number}: line not understood: {line.rstrip()}')
    if not leakage:
        sys.exit(f'{path}: no instance in the report')
    return leakage


def read_tsv(path, key, columns):
    rows = {}
    with open(path) as text:
        header = text.readline().rstrip('\n').split('\t')
        for column in (key,) + columns:
            if column not in header:
                sys.exit(f'{path}: no column {column}')
        for line in text:
            fields = dict(zip(header, line.rstrip('\n').split('\t')))
            rows[fields[key]] = fields
    return rows


def table(title, rows, columns):
    width = max(len(row[0]) for row in rows)
    lines = [title, '', f'{"":{width}s}' + ''.join(f'{column:>14s}' for column in columns)]
    for row in rows:
        lines.append(f'{row[0]:{width}s}' + ''.join(f'{value:>14}' for value in row[1:]))
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description='Leakage by Vt flavour and unit at each corner, workload power and '
                                     'the slack that the cells leave.')
    parser.add_argument('--report', nargs='+', required=True, metavar='CORNER=FILE',
                        help='power report by instance of each corner')
    parser.add_argument('--cells', required=True, help='instance and master of each cell (TSV)')
    parser.add_argument('--netlist', required=True, help='netlist that places each cell in a unit')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty files or patterns, macros included')
    parser.add_argument('--slack', help="each cell's worst setup slack at the slow corner (TSV)")
    parser.add_argument('--workload', help='power by instance of the workload run (TSV)')
    parser.add_argument('--json', help='figures written as JSON')
    args = parser.parse_args()

    masters = {name.replace('\\', ''): row['master'] for name, row in read_tsv(args.cells, 'instance', ('master',)).items()}
    paths = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    if not paths:
        sys.exit('no Liberty file found')
    outputs, clocked = read_liberty(paths)
    units = {name.lstrip('\\').rstrip(): unit for name, (unit, _) in
             units_of_cells(args.netlist, outputs, clocked, 1).items()}
    figures = {'corners': {}, 'cells': collections.Counter(flavour_of(master) for master in masters.values())}

    # LEAKAGE BY CORNER
    corners = []
    by_flavour = collections.defaultdict(dict)
    by_unit = collections.defaultdict(dict)
    for entry in args.report:
        corner, path = entry.split('=', 1)
        corners.append(corner)
        leakage = read_report(path)
        missing = set(masters) - set(leakage)
        if missing:
            sys.exit(f'{path}: {len(missing)} cells without a figure, such as {sorted(missing)[0]}')
        flavours = collections.Counter()
        unit_sums = collections.Counter()
        for name, watts in leakage.items():
            if name not in masters:
                sys.exit(f'{path}: {name} is not in {args.cells}')
            flavours[flavour_of(masters[name])] += watts
            if name not in units:
                sys.exit(f'{path}: {name} is not in {args.netlist}')
            unit_sums[units[name]] += watts
        for flavour, watts in flavours.items():
            by_flavour[flavour][corner] = watts * 1e3
        for unit, watts in unit_sums.items():
            by_unit[unit][corner] = watts * 1e3
        figures['corners'][corner] = {'leakage_mw': sum(leakage.values()) * 1e3,
                                      'by_flavour_mw': {key: value * 1e3 for key, value in flavours.items()},
                                      'by_unit_mw': {key: value * 1e3 for key, value in unit_sums.items()}}

    order = [flavour for flavour in ('SLVT', 'LVT', 'RVT', 'macro', 'other') if flavour in by_flavour]
    rows = [[flavour, figures['cells'][flavour]] + [f'{by_flavour[flavour].get(corner, 0):.4f}' for corner in corners]
            for flavour in order]
    rows.append(['total', sum(figures['cells'].values())] +
                [f'{figures["corners"][corner]["leakage_mw"]:.4f}' for corner in corners])
    print(table('Leakage by flavour (mW)', rows, ['cells'] + corners))
    rows = [[unit] + [f'{by_unit[unit].get(corner, 0):.4f}' for corner in corners] for unit in sorted(by_unit)]
    print(table('Leakage by unit (mW)', rows, corners))

    # WORKLOAD POWER
    if args.workload:
        workload = read_tsv(args.workload, 'instance', ('cell', 'total_w', 'leakage_w'))
        flavour_power = collections.Counter()
        unit_power = collections.Counter()
        for name, row in workload.items():
            watts = float(row['total_w'])
            flavour_power[flavour_of(row['cell'])] += watts
            unit_power[units.get(name, 'physical only' if watts == 0 else 'unplaced')] += watts
        if unit_power['unplaced']:
            sys.exit(f'{args.workload}: power of instances that the netlist lacks')
        figures['workload_mw'] = {'total': sum(flavour_power.values()) * 1e3,
                                  'by_flavour': {key: value * 1e3 for key, value in flavour_power.items()},
                                  'by_unit': {key: value * 1e3 for key, value in unit_power.items()}}
        rows = [[flavour, f'{flavour_power[flavour] * 1e3:.3f}'] for flavour in order]
        rows.append(['total', f'{sum(flavour_power.values()) * 1e3:.3f}'])
        print(table('Workload power by flavour (mW)', rows, ['TT']))
        rows = [[unit, f'{unit_power[unit] * 1e3:.3f}'] for unit in sorted(unit_power) if unit_power[unit]]
        print(table('Workload power by unit (mW)', rows, ['TT']))

    # SLACK
    if args.slack:
        slack = read_tsv(args.slack, 'instance', ('master', 'slack_ps'))
        histogram = collections.defaultdict(collections.Counter)
        above = collections.defaultdict(collections.Counter)
        for name, row in slack.items():
            flavour = flavour_of(row['master'])
            value = float('inf') if row['slack_ps'] == 'INF' else float(row['slack_ps'])
            for low, high in SLACK_BINS:
                if (low is None or value >= low) and (high is None or value < high):
                    histogram[(low, high)][flavour] += 1
            for bound in (20, 40, 60):
                if value > bound:
                    above[bound][flavour] += 1
        labels = {(low, high): (f'below {high}' if low is None else f'{low} and more' if high is None
                                else f'{low} to {high}') for low, high in SLACK_BINS}
        rows = [[labels[key]] + [histogram[key][flavour] for flavour in ('SLVT', 'LVT', 'RVT')] for key in SLACK_BINS]
        print(table('Cells by worst setup slack at SS (ps)', rows, ['SLVT', 'LVT', 'RVT']))
        rows = [[f'more than {bound}'] + [above[bound][flavour] for flavour in ('SLVT', 'LVT', 'RVT')]
                for bound in (20, 40, 60)]
        print(table('Cells with slack to spare (ps)', rows, ['SLVT', 'LVT', 'RVT']))
        figures['slack_histogram'] = {labels[key]: dict(histogram[key]) for key in SLACK_BINS}
        figures['slack_above'] = {str(bound): dict(above[bound]) for bound in (20, 40, 60)}

    if args.json:
        with open(args.json, 'w') as output:
            json.dump(figures, output, indent=1, sort_keys=True)


if __name__ == '__main__':
    main()

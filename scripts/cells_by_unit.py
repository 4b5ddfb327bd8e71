#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import re
import sys

CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)')
DIRECTION_RE = re.compile(r'direction\s*:\s*"?(\w+)')
INSTANCE_RE = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.M | re.S)
CONNECTION_RE = re.compile(r'\.(\w+)\s*\(([^()]*)\)')
OUTPUT_PORT_RE = re.compile(r'^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;', re.M)


def read_liberty(paths):
    outputs = collections.defaultdict(set)
    clocked = set()
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as text:
            for line in text:
                match = CELL_RE.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = PIN_RE.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = DIRECTION_RE.search(line)
                if match and cell and pin and match.group(1) == 'output':
                    outputs[cell].add(pin)
                if cell and re.search(r'clock\s*:\s*true', line):
                    clocked.add(cell)
    return outputs, clocked


def nets_of(expression):
    tokens = re.split(r"[{},\s]+", expression.strip())
    return [token for token in tokens if token and "'" not in token]


def unit_of(instance, depth):
    path = instance.lstrip('\\').split('$')[0].split('.')
    if len(path) == 1:
        return 'top'
    return '.'.join(path[:min(depth, len(path) - 1)])


def units_of_cells(netlist, outputs, clocked, depth):
    # NETLIST
    text = open(netlist).read()
    cells = {}
    drivers = {}
    readers = collections.defaultdict(list)
    for cell, name, connections in INSTANCE_RE.findall(text):
        if cell in ('module', 'input', 'output', 'wire'):
            continue
        cells[name] = cell
        for pin, expression in CONNECTION_RE.findall(connections):
            for net in nets_of(expression):
                if pin in outputs.get(cell, ()):
                    drivers.setdefault(name, []).append(net)
                else:
                    readers[net].append(name)

    output_nets = set()
    for high, low, port in OUTPUT_PORT_RE.findall(text):
        if high:
            output_nets.update(f'{port}[{bit}]' for bit in range(int(low), int(high) + 1))
        else:
            output_nets.add(port)

    # FORWARD REACH
    reach = {}
    for start in cells:
        if start in reach or cells[start] in clocked:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach:
                continue
            sinks = [reader for net in drivers.get(name, []) for reader in readers[net]]
            if not expanded:
                stack.append((name, True))
                stack.extend((sink, False) for sink in sinks
                             if cells[sink] not in clocked and sink not in reach)
                continue
            units = set()
            for sink in sinks:
                units |= {unit_of(sink, depth)} if cells[sink] in clocked else reach[sink]
            if any(net in output_nets for net in drivers.get(name, [])):
                units.add('outputs')
            reach[name] = frozenset(units)

    # UNITS
    # A gate whose fan-out reaches registers of more than one unit is counted apart, not shared out.
    units = {}
    for name, cell in cells.items():
        if cell not in outputs:
            sys.exit(f'{netlist}: no Liberty view of {cell}')
        if cell in clocked:
            units[name] = (unit_of(name, depth), 'sequential')
        elif len(reach[name]) == 1:
            units[name] = (next(iter(reach[name])), 'logic')
        else:
            units[name] = ('several units' if reach[name] else 'unread', 'logic')
    return units


def attribute(netlist, outputs, clocked, depth):
    table = collections.defaultdict(collections.Counter)
    for unit, kind in units_of_cells(netlist, outputs, clocked, depth).values():
        table[unit][kind] += 1
    return table


def main():
    parser = argparse.ArgumentParser(description='Cells of a flat netlist by unit, with logic '
                                     'counted in the unit whose registers its fan-out reaches.')
    parser.add_argument('netlists', nargs='+', help='one netlist, or two to compare')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty files or patterns')
    parser.add_argument('--depth', type=int, default=1, help='instance levels that name a unit')
    args = parser.parse_args()

    paths = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    outputs, clocked = read_liberty(paths)
    tables = [attribute(netlist, outputs, clocked, args.depth) for netlist in args.netlists]

    units = sorted(set().union(*tables))
    header = f"{'unit':24s}" + ''.join(f'{"sequential":>12s}{"logic":>9s}' for _ in tables)
    print(header + (f'{"difference":>12s}' if len(tables) == 2 else ''))
    totals = [collections.Counter() for _ in tables]
    for unit in units:
        line = f'{unit:24s}'
        for table, total in zip(tables, totals):
            line += f"{table[unit]['sequential']:12d}{table[unit]['logic']:9d}"
            total.update(table[unit])
        if len(tables) == 2:
            line += f'{sum(tables[1][unit].values()) - sum(tables[0][unit].values()):+12d}'
        print(line)
    line = f"{'total':24s}" + ''.join(f"{total['sequential']:12d}{total['logic']:9d}" for total in totals)
    if len(tables) == 2:
        line += f'{sum(totals[1].values()) - sum(totals[0].values()):+12d}'
    print(line)


if __name__ == '__main__':
    main()

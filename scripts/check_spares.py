#!/usr/bin/env python3
"""Check the spare cells of a routed DEF and report their mix, use and reach.

A spare is a component whose name starts with spare_. An unused spare has every input on a net driven by a tie
cell, a flop's clock on a leaf net of the clock tree, and no output on a net. A used spare has an output on a net.
No spare may overlap a placement blockage or lie within the halo of a macro.
"""

import argparse
import collections
import json
import re
import sys


def read_lef(paths):
    sizes = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'SIZE' and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = {}
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', section, re.M):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)
    blockages = []
    if '\nBLOCKAGES' in text:
        section = text[text.index('\nBLOCKAGES'):text.index('END BLOCKAGES')]
        for match in re.finditer(r'PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', section):
            blockages.append(tuple(int(value) for value in match.groups()))
    nets = {}
    section = text[text.index('\nNETS'):text.index('END NETS')]
    for match in re.finditer(r'^\s*- (\S+)(.*?);\s*$', section, re.M | re.S):
        name, body = match.groups()
        body = body.split('+ ROUTED')[0].split('+ USE')[0]
        nets[name] = re.findall(r'\( (\S+) (\S+) \)', body)
    return units, components, blockages, nets


def kind_of(master):
    return re.sub(r'_ASAP7_75t_(SL|L|R)$', '', master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--halo', type=float, required=True, help='macro halo (um)')
    parser.add_argument('--unused', action='store_true', help='every spare must be unused')
    parser.add_argument('--json')
    args = parser.parse_args()

    sizes, directions = read_lef(args.lef)
    units, components, blockages, nets = read_def(args.def_path)
    sizes = {master: (round(width * units), round(height * units)) for master, (width, height) in sizes.items()}
    halo = round(args.halo * units)
    pin_net = {}
    for net, pins in nets.items():
        for component, pin in pins:
            pin_net[(component, pin)] = net
    drivers = {}
    for net, pins in nets.items():
        for component, pin in pins:
            master = components.get(component, (None,))[0]
            if master and directions[master].get(pin) == 'OUTPUT':
                drivers[net] = component

    faults = []
    spares = {name: value for name, value in components.items() if name.startswith('spare_')}
    if not spares:
        faults.append('no spare cell in the DEF')
    macros = [(x, y, x + sizes[master][0], y + sizes[master][1]) for master, x, y, orient in components.values()
              if master.startswith('fakeram')]
    used = {}
    for name, (master, x, y, orient) in sorted(spares.items()):
        if master not in sizes:
            faults.append(f'{name}: master {master} not in the LEFs')
            continue
        width, height = sizes[master]
        box = (x, y, x + width, y + height)
        for blockage in blockages:
            if box[0] < blockage[2] and box[2] > blockage[0] and box[1] < blockage[3] and box[3] > blockage[1]:
                faults.append(f'{name}: inside the placement blockage at {tuple(value / units for value in blockage)} um')
        for macro in macros:
            if (box[0] < macro[2] + halo and box[2] > macro[0] - halo and
                    box[1] < macro[3] + halo and box[3] > macro[1] - halo):
                faults.append(f'{name}: within {args.halo} um of the macro at {tuple(value / units for value in macro[:2])} um')
        pins = directions[master]
        outputs = [pin for pin, direction in pins.items() if direction == 'OUTPUT' and (name, pin) in pin_net]
        used[name] = bool(outputs) and not kind_of(master).startswith('TIE')
        if kind_of(master).startswith('TIE'):
            continue
        if used[name]:
            if args.unused:
                faults.append(f'{name}/{outputs[0]}: output drives {pin_net[(name, outputs[0])]}')
            continue
        for pin, direction in pins.items():
            if direction != 'INPUT':
                continue
            net = pin_net.get((name, pin))
            if net is None:
                faults.append(f'{name}/{pin}: unconnected input')
            elif pin == 'CLK':
                if not re.match(r'clknet_leaf_\d+_clk$', net):
                    faults.append(f'{name}/{pin}: clock pin on {net}, not on a leaf of the core clock')
            elif not kind_of(components.get(drivers.get(net), ('',))[0]).startswith('TIE'):
                faults.append(f'{name}/{pin}: input on {net}, which no tie cell drives')

    # MIX AND REACH
    registers = [(x + sizes.get(master, (0, 0))[0] / 2, y + sizes.get(master, (0, 0))[1] / 2)
                 for name, (master, x, y, orient) in components.items()
                 if not name.startswith('spare_') and re.match(r'(SDF|DFF|ASYNC)', master)]
    kinds = collections.defaultdict(lambda: {'placed': 0, 'used': 0, 'left': []})
    for name, (master, x, y, orient) in spares.items():
        entry = kinds[kind_of(master)]
        entry['placed'] += 1
        width, height = sizes.get(master, (0, 0))
        if used.get(name):
            entry['used'] += 1
        else:
            entry['left'].append((x + width / 2, y + height / 2))
    rows = []
    for kind in sorted(kinds):
        entry = kinds[kind]
        reach = None
        if entry['left'] and registers and not kind.startswith('TIE'):
            reach = max(min(abs(rx - sx) + abs(ry - sy) for sx, sy in entry['left']) for rx, ry in registers) / units
        rows.append({'kind': kind, 'placed': entry['placed'], 'used': entry['used'],
                     'left': len(entry['left']), 'reach_um': None if reach is None else round(reach, 1)})

    print(f'{"Kind":<12} {"Placed":>7} {"Used":>5} {"Left":>5} {"Reach (um)":>11}')
    for row in rows:
        reach = '-' if row['reach_um'] is None else f'{row["reach_um"]:.1f}'
        print(f'{row["kind"]:<12} {row["placed"]:>7} {row["used"]:>5} {row["left"]:>5} {reach:>11}')
    total = sum(row['placed'] for row in rows)
    logic = sum(1 for name, value in components.items() if not name.startswith('spare_') and
                not re.match(r'(DECAP|FILLER|TAPCELL|fakeram)', value[0]))
    print(f'{total} spare cells beside {logic} other logic cells ({100.0 * total / max(logic, 1):.2f}%), '
          f'{len(registers)} registers; reach is the largest distance from a register to the nearest unused '
          'spare of the kind')
    if args.json:
        with open(args.json, 'w') as out:
            json.dump({'kinds': rows, 'spares': total, 'logic_cells': logic, 'faults': faults}, out, indent=1)
    for fault in faults:
        print('FAIL ' + fault)
    if faults:
        sys.exit(1)
    print('spare cells: every check passed')


if __name__ == '__main__':
    main()

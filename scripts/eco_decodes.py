#!/usr/bin/env python3
"""Find the nets of a netlist that decode an address held in eight registers, by their function.

A metal-only change has to read decodes that synthesis has already built, under names that it made up. Each
candidate net is evaluated over every value of the address registers, with the cells' Liberty functions.
"""

import argparse
import gzip
import itertools
import re
import sys

OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'H', 'L', 'GCLK'}


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = dict(re.findall(r'\.(\w+)\(([^()]*?)\)\s*(?:,|$)', body.strip()))
        instances[name.strip().lstrip('\\')] = (master, {pin: net.strip() for pin, net in pins.items() if net.strip()})
    return instances


def read_functions(paths):
    functions = {}
    for path in paths:
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        for cell in re.split(r'\n\s*cell\s*\(\s*"?', text)[1:]:
            name = re.match(r'[\w]+', cell).group(0)
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', cell):
                body = pin.group(2)
                function = re.search(r'function\s*:\s*"([^"]+)"', body)
                if function and re.search(r'direction\s*:\s*output', body):
                    functions.setdefault(name, {})[pin.group(1)] = function.group(1)
    return functions


def evaluate(function, values):
    expression = function.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ').replace('^', ' != ')
    return bool(eval(expression, {}, values))


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def find_decode(netlist, registers, wanted):
    """Nets whose value, as a function of the registers' outputs alone, equals wanted(address bits)."""
    sources = {}
    for name in registers:
        bit = int(re.search(r'\[(\d+)\]', name).group(1))
        sources[netlist.instances[name][1]['QN']] = bit
    found = []
    memo = {}

    def support(net):
        if net in memo:
            return memo[net]
        memo[net] = None
        if net in sources:
            memo[net] = {net}
            return memo[net]
        if net not in netlist.driver:
            return None
        name, output = netlist.driver[net]
        master, pins = netlist.instances[name]
        if master not in netlist.functions or re.match(r'(SDF|DFF|ICG)', master):
            return None
        result = set()
        for pin, source in pins.items():
            if pin in OUTPUTS:
                continue
            inner = support(source)
            if inner is None:
                return None
            result |= inner
        memo[net] = result
        return result

    def value(net, levels):
        if net in levels:
            return levels[net]
        name, output = netlist.driver[net]
        master, pins = netlist.instances[name]
        inputs = {pin: value(source, levels) for pin, source in pins.items() if pin not in OUTPUTS}
        return evaluate(netlist.functions[master][output], inputs)

    for net in list(netlist.driver):
        nets = support(net)
        if not nets or net in sources:
            continue
        match = True
        for levels in itertools.product([False, True], repeat=len(sources)):
            state = dict(zip(sources, levels))
            bits = {bit: not state[source] for source, bit in sources.items()}
            if value(net, state) != wanted(bits):
                match = False
                break
        if match:
            found.append((len(netlist.loads.get(net, [])), net))
    return [net for loads, net in sorted(found, reverse=True)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--address', required=True, help='regular expression of the eight address registers')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    netlist = Netlist(instances, read_functions(args.liberty))

    # A net that is low only for the pair of the ID register, and one that carries address bit 0. The most
    # loaded net of each function is taken.
    address = sorted(name for name in instances if re.fullmatch(args.address, name))
    if len(address) != 8:
        sys.exit(f'{len(address)} registers match {args.address}, not 8')
    decodes = {
        'pair_not_id': find_decode(netlist, address, lambda bits: any(bits[bit] for bit in range(1, 8))),
        'address_0': find_decode(netlist, address, lambda bits: bits[0]),
    }
    with open(args.output, 'w') as out:
        out.write('role\tnet\n')
        for role, nets in decodes.items():
            if not nets:
                sys.exit(f'no net gives {role}')
            out.write(f'{role}\t{nets[0]}\n')
            print(f'{role}: {nets[0]}, of {len(nets)} nets with that function')


if __name__ == '__main__':
    main()

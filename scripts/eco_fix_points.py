#!/usr/bin/env python3
"""Find the gates that the second metal-only change rewires, and the nets that carry the core reset."""

import argparse
import re
import sys

import copy

from check_reset_reach import OUTPUTS, SEQUENTIAL, Design, Logic, reset_reach

RESET_REGISTER = 'u_core_reset_sync.stage2'
ACCESS_REGISTER = 'u_reg_port.core_ack'
PARITY_DISABLE = 'u_regs.errmem[30]'         # ERRMEM.wcuperrdis
SWEEP_WAYS = 'u_walk_unit.u_walk_cache.sweep_ways[{}]'
SWEEP_OPERATION = 'u_walk_unit.u_walk_cache.sweep_operation['
DATA_MACRO = 'u_walk_unit.u_walk_cache.g_way[{}].u_data.u_macro'
REPEATER = re.compile(r'^(BUF|INV|HB|CKINV|CKBUF)')
WAYS = 2


def one(names, prefix):
    found = [name for name in names if name.startswith(prefix + '$') or name == prefix]
    if len(found) != 1:
        sys.exit(f"FAIL {len(found)} instances named {prefix}, not one")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    design = Design(args.netlist, args.liberty)
    instances = design.instances
    functions = design.functions
    driver = design.driver
    loads = design.loads
    logic = Logic(instances, functions, driver)
    functional = {'scan_mode': False, 'scan_en': False}

    def cone(net):
        nets = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in nets:
                continue
            nets.add(current)
            source = driver.get(current)
            if source is None:
                continue
            master, pins = instances[source[0]]
            if SEQUENTIAL.match(master) or master not in functions:
                continue
            pending.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
        return nets

    support_memo = {}

    def support(net):
        """Registers, macros and ports that a net depends on through logic."""
        pending = [net]
        while pending:
            current = pending[-1]
            if current in support_memo:
                pending.pop()
                continue
            source = driver.get(current)
            if source is None:
                support_memo[current] = frozenset([current])
                pending.pop()
                continue
            master, pins = instances[source[0]]
            if SEQUENTIAL.match(master) or master not in functions:
                support_memo[current] = frozenset([source[0]])
                pending.pop()
                continue
            inputs = [net for pin, net in pins.items() if pin not in OUTPUTS]
            waiting = [net for net in inputs if net not in support_memo]
            if waiting:
                pending.extend(waiting)
                continue
            support_memo[current] = frozenset().union(*(support_memo[net] for net in inputs))
            pending.pop()
        return support_memo[net]

    # The core reset is tied off where it enters the register port's access qualifier, and the parity error where it
    # enters each walk-cache way's sweep match. A tie's value is what its pin carries with the reset released, or
    # with walk-cache parity checking off. Synthesis let some registers that the reset clears rely on the qualifier
    # being low in reset, so the reset is joined again where the fanout towards those registers leaves the rest.
    rows = []

    # CORE RESET
    # The reset leaves its synchronizer through the scan-mode select, then through buffers and inverters. Each net of
    # that tree is listed with its level while the reset is asserted.
    stage = one(instances, RESET_REGISTER)
    stage_out = instances[stage][1]['QN']
    selects = [name for name, pin in loads.get(stage_out, []) if not SEQUENTIAL.match(instances[name][0])]
    if len(selects) != 1:
        sys.exit(f"FAIL the reset synchronizer drives {len(selects)} gates, not the scan-mode select alone")
    select = selects[0]
    tree = [instances[select][1]['Y']]
    for net in tree:
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if REPEATER.match(master) and pins.get('Y') and pins['Y'] not in tree:
                tree.append(pins['Y'])
    asserted = logic.values({**functional, stage_out: True})
    released = logic.values({**functional, stage_out: False})
    for net in tree:
        level = asserted(net)
        if level is None or released(net) != (not level):
            sys.exit(f"FAIL reset tree net {net} does not follow the reset")
        rows.append(('reset_tree', net, '', int(level)))

    # ACCESS QUALIFIER
    access = one(instances, ACCESS_REGISTER)
    entries = []
    for net in cone(instances[access][1]['D']):
        source = driver.get(net)
        if source is None or SEQUENTIAL.match(instances[source[0]][0]) or source[0] == select:
            continue
        master, pins = instances[source[0]]
        if REPEATER.match(master):
            continue
        entries += [(source[0], pin, value) for pin, value in pins.items() if pin not in OUTPUTS and value in tree]
    if len(entries) != 1:
        sys.exit(f"FAIL the core reset enters the access qualifier at {len(entries)} pins, not one: {entries}")
    gate, gate_pin, gate_net = entries[0]
    released_level = int(released(gate_net))

    # Registers that taking the reset out mends, and those that it would leave without their reset: those that the
    # reset clears as laid out and no longer clears, whether it still reaches them or not.
    def failing(states):
        return {name for (name, pin), state in states.items() if state in ('not cleared', 'not open')}

    def cleared(states):
        return {name for (name, pin), state in states.items() if state in ('cleared', 'open')}

    before = reset_reach(design, stage_out, True, functional)[0]
    tied = copy.copy(design)
    tied.instances = dict(instances)
    tied.instances[gate] = (instances[gate][0], {**instances[gate][1], gate_pin: f"1'b{released_level}"})
    tied.index()
    after = reset_reach(tied, stage_out, True, functional)[0]
    need = failing(before) - failing(after)
    broken = cleared(before) - cleared(after)
    if not need:
        sys.exit("FAIL no register is mended by taking the reset out of the access qualifier")

    reaches = {}

    def reach(net):
        """Whether a net reaches a register that needs the reset out, and one that needs it kept."""
        pending = [net]
        while pending:
            current = pending[-1]
            if current in reaches:
                pending.pop()
                continue
            outputs = []
            found = [False, False]
            for name, pin in loads.get(current, []):
                if name is None:
                    continue
                master, pins = instances[name]
                if SEQUENTIAL.match(master) or master not in functions:
                    found[0] |= name in need
                    found[1] |= name in broken
                else:
                    outputs += [value for other, value in pins.items() if other in OUTPUTS]
            waiting = [value for value in outputs if value not in reaches]
            if waiting:
                pending.extend(waiting)
                continue
            for value in outputs:
                found[0] |= reaches[value][0]
                found[1] |= reaches[value][1]
            reaches[current] = tuple(found)
            pending.pop()
        return reaches[net]

    # The fanout parts at the pins whose net reaches both kinds and whose gate reaches only the registers that keep
    # the reset.
    rejoin = []
    mixed = [instances[gate][1]['Y']]
    for net in mixed:
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if SEQUENTIAL.match(master):
                if name in broken:
                    sys.exit(f"FAIL {name} takes the qualifier before its fanout parts")
                continue
            for value in [value for other, value in pins.items() if other in OUTPUTS]:
                to_need, to_broken = reach(value)
                if to_need and to_broken and value not in mixed:
                    mixed.append(value)
                elif to_broken and not to_need:
                    rejoin.append((name, pin, net))
    rejoin_nets = sorted({net for _, _, net in rejoin})
    if len(rejoin_nets) != 1:
        sys.exit(f"FAIL the qualifier's fanout parts at {len(rejoin_nets)} nets, not one: {rejoin}")
    net = rejoin_nets[0]

    # The net's level in reset tells how the reset joins it again, and the join must give the net as it was, for every
    # value of the inputs of the gates between it and the reset's entry.
    level = asserted(net)
    if level is None:
        sys.exit(f"FAIL {net} is not held by the reset")
    chain = []
    pending = [net]
    while pending:
        current = pending.pop()
        name = driver[current][0]
        if name in chain:
            continue
        chain.append(name)
        if name != gate:
            pending += [value for pin, value in instances[name][1].items() if pin not in OUTPUTS and value in mixed]
    inside = {instances[name][1]['Y'] for name in chain}
    terms = sorted({value for name in chain for pin, value in instances[name][1].items()
                    if pin not in OUTPUTS and value not in inside and not (name == gate and pin == gate_pin)})
    tied_logic = Logic(tied.instances, functions, tied.driver)
    for levels in range(1 << len(terms)):
        values = {term: bool(levels >> index & 1) for index, term in enumerate(terms)}
        for in_reset in (False, True):
            laid_out = logic.values({**values, gate_net: asserted(gate_net) if in_reset else released(gate_net)})(net)
            joined = level if in_reset else tied_logic.values(values)(net)
            if laid_out is None or laid_out != joined:
                sys.exit(f"FAIL {net} with the reset joined again differs from the laid-out net at {values}")
    rows.append(('access_reset', gate, gate_pin, released_level))
    for name, pin, _ in rejoin:
        rows.append(('access_rejoin', name, pin, int(level)))
    print(f"access qualifier: the reset is tied off at {gate}/{gate_pin} for {len(need)} registers and joined again "
          f"for {len(broken)} at {len(rejoin)} pins of {net}, which is {int(level)} in reset")

    # SWEEP MATCH
    # Parity enters each way's sweep match at the gate that joins a term of the data macro alone with a term of the
    # swept operation alone.
    disable = one(instances, PARITY_DISABLE)
    master, pins = instances[disable]
    checking_off = logic.values({**functional, pins['QN']: False} if 'QN' in pins else {**functional, pins['Q']: True})
    for way in range(WAYS):
        target = one(instances, SWEEP_WAYS.format(way))
        data = DATA_MACRO.format(way)
        entries = []
        for net in cone(instances[target][1]['D']):
            source = driver.get(net)
            if source is None or SEQUENTIAL.match(instances[source[0]][0]):
                continue
            gate_pins = instances[source[0]][1]
            kinds = {}
            for pin, value in gate_pins.items():
                if pin in OUTPUTS:
                    continue
                names = support(value)
                kinds[pin] = (data in names, any(name.startswith(SWEEP_OPERATION) for name in names))
            parity = [pin for pin, (from_data, from_operation) in kinds.items() if from_data and not from_operation]
            operation = [pin for pin, (from_data, from_operation) in kinds.items() if from_operation and not from_data]
            if parity and operation:
                entries += [(source[0], pin) for pin in parity]
        if len(entries) != 1:
            sys.exit(f"FAIL parity enters the sweep match of way {way} at {len(entries)} pins, not one: {entries}")
        name, pin = entries[0]
        level = checking_off(instances[name][1][pin])
        if level is None:
            sys.exit(f"FAIL {name}/{pin} is not constant with walk-cache parity checking off")
        rows.append((f'sweep_parity_{way}', name, pin, int(level)))

    with open(args.output, 'w') as out:
        out.write('role\tname\tpin\tlevel\n')
        for row in rows:
            out.write('\t'.join(str(field) for field in row) + '\n')
    for row in rows:
        if row[0].startswith('sweep_parity'):
            print(f"{row[0]}: tie {row[1]}/{row[2]} to {row[3]}")
    print(f"{sum(row[0] == 'reset_tree' for row in rows)} nets carry the core reset")


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Check that the core reset reaches no data or enable pin of a register that it does not clear."""

import argparse
import gzip
import itertools
import re
import sys

OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}
MACRO_OUTPUTS = {'rd_out'}
SEQUENTIAL = re.compile(r'^(DFF|SDF|ASYNC|DHL|DLL|ICG)')
CLOCK_GATE = re.compile(r'^ICG')
DATA_PINS = ('D', 'ENA')
UNKNOWN = None


def read_netlist(path):
    text = open(path).read()
    module = re.search(r'^\s*module\s+\w+\s*\((.*?)\);', text, re.M | re.S)
    if not module:
        sys.exit(f"FAIL no module in {path}")
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\(([^()]*?)\)\s*(?:,|$)', body.strip()):
            net = net.strip()
            if net.startswith('{'):
                # A bus pin of a macro, highest bit first
                bits = [bit.strip() for bit in net.strip('{}').split(',')]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        pins[f'{pin}[{index}]'] = bit
            elif net:
                pins[pin] = net
        instances[name.strip().lstrip('\\')] = (master, pins)
    assigns = re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text, re.M)
    return instances, assigns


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
                    expression = function.group(1).replace('!', ' not ').replace('*', ' and ').replace('+', ' or ')
                    expression = expression.replace('^', ' != ')
                    functions.setdefault(name, {})[pin.group(1)] = compile(expression.strip(), name, 'eval')
    return functions


class Logic:
    """Three-valued evaluation of the netlist's combinational cells, with some nets held constant."""

    def __init__(self, instances, functions, driver):
        self.instances = instances
        self.functions = functions
        self.driver = driver

    def cell_output(self, master, output, inputs):
        function = self.functions[master][output]
        unknown = [pin for pin, value in inputs.items() if value is UNKNOWN]
        known = {pin: value for pin, value in inputs.items() if value is not UNKNOWN}
        results = set()
        for levels in itertools.product([False, True], repeat=len(unknown)):
            values = dict(known)
            values.update(zip(unknown, levels))
            results.add(bool(eval(function, {}, values)))
            if len(results) > 1:
                return UNKNOWN
        return results.pop()

    def values(self, constants):
        memo = dict(constants)

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                if current in ("1'b0", "1'h0"):
                    memo[current] = False
                    continue
                if current in ("1'b1", "1'h1"):
                    memo[current] = True
                    continue
                source = self.driver.get(current)
                if source is None or SEQUENTIAL.match(self.instances[source[0]][0]):
                    memo[current] = UNKNOWN
                    continue
                name, output = source
                master, pins = self.instances[name]
                if master not in self.functions or output not in self.functions[master]:
                    memo[current] = UNKNOWN
                    continue
                waiting = [net for pin, net in pins.items() if pin not in OUTPUTS and net not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                inputs = {pin: memo[net] for pin, net in pins.items() if pin not in OUTPUTS}
                memo[current] = self.cell_output(master, output, inputs)
                stack.pop()
            return memo[net]

        return value


class Design:
    """A netlist with its drivers and loads, and the Liberty functions of its cells."""

    def __init__(self, netlist, liberty):
        self.instances, assigns = read_netlist(netlist)
        self.functions = read_functions(liberty)
        self.index()
        for target, source in assigns:
            self.loads.setdefault(source, []).append((None, target))
        missing = sorted({master for master, _ in self.instances.values()
                          if not SEQUENTIAL.match(master) and master not in self.functions
                          and not master.startswith(('TAP', 'FILL', 'DECAP', 'fakeram'))})
        if missing:
            sys.exit(f"FAIL no Liberty function for {', '.join(missing[:5])}")

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUTS or pin.split('[')[0] in MACRO_OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def reset_source(self, register):
        """The output net of the reset synchronizer's last stage, and its level while the reset is asserted."""
        stages = [name for name in self.instances if name.startswith(register + '$') or name == register]
        if len(stages) != 1:
            sys.exit(f"FAIL {len(stages)} instances named {register}, not one")
        master, pins = self.instances[stages[0]]
        if 'QN' in pins:
            return pins['QN'], True
        if 'Q' in pins:
            return pins['Q'], False
        sys.exit(f"FAIL {stages[0]} ({master}) has no Q or QN on a net")


def reset_reach(design, reset_net, asserted, functional):
    """Register and clock-gate pins that the reset reaches, each with its state, and the macro pins it reaches.

    The synchronized reset asserts asynchronously, so a register that samples it while it changes is harmless only
    where the reset then clears it. Each pin reached is evaluated with the reset asserted and every other input and
    register unknown: a register is cleared where its pin is then constant, and a clock gate is held open where its
    enable is 1, so that the registers behind it are clocked into their reset.
    """
    instances = design.instances
    functions = design.functions
    logic = Logic(instances, functions, design.driver)
    idle = logic.values(functional)
    in_reset = logic.values({**functional, reset_net: asserted})

    # REACH
    # A cell input carries the reset on only where the other inputs, as known in functional mode, let it change
    # the output.
    reached = set()
    macro_pins = set()
    pending = [reset_net]
    seen = {reset_net}
    while pending:
        net = pending.pop()
        for name, pin in design.loads.get(net, []):
            if name is None:
                if pin not in seen:
                    seen.add(pin)
                    pending.append(pin)
                continue
            master, pins = instances[name]
            if SEQUENTIAL.match(master):
                if pin in DATA_PINS:
                    reached.add((name, pin))
                continue
            if master not in functions:
                if master.startswith('fakeram'):
                    macro_pins.add((name, pin))
                continue
            inputs = {other: idle(source) for other, source in pins.items() if other not in OUTPUTS}
            for output in functions[master]:
                if output not in pins:
                    continue
                low = logic.cell_output(master, output, {**inputs, pin: False})
                high = logic.cell_output(master, output, {**inputs, pin: True})
                if low is not UNKNOWN and low == high:
                    continue
                if pins[output] not in seen:
                    seen.add(pins[output])
                    pending.append(pins[output])

    # STATE OF EACH PIN REACHED
    states = {}
    for name, pin in sorted(reached):
        master, pins = instances[name]
        value = in_reset(pins[pin])
        if CLOCK_GATE.match(master):
            states[(name, pin)] = 'open' if value is True else 'not open'
        else:
            states[(name, pin)] = 'not cleared' if value is UNKNOWN else 'cleared'
    return states, macro_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--reset-register', default='u_core_reset_sync.stage2',
                        help='the synchronizer stage that drives the core reset, by instance name prefix')
    parser.add_argument('--functional', nargs='*', default=['scan_mode=0', 'scan_en=0'],
                        help='ports held constant in functional mode, as name=value')
    args = parser.parse_args()

    design = Design(args.netlist, args.liberty)
    reset_net, asserted = design.reset_source(args.reset_register)
    functional = {}
    for item in args.functional:
        port, level = item.split('=')
        functional[port] = level == '1'
    states, macro_pins = reset_reach(design, reset_net, asserted, functional)

    failures = 0
    for (name, pin), state in states.items():
        if state == 'not open':
            failures += 1
            print(f"FAIL {name}: the core reset reaches {pin} and does not hold the gate open")
        elif state == 'not cleared':
            failures += 1
            print(f"FAIL {name}: the core reset reaches {pin}, which it does not clear")
    cleared = sum(state == 'cleared' for state in states.values())
    gates = sum(state == 'open' for state in states.values())
    print(f"{len(states)} register and clock-gate pins reached by the core reset from {reset_net}: {cleared} registers "
          f"cleared by it, {gates} clock gates held open, {failures} not")
    # Memories are cleared by the initialization sweep that the reset starts, not by the reset itself.
    for name, pin in sorted(macro_pins):
        print(f"NOTE {name}: the core reset reaches {pin}")
    print('FAIL' if failures else 'PASS')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

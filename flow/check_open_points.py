"""Proves registers that sign-off's equivalence check left undecided, cone by cone.

For each register that points.txt of sign-off's equiv check lists, the cone
of its next state is taken in both netlists, up to registers, ports and
macro pins, and the two cones are compared on every value of their leaves
together (at most 2**MAX_LEAVES of them), with scan held off. A register
whose cones differ, or which has too many leaves for the exhaustive
comparison, fails.

Usage: python3 flow/check_open_points.py --points points.txt --libs LIB... \
           --rename spares.tsv FINAL.v SYNTH.v
"""

import argparse
import gzip
import re
import sys

MAX_LEAVES = 22
HELD = {'scan_en': 0, 'test_mode': 0}


def parse_function(text):
    """A Liberty function as a Python expression over v_PIN and the mask M."""
    text = text.replace(' ', '')
    position = [0]

    def peek():
        return text[position[0]] if position[0] < len(text) else ''

    def either():
        left = exclusive()
        while peek() in ('+', '|'):
            position[0] += 1
            left = f'({left}|{exclusive()})'
        return left

    def exclusive():
        left = both()
        while peek() == '^':
            position[0] += 1
            left = f'({left}^{both()})'
        return left

    def both():
        left = factor()
        while peek() in ('*', '&') or (peek() and (peek().isalnum() or peek() in '!(')):
            if peek() in ('*', '&'):
                position[0] += 1
            left = f'({left}&{factor()})'
        return left

    def factor():
        if peek() == '!':
            position[0] += 1
            return f'(M^{factor()})'
        if peek() == '(':
            position[0] += 1
            inner = either()
            position[0] += 1
            result = inner
        else:
            match = re.match(r'[A-Za-z_]\w*|[01]', text[position[0]:])
            position[0] += len(match.group(0))
            result = {'0': '0', '1': 'M'}.get(match.group(0), 'v_' + match.group(0))
        while peek() == "'":
            position[0] += 1
            result = f'(M^{result})'
        return result

    expression = either()
    if position[0] != len(text):
        raise ValueError(f'cannot read function {text}')
    return expression


def read_libraries(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n  cell \((\w+)\) \{(.*?)\n  \}', text, re.S):
            name, body = match.groups()
            outputs = {}
            for pin in re.finditer(r'\n    pin \((\w+)\) \{(.*?)\n    \}', body, re.S):
                if 'direction : output' in pin.group(2):
                    function = re.search(r'\n      function : "([^"]*)"', pin.group(2))
                    outputs[pin.group(1)] = function.group(1) if function else None
            sequential = 'ff (' in body or 'clock_gating_integrated_cell' in body or 'latch (' in body
            cells[name] = (outputs, sequential)
    return cells


def read_netlist(path, renames):
    text = open(path).read()
    for spare, register in renames.items():
        text = re.sub(r'(\s)' + re.escape(spare) + r'(\s*\()', lambda match: match.group(1) + '\\' + register + ' ' + match.group(2), text)
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)', body)}
        instances[name.lstrip('\\')] = (cell, pins)
    return instances


def register_name(instance):
    return re.sub(r'\$_[A-Z0-9_]+$', '', instance)


class Design:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.registers = {}
        for name, (cell, pins) in instances.items():
            outputs, sequential = cells[cell][:2] if cell in cells else ({}, True)
            for pin, net in pins.items():
                if pin in outputs or (cell not in cells and pin.startswith(('rd_out', 'dout'))):
                    self.driver[net] = (name, pin)
            if cell in cells and sequential and 'D' in pins:
                self.registers[register_name(name)] = name

    def leaf(self, net):
        """The name of a cone's leaf for a net, or None for logic."""
        source = self.driver.get(net)
        if source is None:
            return 'port ' + net
        name, pin = source
        cell = self.instances[name][0]
        if cell not in self.cells or self.cells[cell][1]:
            return f'{register_name(name)}/{pin}'
        return None

    def cone(self, register):
        cell, pins = self.instances[self.registers[register]]
        order, leaves, seen = [], set(), set()
        stack = [(pins['D'], False)]
        while stack:
            net, expanded = stack.pop()
            if net in seen:
                continue
            name = self.leaf(net)
            if name is not None:
                seen.add(net)
                leaves.add(name)
                continue
            gate, _ = self.driver[net]
            gate_cell, gate_pins = self.instances[gate]
            inputs = [value for pin, value in gate_pins.items() if pin not in self.cells[gate_cell][0]]
            if expanded:
                seen.add(net)
                order.append(net)
                continue
            stack.append((net, True))
            stack.extend((value, False) for value in inputs if value not in seen)
        return pins['D'], order, leaves

    def evaluate(self, root, order, values, mask):
        values = dict(values)
        for net in order:
            gate, pin = self.driver[net]
            cell, pins = self.instances[gate]
            environment = {'M': mask}
            for name, value in pins.items():
                if name not in self.cells[cell][0]:
                    environment['v_' + name] = values[value] if value in values else values[self.leaf(value)]
            values[net] = eval(self.cells[cell][2][pin], environment) & mask
        return values[root] if root in values else values[self.leaf(root)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--points', required=True)
    parser.add_argument('--libs', nargs='+', required=True)
    parser.add_argument('--rename')
    parser.add_argument('final')
    parser.add_argument('synth')
    args = parser.parse_args()

    cells = read_libraries(args.libs)
    for name, (outputs, sequential) in list(cells.items()):
        cells[name] = (outputs, sequential, {pin: compile(parse_function(function), name, 'eval')
                                             for pin, function in outputs.items() if function})
    renames = {}
    if args.rename:
        renames = dict(line.split() for line in open(args.rename) if line.strip())
    final = Design(read_netlist(args.final, renames), cells)
    synth = Design(read_netlist(args.synth, {}), cells)
    points = []
    for line in open(args.points):
        match = re.match(r'undecided registers (\S+)', line)
        if match:
            points.append(match.group(1))
        elif line.strip():
            print(f'points: FAIL cannot read the line: {line.strip()}')
            return 1
    if not points:
        print(f'points: pass, sign-off left no register undecided ({args.points} is empty)')
        return 0

    failed = 0
    for register in points:
        if register not in final.registers or register not in synth.registers:
            print(f'points: FAIL {register} is not a register of both netlists')
            failed += 1
            continue
        root_a, order_a, leaves_a = final.cone(register)
        root_b, order_b, leaves_b = synth.cone(register)
        # A leaf that one cone reaches and the other does not is a free input
        # of both; the comparison shows whether it matters.
        leaves = sorted(leaves_a | leaves_b)
        if len(leaves) > MAX_LEAVES:
            print(f'points: FAIL {register} has {len(leaves)} leaves, more than {MAX_LEAVES}')
            failed += 1
            continue
        count = 1 << len(leaves)
        mask = (1 << count) - 1
        values = {}
        for index, leaf in enumerate(leaves):
            port = leaf[len('port '):] if leaf.startswith('port ') else None
            if port in HELD:
                values[leaf] = mask if HELD[port] else 0
                continue
            # Leaf i is 1 in the patterns whose bit i is set
            block = (1 << (1 << index)) - 1
            word = 0
            period = 1 << (index + 1)
            for start in range(1 << index, count, period):
                word |= block << start
            values[leaf] = word
        if final.evaluate(root_a, order_a, values, mask) != synth.evaluate(root_b, order_b, values, mask):
            print(f'points: FAIL {register} differs on some of the {count} values of its {len(leaves)} leaves')
            failed += 1
            continue
        print(f'points: {register} equal on all {count} values of its {len(leaves)} leaves')
    if failed:
        print(f'points: FAIL {failed} of {len(points)} registers')
        return 1
    print(f'points: pass, {len(points)} registers equal in both netlists')
    return 0


if __name__ == '__main__':
    sys.exit(main())

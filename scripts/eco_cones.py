#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed register cones between two synthesized netlists
# ============================================================================
"""Finds the endpoints whose logic function differs between the start's and
the patched synthesized netlist, and writes the patched netlist's fan-in
cones of those endpoints as Tcl lists for the ECO stage.

Synthesis of the whole design restructures logic far from a change, so the
cones are compared by function, not by structure. Both netlists are
evaluated on the same random values at every cone input (register outputs,
macro and clock-gate outputs, input ports), 65,536 vectors, and an endpoint
whose value differs in any vector is changed. Each input is 1 with a
probability of 1/16, 1/2 or 15/16, chosen per input and vector, so that
wide decodes such as a register address are reached. A missed endpoint
shows as a failure of the equivalence checks that follow the ECO. Endpoints are register
and macro inputs, clock-gate inputs and output ports, paired by name.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

WORDS = 65536
MASK = (1 << WORDS) - 1


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == '{':
                    depth += 1
                elif character == '}':
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            functions = {}
            sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) or 'is_macro_cell' in body
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_name = pin.group(1)
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', tail)
                pins[pin_name] = direction.group(1) if direction else 'input'
                function = re.match(r'[^{}]*?function\s*:\s*"([^"]*)"', tail, re.S)
                if function and pins[pin_name] == 'output':
                    functions[pin_name] = function.group(1)
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                tail = body[bus.end():bus.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)', tail)
                pins[bus.group(1)] = direction.group(1) if direction else 'input'
            cells[name] = {'pins': pins, 'functions': functions, 'sequential': sequential or not functions}
    return cells


def python_expression(function):
    function = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    # Adjacent operands without an operator are an AND in Liberty
    function = re.sub(r'(\w|\))\s+(?=[\w(~])', r'\1 & ', function)
    return function


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r'\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text):
        for name in names.split(','):
            name = unescape(name)
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    instances = {}
    for match in re.finditer(r'\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire'):
            continue
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body):
            if net.startswith('{'):
                # A bus as a concatenation, most significant bit first
                bits = [unescape(bit) for bit in net.strip('{} ').split(',')]
                for index, bit in enumerate(reversed(bits)):
                    connections[f'{pin}[{index}]'] = bit
            elif net:
                connections[pin] = unescape(net)
        instances[unescape(name)] = (master, connections)
    return ports, instances


def pin_direction(cell, pin):
    return cell['pins'].get(pin.split('[', 1)[0])


def register_base(name):
    return name.split('$', 1)[0]


# Names that synthesis makes up, as opposed to names from the RTL
GENERATED = re.compile(r'(^|\.)_\d+_$|\$')


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.kept_names = None
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                sys.exit(f'eco_cones: no Liberty cell {master} for {name}')
            for pin, net in connections.items():
                if pin_direction(cell, pin) == 'output':
                    self.driver[net] = (name, pin)

    def is_leaf_cell(self, master):
        return self.cells[master]['sequential']

    def leaf_key(self, net):
        """The name under which a cone input is paired between netlists."""
        # An output port's net is read at its driver, as the layout buffers
        # the port
        if self.ports.get(net) == 'input':
            return ('port', net)
        if net not in self.driver:
            if re.fullmatch(r"1'b[01]", net):
                return ('const', net[-1])
            return ('undriven', net)
        name, pin = self.driver[net]
        master = self.instances[name][0]
        # A cell that the RTL instantiates by name, such as a reset bypass
        # multiplexer, is found in the layout and not copied.
        if self.kept_names is not None and name in self.kept_names and not GENERATED.search(name):
            return ('pin', name, pin)
        if self.is_leaf_cell(master):
            if master.startswith('sg13g2_dfr') or master.startswith('sg13g2_sdfr'):
                return ('register', register_base(name), pin)
            return ('pin', name, pin)
        return None

    def endpoints(self):
        found = {}
        for name, (master, connections) in self.instances.items():
            if not self.is_leaf_cell(master):
                continue
            register = master.startswith('sg13g2_dfr')
            key_name = register_base(name) if register else name
            for pin, net in connections.items():
                if pin_direction(self.cells[master], pin) == 'input':
                    found[(key_name, pin)] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                found[('port', port)] = port
        return found

    def evaluate(self, leaf_values):
        values = {}
        order = []
        state = {}

        def visit(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                key = self.leaf_key(current)
                if key is not None:
                    if key[0] == 'const':
                        values[current] = MASK if key[1] == '1' else 0
                    else:
                        values[current] = leaf_values(key)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                master, connections = self.instances[name]
                inputs = [connections[p] for p, d in self.cells[master]['pins'].items() if d == 'input' and p in connections]
                pending = [n for n in inputs if n not in values]
                if pending:
                    if state.get(current) == 'open':
                        sys.exit(f'eco_cones: combinational loop at {current}')
                    state[current] = 'open'
                    stack.extend(pending)
                    continue
                function = self.cells[master]['functions'][pin]
                scope = {p: values[connections[p]] for p, d in self.cells[master]['pins'].items()
                         if d == 'input' and p in connections}
                values[current] = eval(python_expression(function), {}, scope) & MASK
                stack.pop()
        return values, visit

    def cone(self, net):
        """Gates of the fan-in cone of a net, up to leaves."""
        gates = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf_key(current) is not None:
                continue
            name, pin = self.driver[current]
            if name in gates:
                continue
            gates.append(name)
            master, connections = self.instances[name]
            for p, d in self.cells[master]['pins'].items():
                if d == 'input' and p in connections:
                    stack.append(connections[p])
        return gates


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--old', required=True, help='synthesized netlist of the start')
    parser.add_argument('--new', required=True, help='patched synthesized netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--tcl', required=True, help='cones for the ECO stage')
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco1', help='start of the names of new cells and nets')
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Design(arguments.old, cells)
    new = Design(arguments.new, cells)
    shared = {name for name, (master, _) in new.instances.items()
              if name in old.instances and old.instances[name][0] == master}
    old.kept_names = shared
    new.kept_names = shared

    generator = random.Random(arguments.seed)
    leaf_cache = {}

    def leaf_values(key):
        if key not in leaf_cache:
            draw = generator.getrandbits
            uniform = draw(WORDS)
            mostly_zero = draw(WORDS) & draw(WORDS) & draw(WORDS) & draw(WORDS)
            mostly_one = draw(WORDS) | draw(WORDS) | draw(WORDS) | draw(WORDS)
            select_zero = draw(WORDS)
            select_one = draw(WORDS) & ~select_zero
            leaf_cache[key] = (mostly_zero & select_zero) | (mostly_one & select_one) | \
                (uniform & ~select_zero & ~select_one & MASK)
        return leaf_cache[key]

    old_values, old_visit = old.evaluate(leaf_values)
    new_values, new_visit = new.evaluate(leaf_values)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()

    changed = []
    added = []
    for key, net in sorted(new_endpoints.items()):
        if key not in old_endpoints:
            added.append(key)
            continue
        old_net = old_endpoints[key]
        # Clock pins are paired by their source, not evaluated
        if key[1] in ('CLK', 'GATE_CLK'):
            if old.leaf_key(old_net) != new.leaf_key(new_net := net) and old_net != new_net:
                changed.append(key)
            continue
        old_visit(old_net)
        new_visit(net)
        if old_values[old_net] != new_values[net]:
            changed.append(key)
    removed = sorted(key for key in old_endpoints if key not in new_endpoints)

    new_registers = sorted({name for name, pin in added if name != 'port'})
    for name in new_registers:
        instance = [i for i in new.instances if register_base(i) == name and new.instances[i][0].startswith('sg13g2_dfr')]
        if len(instance) != 1:
            sys.exit(f'eco_cones: new endpoint {name} is not one register')
    unknown = [key for key in added if key[0] == 'port']
    if unknown:
        sys.exit(f'eco_cones: new ports {unknown}; an ECO keeps the ports')

    # A register of the start that the patched netlist no longer holds is
    # removed by the ECO stage. Any other endpoint that is gone stops here.
    new_names = {name for name, pin in new_endpoints}
    removed_registers = sorted({name for name, pin in removed if name != 'port' and name not in new_names})
    for name in removed_registers:
        instance = [i for i in old.instances if register_base(i) == name and old.instances[i][0].startswith('sg13g2_dfr')]
        if len(instance) != 1:
            sys.exit(f'eco_cones: removed endpoint {name} is not one register')
    removed = [key for key in removed if key[0] not in removed_registers]
    if removed:
        sys.exit(f'eco_cones: endpoints gone from the patched netlist: {removed[:10]}')

    # Cones of the changed pins of existing registers and of every data pin
    # of new registers. Clock, reset, scan and supply pins of new registers
    # are joined by the ECO stage to existing trees.
    wanted = [(name, pin) for name, pin in changed]
    for name in new_registers:
        wanted.append((name, 'D'))
    for name, pin in wanted:
        if name == 'port' or pin not in ('D',):
            if pin != 'D':
                sys.exit(f'eco_cones: changed pin {name}/{pin}; only data pins are taken over')

    net_names = {}

    def reference(net):
        key = new.leaf_key(net)
        if key is None:
            if net not in net_names:
                net_names[net] = f'{arguments.prefix}_net_{len(net_names)}'
            return f'net {net_names[net]}'
        if key[0] == 'register':
            return f'register {tcl_word(key[1])} {key[2]}'
        if key[0] == 'port':
            return f'port {tcl_word(key[1])}'
        if key[0] == 'pin':
            return f'pin {tcl_word(key[1])} {key[2]}'
        if key[0] == 'const':
            return f'const {key[1]}'
        sys.exit(f'eco_cones: cone input {net} is not driven')

    # Gates take the unit of the first endpoint that they serve
    gates = []
    units = {}
    for name, pin in wanted:
        instance = next(i for i in new.instances if new.instances[i][0].startswith('sg13g2_dfr') and register_base(i) == name)
        for gate in new.cone(new.instances[instance][1][pin]):
            if gate not in gates:
                gates.append(gate)
                units[gate] = name.split('.', 1)[0]

    lines = [
        '# Generated by scripts/eco_cones.py from the start\'s and the patched',
        '# synthesized netlists; do not edit.',
        '',
        f'set eco_prefix {arguments.prefix}',
        '',
        '# New register, cell, and the registers whose clock and reset nets it',
        '# may join',
        'set eco_new_registers {',
    ]
    # Existing registers of the same unit on the same clock or reset net, to
    # which the ECO stage joins the new register's pin
    existing = defaultdict(list)
    for instance, (master, connections) in new.instances.items():
        base = register_base(instance)
        if master.startswith('sg13g2_dfr') and base not in new_registers:
            for pin in ('CLK', 'RESET_B'):
                if pin in connections:
                    existing[(pin, connections[pin])].append(base)

    def siblings(name, pin, net):
        unit = name.split('.', 1)[0]
        found = sorted(base for base in existing[(pin, net)] if base.split('.', 1)[0] == unit)
        if not found:
            sys.exit(f'eco_cones: no register of {unit} shares the {pin} net of {name}')
        return ' '.join(tcl_word(base) for base in found)

    for name in new_registers:
        instance = next(i for i in new.instances if register_base(i) == name and new.instances[i][0].startswith('sg13g2_dfr'))
        master, connections = new.instances[instance]
        clock = siblings(name, 'CLK', connections['CLK'])
        reset = siblings(name, 'RESET_B', connections['RESET_B'])
        lines.append(f'    {{{tcl_word(instance)} {master}')
        lines.append(f'        {{{clock}}}')
        lines.append(f'        {{{reset}}}}}')
    lines.append('}')
    lines.append('')
    lines.append('# Registers that the patched netlist no longer holds')
    lines.append('set eco_removed_registers {')
    for name in removed_registers:
        lines.append(f'    {tcl_word(name)}')
    lines.append('}')
    lines.append('')
    lines.append('# Register, pin and the cone output that drives it')
    lines.append('set eco_endpoints {')
    for name, pin in wanted:
        instance = next(i for i in new.instances if new.instances[i][0].startswith('sg13g2_dfr') and register_base(i) == name)
        lines.append(f'    {{{tcl_word(name)} {pin} {{{reference(new.instances[instance][1][pin])}}}}}')
    lines.append('}')
    lines.append('')
    lines.append('# Gate, cell and its pins with their nets')
    lines.append('set eco_gates {')
    for index, gate in enumerate(gates):
        master, connections = new.instances[gate]
        pins = ' '.join(f'{pin} {{{reference(net)}}}' for pin, net in sorted(connections.items()))
        lines.append(f'    {{{units[gate]}.{arguments.prefix}_cell_{index} {master} {{{pins}}}}}')
    lines.append('}')
    open(arguments.tcl, 'w').write('\n'.join(lines) + '\n')

    report = [
        f'endpoints compared       {len(new_endpoints) - len(added)}',
        f'random vectors           {WORDS}',
        f'changed endpoints        {len(changed)}',
        f'new registers            {len(new_registers)}',
        f'removed registers        {len(removed_registers)}',
        f'cone gates taken over    {len(gates)}',
        '',
        'changed endpoints',
    ]
    report += [f'  {name} {pin}' for name, pin in changed]
    report += ['', 'new registers']
    report += [f'  {name}' for name in new_registers]
    report += ['', 'removed registers']
    report += [f'  {name}' for name in removed_registers]
    open(arguments.report, 'w').write('\n'.join(report) + '\n')
    print('\n'.join(report[:5]))


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Functional ECO: the fan-in cones of the changed registers, as edits to the released layout."""
import argparse
import gzip
import hashlib
import json
import random
import re
import sys

sys.setrecursionlimit(200000)

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)
SEQUENTIAL = re.compile(r'^(DFF|SDF|DLL|DHL|ICG|ASYNC|fake)')
CONSTANTS = {"1'b0": 'TIELO', "1'b1": 'TIEHI'}


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith('\\') else name


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro, pin = words[1], None
                directions.setdefault(macro, {})
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Netlist:
    def __init__(self, path, directions, aliases=False):
        text = open(path).read()
        body = text[text.index(');', text.index('module')) + 2:]
        self.ports = {}
        for kind, width, names in re.findall(r'^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
            for name in names.split(','):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(':'))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports['%s[%d]' % (name, bit)] = kind
                else:
                    self.ports[name] = kind
        if not aliases and re.search(r'^\s*assign\s', body, re.M):
            raise SystemExit('%s: assign statements are not supported' % path)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ('module', 'input', 'output', 'inout', 'wire'):
                continue
            if master not in directions:
                raise SystemExit('%s: no LEF view of %s' % (path, master))
            pins = {}
            for pin, net in CONNECTION.findall(connections.replace('\n', ' ')):
                if net.startswith('{'):
                    bits = [plain(bit) for bit in net.strip('{} ').split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        pins['%s[%d]' % (pin, index)] = bit
                elif net:
                    pins[pin] = plain(net)
            name = plain(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit('%s: %s has no pin %s' % (path, master, pin))
                if direction == 'OUTPUT':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for net, kind in self.ports.items():
            if kind == 'input':
                self.driver[net] = ('PORT', net)


def function(master):
    match = re.match(r'^(.*?)(x\d*p?\d*f?)?_ASAP7_75t_\w+$', master)
    return match.group(1) if match else master


class Structure:
    """Structural signature of every net, from the registers, ports and macros that bound its cone."""

    def __init__(self, netlist, directions):
        self.netlist, self.directions, self.memo = netlist, directions, {}

    def boundary(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == 'PORT':
            return ('port', net)
        master = self.netlist.cells[instance][0]
        if SEQUENTIAL.match(master):
            return ('register', instance, pin)
        return None

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in CONSTANTS:
            result = CONSTANTS[net]
        elif net not in self.netlist.driver:
            result = 'undriven:' + net
        elif self.boundary(net):
            result = '%s:%s' % (self.boundary(net)[0], '/'.join(self.boundary(net)[1:]))
        else:
            instance, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[instance]
            if master.startswith('TIEHI'):
                result = 'TIEHI'
            elif master.startswith('TIELO'):
                result = 'TIELO'
            else:
                parts = [function(master), pin] + ['%s=%s' % (name, self.signature(other))
                                                  for name, other in sorted(pins.items())
                                                  if self.directions[master][name] != 'OUTPUT']
                result = hashlib.sha1('|'.join(parts).encode()).hexdigest()
        self.memo[net] = result
        return result


def liberty_functions(paths):
    functions = {}
    for path in paths:
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            depth, index = 1, match.end()
            while depth and index < len(text):
                depth += (text[index] == '{') - (text[index] == '}')
                index += 1
            body = text[match.end():index]
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
                expression = pin.group(2).replace('!', '~').replace('*', ' & ').replace('+', ' | ')
                expression = re.sub(r'\b([A-Za-z]\w*)\b', r'values["\1"]', expression)
                functions.setdefault(match.group(1), {})[pin.group(1)] = compile(expression, pin.group(2), 'eval')
    return functions


class Simulator:
    """Values of nets on random patterns, with registers, ports and macros as free inputs by name."""

    WIDTH = 512

    def __init__(self, netlist, directions, functions, seed):
        self.netlist, self.directions, self.functions = netlist, directions, functions
        self.seed, self.memo = seed, {}
        self.mask = (1 << self.WIDTH) - 1

    def free(self, key):
        return random.Random('%d:%s' % (self.seed, key)).getrandbits(self.WIDTH)

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in CONSTANTS:
            result = self.mask if CONSTANTS[net] == 'TIEHI' else 0
        elif net not in self.netlist.driver:
            raise SystemExit('net %s has no driver' % net)
        else:
            instance, pin = self.netlist.driver[net]
            if instance == 'PORT':
                result = self.free('port:' + net)
            else:
                master, pins = self.netlist.cells[instance]
                if SEQUENTIAL.match(master):
                    result = self.free('register:%s/%s' % (instance, pin))
                elif master.startswith('TIEHI'):
                    result = self.mask
                elif master.startswith('TIELO'):
                    result = 0
                else:
                    values = {name: self.value(other) for name, other in pins.items()
                              if self.directions[master][name] != 'OUTPUT'}
                    result = eval(self.functions[master][pin]) & self.mask
        self.memo[net] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start-netlist', required=True, help='synthesized netlist of the released layout')
    parser.add_argument('--final-netlist', required=True, help='netlist written from the released layout')
    parser.add_argument('--eco-netlist', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--changed', required=True, help='registers whose next state the change alters')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True, help='cell functions')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    start = Netlist(args.start_netlist, directions)
    # The layout's netlist names its output ports' nets by assignment; only its cells are read.
    final = Netlist(args.final_netlist, directions, aliases=True)
    eco = Netlist(args.eco_netlist, directions)

    # REGISTERS
    def registers(netlist):
        return {name for name, (master, _) in netlist.cells.items() if SEQUENTIAL.match(master)}

    added = sorted(registers(eco) - registers(start))
    removed = sorted(registers(start) - registers(eco))
    if removed:
        raise SystemExit('registers removed by the change are not supported: %s' % ' '.join(removed))
    patterns = [line.split('#')[0].strip() for line in open(args.changed)]
    patterns = [pattern for pattern in patterns if pattern]
    changed = []
    for pattern in patterns:
        expression = re.compile(re.escape(pattern).replace(r'\*', '.*') + r'\$')
        matches = sorted(name for name in registers(eco) if expression.match(name) and name not in added)
        if not matches:
            raise SystemExit('no register of the changed netlist matches %s' % pattern)
        changed += matches
    for name in changed:
        if name not in final.cells:
            raise SystemExit('changed register %s is not in the released layout' % name)

    # CUT POINTS
    # A net of the changed netlist whose structure, up to registers and ports, equals a net of the
    # released synthesis can be taken from the layout at that net's driver. Layout repair may have
    # turned the polarity at a gate around (an inverter put ahead of it and another behind it), so
    # the driver's output in the layout must also give the released net's values on random patterns.
    start_structure = Structure(start, directions)
    eco_structure = Structure(eco, directions)
    functions = liberty_functions(args.liberty)
    start_values = Simulator(start, directions, functions, 1)
    final_values = Simulator(final, directions, functions, 1)
    known = {}
    for net, (instance, pin) in start.driver.items():
        if instance == 'PORT' or start_structure.boundary(net):
            continue
        if instance in final.cells and final.cells[instance][1].get(pin):
            known.setdefault(start_structure.signature(net), []).append((net, instance, pin))
    rejected = []

    def layout_match(signature):
        for net, instance, pin in known.get(signature, []):
            if final_values.value(final.cells[instance][1][pin]) == start_values.value(net):
                return instance, pin
            rejected.append(instance)
        return None

    copied, cuts, boundary, ties, buffers = [], {}, {}, [], []
    source = {}

    def reach(net):
        if net in source:
            return source[net]
        if net in CONSTANTS:
            ties.append(CONSTANTS[net])
            source[net] = ('tie', len(ties) - 1)
            return source[net]
        driver = eco.driver.get(net)
        if driver is None:
            raise SystemExit('net %s of the changed netlist has no driver' % net)
        instance, pin = driver
        if instance == 'PORT':
            source[net] = ('port', net)
            boundary[net] = source[net]
            return source[net]
        master, pins = eco.cells[instance]
        if SEQUENTIAL.match(master):
            if instance not in added and instance not in final.cells:
                raise SystemExit('register %s is not in the released layout' % instance)
            source[net] = ('pin', instance, pin)
            boundary[net] = source[net]
            return source[net]
        if master.startswith('TIE'):
            ties.append(master[:5])
            source[net] = ('tie', len(ties) - 1)
            return source[net]
        # Synthesis buffers a net by its fanout in the whole design. In the layout the cone's share of
        # that fanout is small, so buffers are left out and the repair buffers what needs it.
        if function(master) in ('BUF', 'HB1', 'HB2', 'HB3', 'HB4'):
            source[net] = reach(pins['A'])
            buffers.append(instance)
            return source[net]
        match = layout_match(eco_structure.signature(net))
        if match:
            source[net] = ('pin',) + match
            cuts[net] = source[net]
            return source[net]
        source[net] = ('new', net)
        copied.append(instance)
        for name, other in pins.items():
            if directions[master][name] != 'OUTPUT':
                reach(other)
        return source[net]

    endpoints = []
    for register in added + changed:
        master, pins = eco.cells[register]
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == 'OUTPUT' or pin == 'CLK':
                continue
            reach(net)
            endpoints.append((register, pin, net))

    # NAMES
    taken = set(final.cells)
    names = {}
    for instance in copied:
        parent, _, leaf = instance.rpartition('.')
        name = (parent + '.' if parent else '') + 'eco_' + leaf.lstrip('_')
        while name in taken:
            name += '_'
        taken.add(name)
        names[instance] = name

    def reference(net):
        kind = source[net]
        if kind[0] == 'new':
            return ['new', 'eco_net_' + hashlib.sha1(net.encode()).hexdigest()[:10]]
        if kind[0] == 'tie':
            return ['tie', 'eco_tie_%d' % kind[1]]
        if kind[0] == 'pin':
            return ['pin', layout_name(kind[1]), kind[2]]
        return list(kind)

    # TCL EDITS
    with open(args.tcl, 'w') as out:
        out.write('# Generated by scripts/eco_cones.py from the synthesized netlist of the changed RTL.\n')
        out.write('set eco_registers {\n')
        for register in added:
            master = eco.cells[register][0]
            out.write('  {%s %s}\n' % (tcl_word(layout_name(register)), master))
        out.write('}\n')
        out.write('set eco_cells {\n')
        for instance in copied:
            out.write('  {%s %s}\n' % (tcl_word(layout_name(names[instance])), eco.cells[instance][0]))
        for index, kind in enumerate(ties):
            master = 'TIEHIx1_ASAP7_75t_L' if kind == 'TIEHI' else 'TIELOx1_ASAP7_75t_L'
            out.write('  {eco_tie_%d %s}\n' % (index, master))
        out.write('}\n')
        out.write('set eco_connections {\n')
        for instance in copied:
            master, pins = eco.cells[instance]
            for pin, net in sorted(pins.items()):
                out.write('  {%s %s %s}\n' % (tcl_word(layout_name(names[instance])), pin,
                                               ' '.join(tcl_word(word) for word in reference(net))))
        for index, kind in enumerate(ties):
            out.write('  {eco_tie_%d %s tie eco_tie_%d}\n' % (index, 'H' if kind == 'TIEHI' else 'L', index))
        for register, pin, net in endpoints:
            out.write('  {%s %s %s}\n' % (tcl_word(layout_name(register)), pin,
                                           ' '.join(tcl_word(word) for word in reference(net))))
        for register in added:
            master, pins = eco.cells[register]
            for pin, net in sorted(pins.items()):
                if directions[master][pin] == 'OUTPUT' and net in eco.loads:
                    out.write('  {%s %s %s}\n' % (tcl_word(layout_name(register)), pin,
                                                   ' '.join(tcl_word(word) for word in
                                                            ['pin', layout_name(register), pin])))
        out.write('}\n')
        out.write('set eco_changed {%s}\n' % ' '.join(tcl_word(layout_name(name)) for name in changed))

    report = {
        'registers_added': added,
        'registers_changed': changed,
        'cells_copied': len(copied),
        'tie_cells': len(ties),
        'buffers_left_out': len(buffers),
        'cut_points': len(cuts),
        'cut_points_rejected': sorted(set(rejected)),
        'boundary_nets': len(boundary),
        'cells_by_master': count_masters(eco, copied),
    }
    with open(args.report, 'w') as out:
        json.dump(report, out, indent=1, sort_keys=True)
    print('eco_cones: %d registers added, %d changed, %d cells copied, %d buffers left out, %d tie cells, '
          '%d cut points (%d rejected in the layout), %d boundary nets'
          % (len(added), len(changed), len(copied), len(buffers), len(ties), len(cuts), len(set(rejected)),
             len(boundary)))


def tcl_word(word):
    return '{%s}' % word


def layout_name(name):
    # The layout keeps the brackets of an escaped Verilog name behind a backslash.
    return name.replace('[', '\\[').replace(']', '\\]')


def count_masters(netlist, instances):
    counts = {}
    for instance in instances:
        master = function(netlist.cells[instance][0])
        counts[master] = counts.get(master, 0) + 1
    return counts


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
CONSTANT = re.compile(r"^\d+'[bBoOdDhH]")
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
ANY = re.compile(r"")

CLOCK_PORTS = ("core_clk", "rx_clk", "scan_clk")
OCC_DOMAINS = {"u_core_occ": "core_clk", "u_rx_occ": "rx_clk"}
OCC_OUTPUT = "{}.u_clock_or.u_cell"
MACRO_CLOCK_PINS = ("clk", "wclk", "rclk")
MACRO_ENABLES = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
RECEIVE_PORTS = re.compile(r"^(rx_dn_lane0|rx_dn_lane1|rx_up_lane0|rx_up_lane1)(\[|$)")
POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# CLASS RULES
# An instance takes the class of the first rule that its name matches, and its master must then
# match the rule's pattern. Design names (hierarchical, synthesis and ECO names) take the class of
# their master.
NAME_RULES = [
    (re.compile(r"^FILLER_"), "fill", FILL),
    (re.compile(r"^(TAP_TAPCELL_ROW|PHY_EDGE_ROW|TAPCELL)_"), "tap", TAP),
    (re.compile(r"^hold\d+$"), "hold", BUFFER),
    (re.compile(r"^(rebuffer|split|wire|load_slew|max_cap|max_length|input|output)\d+$"), "repair", REPEATER),
    (re.compile(r"^port_buffer_\w+$"), "repair", BUFFER),
    (re.compile(r"^scan_enable_branch_\d+$"), "repair", BUFFER),
    (re.compile(r"^place_ports_inverter_\d+$"), "repair", REPEATER),
    (re.compile(r"^(clkbuf_\w+|clkload\d+)$"), "clock", REPEATER),
    (re.compile(r"^scan_clock_\w+$"), "clock", REPEATER),
    (re.compile(r"^u_(core|rx)_occ\."), "clock", ANY),
    (re.compile(r"^(eco_\d+_|remap\d+)$"), "design", ANY),
    (re.compile(r"^_\d+_$|[.$]"), "design", ANY),
]

CLASS_TITLES = {
    "logic": "combinational logic",
    "register": "registers",
    "clock": "clock network",
    "hold": "hold buffers",
    "repair": "other repair buffers",
    "fill": "fill and decap",
    "tap": "taps",
    "macro": "macros",
}
AREA_TITLES = dict(CLASS_TITLES, clock="clock tree")
CELL_CLASSES = ("logic", "register", "clock", "hold", "repair")
THROUGH_CLASSES = ("logic", "hold", "repair")
DOMAINS = ("core_clk", "rx_clk", "shared", "outputs", "none")
CLOCK_PARTS = ("buffers and inverters", "clock gates", "OCC cells")
HOLD_CLASSES = [
    ("receive", "receive inputs"),
    ("input", "other inputs"),
    ("macro", "macro pins"),
    ("crossing", "paths between the domains"),
    ("core_clk", "core_clk domain"),
    ("core_clk scan", "core_clk scan paths"),
    ("rx_clk", "rx_clk domain"),
    ("rx_clk scan", "rx_clk scan paths"),
    ("output", "output ports"),
    ("unloaded", "chains with no load"),
    ("other", "other"),
]


class Failure(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def label(domains):
    domains = set(domains)
    if len(domains) > 1:
        domains.discard("none")
    if len(domains) == 1:
        return domains.pop()
    return "shared" if domains else "none"


# CELL LIBRARY
def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"no LEF at {path}")
        macro = pin = skipping = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if skipping:
                    if words[0] == "END" and words[1:2] == [skipping]:
                        skipping = None
                    continue
                if macro is None:
                    if words[0] == "PROPERTYDEFINITIONS":
                        skipping = "PROPERTYDEFINITIONS"
                    elif words[0] == "MACRO" and len(words) == 2:
                        macro = words[1]
                        masters[macro] = {"size": None, "pins": {}}
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == macro:
                    if masters[macro]["size"] is None:
                        raise Failure(f"{path}:{number}: {macro} has no SIZE")
                    macro = pin = None
                elif words[0] == "SIZE" and pin is None:
                    if len(words) < 4 or words[2] != "BY":
                        raise Failure(f"{path}:{number}: cannot read the SIZE of {macro}")
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin:
                    masters[macro]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    masters[macro]["pins"][pin]["use"] = words[1]
        if macro is not None:
            raise Failure(f"{path} ends inside MACRO {macro}")
    if not masters:
        raise Failure("the LEF files define no MACRO")
    return masters


def area(masters, master_name):
    width, height = masters[master_name]["size"]
    return width * height


# NETLIST
# The final netlist is flat: ports, wires, assigns between bits and one instance a cell.
class Netlist:
    def __init__(self, path, masters):
        if not os.path.isfile(path):
            raise Failure(f"no netlist at {path}")
        with open(path) as source:
            self.text = source.read()
        self.path = path
        self.tokens = [token for token in TOKEN.findall(self.text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = []
        self.parse(masters)
        del self.tokens, self.text

    def fail(self, message):
        line = 1
        count = 0
        for match in TOKEN.finditer(self.text):
            if match.group(0).startswith(("//", "/*")):
                continue
            count += 1
            if count >= self.position:
                line = self.text.count("\n", 0, match.start()) + 1
                break
        raise Failure(f"{self.path}:{line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path} ends inside its module")
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            self.fail(f"expected '{wanted}' but found '{token}'")

    def span(self):
        high = low = self.next()
        if self.peek() == ":":
            self.next()
            low = self.next()
        self.expect("]")
        if not (high.isdigit() and low.isdigit()):
            self.fail(f"cannot read the range [{high}:{low}]")
        return int(high), int(low)

    def bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def primary(self):
        token = self.next()
        if CONSTANT.match(token):
            return [token] * int(token.split("'")[0])
        if token == "{":
            parts = []
            while True:
                parts += self.primary()
                token = self.next()
                if token == "}":
                    return parts
                if token != ",":
                    self.fail(f"cannot read a concatenation at '{token}'")
        if not IDENTIFIER.match(token):
            self.fail(f"cannot read the connection '{token}'")
        name = plain(token)
        if self.peek() == "[":
            self.next()
            high, low = self.span()
            if name not in self.vectors:
                self.fail(f"bit select on {name}, which is not a declared vector")
            return self.bits(name, high, low)
        if name in self.vectors:
            return self.bits(name, *self.vectors[name])
        return [name]

    def parse(self, masters):
        while self.peek() not in (None, "module"):
            self.next()
        self.expect("module")
        self.top = self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                if self.peek() is not None:
                    self.fail("the netlist holds more than one module")
                return
            if token in ("input", "output", "inout", "wire"):
                span = None
                if self.peek() == "[":
                    self.next()
                    span = self.span()
                while True:
                    name = plain(self.next())
                    if span:
                        self.vectors[name] = span
                    if token != "wire":
                        self.ports[name] = token
                    separator = self.next()
                    if separator == ";":
                        break
                    if separator != ",":
                        self.fail(f"cannot read the declaration of {name}")
            elif token == "assign":
                target = self.primary()
                self.expect("=")
                value = self.primary()
                self.expect(";")
                if len(target) != len(value):
                    self.fail(f"the assign to {target[0]} joins {len(target)} bits to {len(value)}")
                self.aliases += zip(target, value)
            elif IDENTIFIER.match(token) and not token.startswith("\\"):
                self.instance(token, masters)
            else:
                self.fail(f"cannot read the statement at '{token}'")

    def instance(self, master_name, masters):
        name = plain(self.next())
        master = masters.get(master_name)
        if master is None:
            self.fail(f"the cell {master_name} of {name} is in no LEF")
        self.expect("(")
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                self.fail(f"cannot read the pins of {name}")
            pin = self.next()
            self.expect("(")
            connection = [] if self.peek() == ")" else self.primary()
            self.expect(")")
            if len(connection) == 1 and pin in master["pins"]:
                pins[pin] = connection[0]
            elif connection:
                width = sum(1 for lef_pin in master["pins"] if re.match(re.escape(pin) + r"\[\d+\]$", lef_pin))
                if not width:
                    self.fail(f"{master_name} has no pin {pin} (instance {name})")
                if width != len(connection):
                    self.fail(f"{name}.{pin} is given {len(connection)} bits but {master_name} has {width}")
                for index, net in enumerate(reversed(connection)):
                    pins[f"{pin}[{index}]"] = net
        self.expect(";")
        if name in self.instances:
            self.fail(f"{name} is declared twice")
        self.instances[name] = (master_name, pins)


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, masters):
        self.masters = masters
        self.instances = netlist.instances
        self.parent = {}
        for target, value in netlist.aliases:
            if not CONSTANT.match(value):
                self.parent[self.find(target)] = self.find(value)
        self.port_bits = {}
        for name, direction in netlist.ports.items():
            bits = netlist.bits(name, *netlist.vectors[name]) if name in netlist.vectors else [name]
            for bit in bits:
                self.port_bits[bit] = direction
        self.driver = {}
        self.loads = defaultdict(list)
        self.output_ports = defaultdict(list)
        for bit, direction in self.port_bits.items():
            net = self.find(bit)
            if direction == "input":
                self.driver[net] = ("port", bit)
            elif direction == "output":
                self.output_ports[net].append(bit)
            else:
                raise Failure(f"the port {bit} is {direction}, which the report does not handle")
        self.nets = {}
        self.inputs = {}
        self.outputs = {}
        for name, (master_name, pins) in netlist.instances.items():
            lef_pins = masters[master_name]["pins"]
            nets, inputs, outputs = {}, [], []
            for pin, net in pins.items():
                if CONSTANT.match(net):
                    continue
                net = self.find(net)
                nets[pin] = net
                direction = lef_pins[pin]["direction"]
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise Failure(f"the net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                    outputs.append(net)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
                    inputs.append((pin, net))
                else:
                    raise Failure(f"{master_name} pin {pin} is {direction}, which the report does not handle")
            self.nets[name] = nets
            self.inputs[name] = inputs
            self.outputs[name] = outputs

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def master(self, name):
        return self.instances[name][0]

    def is_clock_pin(self, name, pin):
        master_name = self.master(name)
        if MACRO.match(master_name):
            return pin in MACRO_CLOCK_PINS
        return self.masters[master_name]["pins"][pin]["use"] == "CLOCK"


# LAYOUT
def read_def(path):
    if not os.path.isfile(path):
        raise Failure(f"no DEF at {path}")
    components = {}
    expected = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                break
        if expected is None:
            raise Failure(f"{path} has no COMPONENTS section")
        statement = ""
        for line in layout:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise Failure(f"{path}: cannot read the component '{' '.join(words)}'")
            status = "UNPLACED"
            for index, word in enumerate(words[:-1]):
                if word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                    status = words[index + 1]
            components[unescape(words[1])] = (words[2], status)
        else:
            raise Failure(f"{path} ends inside COMPONENTS")
    if len(components) != expected:
        raise Failure(f"{path} declares {expected} components but lists {len(components)}")
    return components


def classify(components, netlist, masters):
    classes = {}
    for name, (master_name, _) in components.items():
        if master_name not in masters:
            raise Failure(f"the cell {master_name} of {name} is in no LEF")
        for pattern, cell_class, master_pattern in NAME_RULES:
            if pattern.search(name):
                break
        else:
            raise Failure(f"no class rule matches the instance {name} ({master_name})")
        if not master_pattern.match(master_name):
            raise Failure(f"{name} is named as {cell_class} but is a {master_name}")
        if cell_class == "design":
            if MACRO.match(master_name):
                cell_class = "macro"
            elif SEQUENTIAL.match(master_name):
                cell_class = "register"
            elif CLOCK_GATE.match(master_name):
                cell_class = "clock"
            elif FILL.match(master_name) or TAP.match(master_name):
                raise Failure(f"{name} is a {master_name} under a design name")
            else:
                cell_class = "logic"
        if name not in netlist.instances and cell_class not in ("fill", "tap"):
            raise Failure(f"{name} ({master_name}) is in the DEF but not in the netlist")
        classes[name] = cell_class
    for name, (master_name, _) in netlist.instances.items():
        if name not in components:
            raise Failure(f"{name} is in the netlist but not in the DEF")
        if components[name][0] != master_name:
            raise Failure(f"{name} is a {master_name} in the netlist but a {components[name][0]} in the DEF")
    return classes


# CLOCK TREES
# Clocks pass through repeaters, clock gates (CLK to GCLK) and the OCC output cells, and stop at
# register and macro clock pins.
def occ_of(name):
    for occ in OCC_DOMAINS:
        if name.startswith(occ + "."):
            return occ
    return None


class Clocks:
    def __init__(self, graph, classes):
        self.graph = graph
        self.occ_outputs = {}
        for occ, domain in OCC_DOMAINS.items():
            cell = OCC_OUTPUT.format(occ)
            if cell not in graph.instances or "Y" not in graph.nets[cell]:
                raise Failure(f"the OCC output cell {cell} is not in the netlist")
            self.occ_outputs[cell] = domain

        # Whole network from the clock ports
        self.network = set()
        self.sinks = {}
        self.stray = []
        pending = []
        for port in CLOCK_PORTS:
            if port not in graph.port_bits:
                raise Failure(f"the clock port {port} is not in the netlist")
            pending.append(graph.find(port))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in graph.loads.get(net, []):
                if graph.is_clock_pin(name, pin) and not CLOCK_GATE.match(graph.master(name)):
                    self.sinks[(name, pin)] = set()
                    continue
                outputs = self.through(name, pin)
                if outputs is None:
                    self.stray.append((name, pin))
                    continue
                self.network.add(name)
                pending += outputs

        # Trees below the OCC outputs
        self.domains = defaultdict(set)
        for cell, domain in self.occ_outputs.items():
            pending = [graph.nets[cell]["Y"]]
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for name, pin in graph.loads.get(net, []):
                    if (name, pin) in self.sinks:
                        self.sinks[(name, pin)].add(domain)
                        continue
                    outputs = self.through(name, pin)
                    if outputs is not None:
                        self.domains[name].add(domain)
                        pending += outputs

        # Cells above an OCC take its domain, and the OCC's own registers too
        for name in graph.instances:
            occ = occ_of(name)
            if occ is None:
                continue
            domain = OCC_DOMAINS[occ]
            self.domains[name].add(domain)
            for pin, net in graph.inputs[name]:
                if (name, pin) in self.sinks and not self.sinks[(name, pin)]:
                    self.sinks[(name, pin)].add(domain)
                pending = [net]
                while pending:
                    driver = graph.driver.get(pending.pop())
                    if driver is None or driver[0] not in self.network or occ_of(driver[0]):
                        continue
                    if domain in self.domains[driver[0]]:
                        continue
                    self.domains[driver[0]].add(domain)
                    pending += [net for pin, net in graph.inputs[driver[0]] if self.through(driver[0], pin) is not None]

        for name in classes:
            if classes[name] == "clock" and name in graph.instances and name not in self.network and not occ_of(name):
                raise Failure(f"{name} is named as a clock cell but hangs on no clock tree")
        # Repeaters on a tree count as clock network whatever their name
        self.moved = Counter()
        for name in self.network:
            if classes[name] != "clock":
                self.moved[classes[name]] += 1
                classes[name] = "clock"

    def through(self, name, pin):
        master_name = self.graph.master(name)
        nets = self.graph.nets[name]
        if REPEATER.match(master_name) and pin == "A":
            return [nets["Y"]] if "Y" in nets else []
        if CLOCK_GATE.match(master_name) and pin == "CLK":
            return [nets["GCLK"]] if "GCLK" in nets else []
        if name in self.occ_outputs:
            return [nets["Y"]]
        return None

    def clock_pin(self, name):
        for pin in self.graph.nets[name]:
            if (name, pin) in self.sinks:
                return pin
        return None

    def sink_domain(self, name, pin):
        return label(self.sinks.get((name, pin), ()))


# DOMAINS
# Registers, macros and clock cells stop the search. Every other cell takes the domain of the
# nearest of them that it drives, found level by level backwards from their input pins.
def macro_pin_clock(graph, name, pin):
    clocks = [clock for clock in MACRO_CLOCK_PINS if clock in graph.nets[name]]
    if len(clocks) == 1:
        return clocks[0]
    # The register file's write pins (waddr_in, wdata_in, wmask_in, wen_in) start with w, its read pins with r.
    for clock in clocks:
        if pin[0] == clock[0]:
            return clock
    raise Failure(f"cannot tell which clock of {name} the pin {pin} belongs to")


def domains_of(graph, classes, clocks):
    cell_domains = {}
    for name, cell_class in classes.items():
        if name not in graph.instances:
            cell_domains[name] = "none"
        elif cell_class == "register" or (cell_class == "clock" and SEQUENTIAL.match(graph.master(name))):
            pin = clocks.clock_pin(name)
            cell_domains[name] = clocks.sink_domain(name, pin) if pin else "none"
        elif cell_class == "macro":
            cell_domains[name] = label(set().union(*(clocks.sinks[(name, pin)] for pin in MACRO_CLOCK_PINS
                                                     if (name, pin) in clocks.sinks)))
        elif cell_class == "clock":
            cell_domains[name] = label(clocks.domains.get(name, ()))

    def pin_domain(name, pin):
        if classes[name] == "macro":
            return clocks.sink_domain(name, macro_pin_clock(graph, name, pin))
        return cell_domains[name]

    frontier = defaultdict(set)
    for name, cell_class in classes.items():
        if cell_class in THROUGH_CLASSES or name not in graph.instances:
            continue
        for pin, net in graph.inputs[name]:
            driver = graph.driver.get(net)
            if driver and driver[0] != "port" and classes[driver[0]] in THROUGH_CLASSES:
                frontier[driver[0]].add(pin_domain(name, pin))
    reached = set()
    while frontier:
        for name, found in frontier.items():
            reached.add(name)
            cell_domains[name] = "shared" if "shared" in found else label(found)
        following = defaultdict(set)
        for name in frontier:
            for pin, net in graph.inputs[name]:
                driver = graph.driver.get(net)
                if driver and driver[0] != "port" and classes[driver[0]] in THROUGH_CLASSES and driver[0] not in reached:
                    following[driver[0]].add(cell_domains[name])
        frontier = following

    # Cells that reach only ports
    pending = [graph.driver[net][0] for net in graph.output_ports if net in graph.driver]
    while pending:
        name = pending.pop()
        if name == "port" or classes[name] not in THROUGH_CLASSES or name in cell_domains:
            continue
        cell_domains[name] = "outputs"
        pending += [graph.driver[net][0] for pin, net in graph.inputs[name] if net in graph.driver]
    for name, cell_class in classes.items():
        cell_domains.setdefault(name, "none")
    return cell_domains


# POWER AND ACTIVITY
def read_power(path, components):
    if not os.path.isfile(path):
        raise Failure(f"no power table at {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in POWER_COLUMNS if column not in header]
        if missing:
            raise Failure(f"{path}: the header lacks the column {', '.join(missing)}")
        index = [header.index(column) for column in POWER_COLUMNS]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                values = [float(fields[column]) for column in index[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a power of {name} is not a number")
            if name in rows:
                raise Failure(f"{path}:{number}: {name} is listed twice")
            if name not in components:
                raise Failure(f"{path}:{number}: {name} is not in the layout")
            if components[name][0] != cell:
                raise Failure(f"{path}:{number}: {name} is a {cell} in the table but a {components[name][0]} in the layout")
            rows[name] = values
    absent = [name for name in components if name not in rows]
    if absent:
        raise Failure(f"{path}: {len(absent)} instances of the layout have no row, {absent[0]} among them")
    return rows


def read_activity(path):
    if not os.path.isfile(path):
        raise Failure(f"no activity file at {path}")
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise Failure(f"{path}:{number}: cannot read the activity line")
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path}:{number}: the activity is not a pair of numbers")
    if not activity:
        raise Failure(f"{path} sets no activity")
    return activity


def read_macro_power(settings, kinds):
    fixed = {}
    for setting in settings or []:
        kind, _, value = setting.partition("=")
        try:
            fixed[kind] = float(value)
        except ValueError:
            raise Failure(f"--macro-mw {setting} is not KIND=MW")
        if kind not in kinds:
            raise Failure(f"--macro-mw names {kind}, which is not a macro of the layout")
    return fixed


# REPORT SECTIONS
def power_sums():
    return {"cells": 0, "internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0, "fixed_mw": 0.0, "total_mw": 0.0}


def add_power(sums, values, fixed=0.0):
    sums["cells"] += 1
    sums["internal_mw"] += values[0] * 1e3
    sums["switching_mw"] += values[1] * 1e3
    sums["leakage_mw"] += values[2] * 1e3
    sums["fixed_mw"] += fixed
    sums["total_mw"] += values[3] * 1e3 + fixed


def clock_part(graph, name):
    if occ_of(name):
        return "OCC cells"
    return "clock gates" if CLOCK_GATE.match(graph.master(name)) else "buffers and inverters"


def power_section(components, classes, cell_domains, power, fixed, graph):
    groups = {}
    parts = {part: power_sums() for part in CLOCK_PARTS}
    domains = {domain: power_sums() for domain in DOMAINS}
    matrix = defaultdict(lambda: defaultdict(float))
    total = power_sums()
    kinds = sorted({master for master, _ in components.values() if MACRO.match(master)})
    order = [f"macro {kind}" for kind in kinds] + [f"{cell_class}" for cell_class in CELL_CLASSES] + ["fill and taps"]
    for group in order:
        groups[group] = power_sums()
    for name, (master, _) in components.items():
        cell_class = classes[name]
        extra = fixed.get(master, 0.0) if cell_class == "macro" else 0.0
        group = f"macro {master}" if cell_class == "macro" else "fill and taps" if cell_class in ("fill", "tap") else cell_class
        values = power[name]
        add_power(groups[group], values, extra)
        add_power(domains[cell_domains[name]], values, extra)
        add_power(total, values, extra)
        if cell_class == "clock":
            add_power(parts[clock_part(graph, name)], values)
        matrix[group][cell_domains[name]] += values[3] * 1e3 + extra
    table_sum = sum(values[3] for values in power.values()) * 1e3 + sum(
        fixed.get(master, 0.0) for master, _ in components.values() if MACRO.match(master))
    return {"groups": groups, "clock_parts": parts, "domains": domains, "total": total, "table_sum_mw": table_sum,
            "by_group_and_domain": {group: dict(matrix[group]) for group in order}}


def area_section(components, classes, masters):
    rows = {cell_class: {"cells": 0, "placed": 0, "area_um2": 0.0} for cell_class in CLASS_TITLES}
    statuses = Counter()
    for name, (master, status) in components.items():
        row = rows[classes[name]]
        row["cells"] += 1
        row["placed"] += status in ("PLACED", "FIXED")
        row["area_um2"] += area(masters, master)
        statuses[status] += 1
    cell_area = sum(rows[cell_class]["area_um2"] for cell_class in CELL_CLASSES)
    placed = sum(rows[cell_class]["placed"] for cell_class in CELL_CLASSES)
    return {"classes": rows, "cell_area_um2": cell_area, "placed_cells": placed, "statuses": dict(statuses)}


# HOLD BUFFERS
# A chain is the hold buffers reached from one head through Y to A. Its start is found back through
# port buffers and other repair repeaters, its ends forward through repair repeaters.
def describe(point):
    name, pin = point
    if name == "port":
        return f"port {pin}"
    return f"undriven net {pin}" if name == "none" else f"{name}.{pin}"


def hold_section(graph, classes, cell_domains, clocks, power, masters):
    hold = {name for name, cell_class in classes.items() if cell_class == "hold"}

    def is_hold_output(net):
        driver = graph.driver.get(net)
        return driver is not None and driver[0] in hold

    def start_of(net):
        while True:
            driver = graph.driver.get(net)
            if driver is None:
                return ("none", net), "none"
            name, pin = driver
            if name == "port":
                return driver, "port"
            if classes[name] in ("repair", "hold") and REPEATER.match(graph.master(name)) and "A" in graph.nets[name]:
                net = graph.nets[name]["A"]
                continue
            return driver, classes[name]

    def ends_of(net, found, seen, beyond=False):
        if net in seen:
            return
        seen.add(net)
        for port in graph.output_ports.get(net, []):
            found.append((("port", port), "port"))
        for name, pin in graph.loads.get(net, []):
            if name in hold and not beyond:
                continue
            if classes[name] in ("repair", "hold") and REPEATER.match(graph.master(name)):
                for output in graph.outputs[name]:
                    ends_of(output, found, seen, True)
            else:
                found.append(((name, pin), classes[name]))

    def point_domain(point, kind):
        name, pin = point
        if kind in ("port", "none"):
            return None
        if kind == "macro":
            return clocks.sink_domain(name, macro_pin_clock(graph, name, pin))
        return cell_domains[name]

    heads = sorted(name for name in hold if not is_hold_output(graph.nets[name].get("A")))
    chains = []
    covered = set()
    for head in heads:
        members = []
        ends = []
        pending = [head]
        while pending:
            name = pending.pop()
            members.append(name)
            covered.add(name)
            output = graph.nets[name].get("Y")
            if output is None:
                continue
            pending += [load for load, _ in graph.loads.get(output, []) if load in hold]
            ends_of(output, ends, set())
        start, start_kind = start_of(graph.nets[head].get("A"))
        start_domain = point_domain(start, start_kind)
        end_domains = {point_domain(point, kind) for point, kind in ends} - {None, "outputs", "none"}
        if start_kind == "port":
            key = "receive" if RECEIVE_PORTS.match(start[1]) else "input"
        elif any(kind == "macro" for _, kind in ends):
            key = "macro"
        elif start_kind in ("register", "macro") and start_domain in OCC_DOMAINS.values() and \
                any(domain in OCC_DOMAINS.values() and domain != start_domain for domain in end_domains):
            key = "crossing"
        elif len(end_domains) == 1 and next(iter(end_domains)) in OCC_DOMAINS.values():
            key = next(iter(end_domains))
            scan = all(kind == "register" and point[1] == "SI" and SCAN_FLOP.match(graph.master(point[0]))
                       for point, kind in ends)
            if scan and start_kind == "register" and start_domain == key:
                key += " scan"
        elif not ends:
            key = "unloaded"
        elif all(kind == "port" for _, kind in ends):
            key = "output"
        else:
            key = "other"
        chains.append({"key": key, "members": members, "start": describe(start),
                       "ends": [describe(point) for point, _ in ends]})
    if covered != hold:
        raise Failure(f"{len(hold - covered)} hold buffers sit in a loop of hold buffers with no head")

    summary = {}
    for key, title in HOLD_CLASSES:
        group = [chain for chain in chains if chain["key"] == key]
        lengths = [len(chain["members"]) for chain in group]
        cells = [member for chain in group for member in chain["members"]]
        examples = sorted(group, key=lambda chain: (-len(chain["members"]), chain["start"]))[:3]
        summary[key] = {
            "title": title,
            "buffers": len(cells),
            "chains": len(group),
            "forked": sum(1 for chain in group if len(chain["ends"]) > 1),
            "masters": dict(Counter(graph.master(cell) for cell in cells).most_common()),
            "mean_length": sum(lengths) / len(lengths) if lengths else 0.0,
            "max_length": max(lengths) if lengths else 0,
            "area_um2": sum(area(masters, graph.master(cell)) for cell in cells),
            "power_mw": sum(power[cell][3] for cell in cells) * 1e3 if power is not None else None,
            "examples": [{"start": chain["start"], "end": ", ".join(chain["ends"]) or "no load",
                          "length": len(chain["members"])} for chain in examples],
        }
    return {"buffers": len(hold), "chains": len(chains), "classes": summary}


# MACRO ACCESSES
def macro_section(graph, classes, clocks, power, activity, fixed):
    rows = []
    for name in sorted(name for name, cell_class in classes.items() if cell_class == "macro"):
        master = graph.master(name)
        first = True
        for clock in MACRO_CLOCK_PINS:
            if clock not in graph.nets[name]:
                continue
            domain = clocks.sink_domain(name, clock)
            enable = MACRO_ENABLES[clock]
            needed = {"clock": f"{name}.{clock}", "enable": f"{name}.{enable}", "port": domain}
            for what, key in needed.items():
                if key not in activity:
                    raise Failure(f"the activity has no entry for {key} ({what} of {name})")
            port_rate = activity[domain][0]
            if port_rate <= 0:
                raise Failure(f"the clock port {domain} does not toggle in the activity")
            rows.append({
                "instance": name, "kind": master, "clock_pin": clock, "domain": domain,
                "clock_edges_per_cycle": activity[needed["clock"]][0] / port_rate,
                "enable_pin": enable, "accesses_per_cycle": activity[needed["enable"]][1],
                "liberty_mw": power[name][3] * 1e3 if first else None,
                "fixed_mw": fixed.get(master, 0.0) if first else None,
            })
            first = False
    kinds = {}
    for row in rows:
        key = (row["kind"], row["clock_pin"])
        kind = kinds.setdefault(key, {"kind": row["kind"], "clock_pin": row["clock_pin"], "instances": 0,
                                      "domains": set(), "edges": [], "accesses": [], "liberty_mw": None, "fixed_mw": None})
        kind["instances"] += 1
        kind["domains"].add(row["domain"])
        kind["edges"].append(row["clock_edges_per_cycle"])
        kind["accesses"].append(row["accesses_per_cycle"])
        if row["liberty_mw"] is not None:
            kind["liberty_mw"] = (kind["liberty_mw"] or 0.0) + row["liberty_mw"]
            kind["fixed_mw"] = (kind["fixed_mw"] or 0.0) + row["fixed_mw"]
    summary = []
    for (_, clock), kind in sorted(kinds.items(), key=lambda item: (item[0][0], MACRO_CLOCK_PINS.index(item[0][1]))):
        summary.append({
            "kind": kind["kind"], "clock_pin": kind["clock_pin"], "instances": kind["instances"],
            "domain": label(kind["domains"]),
            "mean_clock_edges_per_cycle": sum(kind["edges"]) / len(kind["edges"]),
            "mean_accesses_per_cycle": sum(kind["accesses"]) / len(kind["accesses"]),
            "max_accesses_per_cycle": max(kind["accesses"]),
            "liberty_mw": kind["liberty_mw"], "fixed_mw": kind["fixed_mw"],
        })
    return {"instances": rows, "kinds": summary}


# SIGN-OFF FIGURES
def compare_figures(path, report):
    if not os.path.isfile(path):
        raise Failure(f"no sign-off report at {path}")
    with open(path) as source:
        figures = json.load(source).get("figures", {})
    total = report["power"]["total"]
    ours = {
        "power_mw": total["total_mw"],
        "internal_power_mw": total["internal_mw"],
        "switching_power_mw": total["switching_mw"],
        "leakage_power_mw": total["leakage_mw"],
        "macro_power_mw": sum(sums["total_mw"] for group, sums in report["power"]["groups"].items() if group.startswith("macro ")),
        "cell_area_um2": report["area"]["cell_area_um2"],
        "placed_cells": report["area"]["placed_cells"],
        "macro_area_um2": report["area"]["classes"]["macro"]["area_um2"],
    }
    comparison = {}
    for key, value in ours.items():
        if key in figures:
            reference = figures[key]
            comparison[key] = {"report": value, "signoff": reference,
                               "match": abs(value - reference) <= max(1e-3, 1e-6 * abs(reference))}
    return comparison


# PRINTING
def table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(header)), *(len(row[column]) for row in cells)) for column, header in enumerate(headers)]
    lines = ["  ".join(header.ljust(widths[0]) if column == 0 else header.rjust(widths[column])
                       for column, header in enumerate(headers))]
    lines.append("  ".join("-" * width for width in widths))
    for row in cells:
        lines.append("  ".join(value.ljust(widths[0]) if column == 0 else value.rjust(widths[column])
                               for column, value in enumerate(row)))
    return "\n".join(lines)


def power_row(title, sums):
    return [title, sums["cells"], f"{sums['internal_mw']:.3f}", f"{sums['switching_mw']:.3f}",
            f"{sums['leakage_mw']:.3f}", f"{sums['fixed_mw']:.3f}", f"{sums['total_mw']:.3f}"]


def group_title(group):
    return group if group.startswith("macro ") or group == "fill and taps" else CLASS_TITLES[group]


def print_report(report):
    headers = ["group", "cells", "internal", "switching", "leakage", "fixed", "total"]
    power = report["power"]
    print("1. POWER AT THE TABLE'S CORNER (mW)")
    print()
    if power is None:
        print("Not reported: no power table and activity were given.")
    else:
        print_power(power, headers)
    print_rest(report)


def print_power(power, headers):
    rows = []
    for group, sums in power["groups"].items():
        rows.append(power_row(group_title(group), sums))
        if group == "clock":
            rows += [power_row(f"  {part}", sums) for part, sums in power["clock_parts"].items()]
    rows.append(power_row("total", power["total"]))
    print(table(headers, rows))
    verdict = "matches" if abs(power["table_sum_mw"] - power["total"]["total_mw"]) < 1e-6 else "DIFFERS FROM"
    print(f"\nThe total {verdict} the table's sum plus the fixed macro power, {power['table_sum_mw']:.3f} mW.")
    print()
    headers[0] = "domain"
    print(table(headers, [power_row(domain, sums) for domain, sums in power["domains"].items()]
                + [power_row("total", power["total"])]))
    print()
    rows = []
    for group, by_domain in power["by_group_and_domain"].items():
        rows.append([group_title(group)] + [f"{by_domain.get(domain, 0.0):.3f}" for domain in DOMAINS])
    print(table(["total mW by group"] + list(DOMAINS), rows))


def print_rest(report):
    print("\n2. CELLS AND AREA")
    print()
    classes = report["area"]["classes"]
    cell_area = report["area"]["cell_area_um2"]
    rows = []
    for cell_class in CELL_CLASSES:
        row = classes[cell_class]
        rows.append([AREA_TITLES[cell_class], row["cells"], row["placed"], f"{row['area_um2']:.3f}",
                     f"{100 * row['area_um2'] / cell_area:.1f}"])
    rows.append(["cell area", sum(classes[c]["cells"] for c in CELL_CLASSES), report["area"]["placed_cells"],
                 f"{cell_area:.3f}", "100.0"])
    for cell_class in ("fill", "tap", "macro"):
        row = classes[cell_class]
        rows.append([AREA_TITLES[cell_class], row["cells"], row["placed"], f"{row['area_um2']:.3f}", ""])
    print(table(["class", "cells", "placed", "area um2", "% of cell area"], rows))
    statuses = ", ".join(f"{count} {status}" for status, count in sorted(report["area"]["statuses"].items()))
    print(f"\nPlacement status in the DEF: {statuses}.")

    hold = report["hold"]
    print(f"\n3. HOLD BUFFERS BY ENDPOINT CLASS ({hold['buffers']} buffers in {hold['chains']} chains)")
    print()
    rows = []
    for key, title in HOLD_CLASSES:
        row = hold["classes"][key]
        if key in ("output", "unloaded", "other") and not row["chains"]:
            continue
        power_mw = "" if row["power_mw"] is None else f"{row['power_mw']:.3f}"
        rows.append([title, row["buffers"], row["chains"], row["forked"], f"{row['mean_length']:.2f}",
                     row["max_length"], f"{row['area_um2']:.3f}", power_mw])
    print(table(["class", "buffers", "chains", "forked", "mean length", "max length", "area um2", "power mW"], rows))
    print()
    for key, title in HOLD_CLASSES:
        row = hold["classes"][key]
        if not row["chains"]:
            continue
        masters = ", ".join(f"{master} {count}" for master, count in row["masters"].items())
        print(f"{title}: {masters}")
        for example in row["examples"]:
            print(f"    {example['length']:>3}  {example['start']}  ->  {example['end']}")
    print("\nA chain that forks counts every buffer of the fork in its length, and each of its ends.")

    print("\n4. MACRO ACCESSES")
    print()
    if report["macros"] is None:
        print("Not reported: no power table and activity were given.")
    else:
        print_macros(report["macros"])
    print_end(report)


def print_macros(macros):
    rows = []
    for row in macros["instances"]:
        liberty = "" if row["liberty_mw"] is None else f"{row['liberty_mw']:.3f}"
        rows.append([row["instance"], row["kind"], row["clock_pin"], row["domain"],
                     f"{row['clock_edges_per_cycle']:.3f}", row["enable_pin"], f"{row['accesses_per_cycle']:.3f}", liberty])
    print(table(["instance", "kind", "clock", "domain", "edges/cycle", "enable", "accesses/cycle", "Liberty mW"], rows))
    print()
    rows = []
    for row in macros["kinds"]:
        rows.append([row["kind"], row["clock_pin"], row["instances"], row["domain"], f"{row['mean_clock_edges_per_cycle']:.3f}",
                     f"{row['mean_accesses_per_cycle']:.3f}", f"{row['max_accesses_per_cycle']:.3f}",
                     "" if row["liberty_mw"] is None else f"{row['liberty_mw']:.3f}",
                     "" if row["fixed_mw"] is None else f"{row['fixed_mw']:.3f}"])
    print(table(["kind", "clock", "instances", "domain", "mean edges/cycle", "mean accesses/cycle",
                 "max accesses/cycle", "Liberty mW", "fixed mW"], rows))
    print("\nEdges per cycle counts the clock pin's toggles against those of the domain's clock port, so 1.0 is a free-running clock.")


def print_end(report):
    if "signoff" in report:
        print("\nAGAINST THE SIGN-OFF FIGURES")
        print()
        rows = []
        for key, entry in report["signoff"].items():
            digits = 0 if key == "placed_cells" else 3
            rows.append([key, f"{entry['report']:.{digits}f}", f"{entry['signoff']:.{digits}f}", "yes" if entry["match"] else "NO"])
        print(table(["figure", "this report", "sign-off", "match"], rows))

    if report["notes"]:
        print("\nNOTES")
        for note in report["notes"]:
            print(f"- {note}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--power", help="sign-off power table; with --activity, or neither")
    parser.add_argument("--activity")
    parser.add_argument("--macro-mw", action="append", metavar="KIND=MW")
    parser.add_argument("--figures", help="sign-off report.json to compare with")
    parser.add_argument("--json")
    parser.add_argument("--hold-max", type=int, help="most hold buffers in all")
    parser.add_argument("--receive-hold-max", type=int, help="most hold buffers on the receive inputs")
    parser.add_argument("--pending", help="signoff/pending, whose rows may list a hold-buffer limit as open")
    parser.add_argument("--pending-prefix", default="",
                        help="the release's row prefix in signoff/pending, as in hold_buffers_1.3 (a row is prefix:limit)")
    arguments = parser.parse_args()
    if (arguments.power is None) != (arguments.activity is None):
        parser.error("--power and --activity go together")
    start = time.time()

    try:
        for path in (arguments.netlist, arguments.layout, arguments.power, arguments.activity):
            if path is not None and not os.path.isfile(path):
                raise Failure(f"the input {path} does not exist")
        masters = read_lef(arguments.lef)
        components = read_def(arguments.layout)
        kinds = {master for master, _ in components.values() if MACRO.match(master)}
        fixed = read_macro_power(arguments.macro_mw, kinds)
        power = read_power(arguments.power, components) if arguments.power else None
        activity = read_activity(arguments.activity) if arguments.activity else None
        netlist = Netlist(arguments.netlist, masters)
        graph = Graph(netlist, masters)
        classes = classify(components, netlist, masters)

        clocks = Clocks(graph, classes)
        cell_domains = domains_of(graph, classes, clocks)
        report = {
            "inputs": {"netlist": arguments.netlist, "def": arguments.layout, "lef": arguments.lef,
                       "power": arguments.power, "activity": arguments.activity, "macro_mw": fixed},
            "power": power_section(components, classes, cell_domains, power, fixed, graph) if power else None,
            "area": area_section(components, classes, masters),
            "hold": hold_section(graph, classes, cell_domains, clocks, power, masters),
            "macros": macro_section(graph, classes, clocks, power, activity, fixed) if power else None,
            "notes": [],
        }

        # Notes
        notes = report["notes"]
        for kind in sorted(kinds - set(fixed)):
            notes.append(f"no fixed power was given for {kind}, so its macros count their Liberty power only")
        for cell_class, count in sorted(clocks.moved.items()):
            notes.append(f"{count} cells named as {CLASS_TITLES[cell_class]} sit on a clock tree and count as clock network")
        if clocks.stray:
            example = describe(clocks.stray[0])
            notes.append(f"clock nets reach {len(clocks.stray)} pins that are neither clock pins nor repeater inputs, {example} among them")
        unclocked = [name for name, cell_class in classes.items() if cell_class == "register" and cell_domains[name] == "none"]
        if unclocked:
            notes.append(f"{len(unclocked)} registers have a clock pin that no OCC tree reaches, {unclocked[0]} among them")
        dangling = sum(1 for name, cell_class in classes.items() if cell_class in THROUGH_CLASSES and cell_domains[name] == "none")
        if dangling:
            notes.append(f"{dangling} logic and buffer cells drive no register, macro, clock cell or port")

        if arguments.figures:
            report["signoff"] = compare_figures(arguments.figures, report)

        print_report(report)
        print(f"\nrecovery_report: {time.time() - start:.1f} s")
        if arguments.json:
            with open(arguments.json, "w") as output:
                json.dump(report, output, indent=1, default=sorted)
                output.write("\n")
        return check_limits(report, arguments)
    except (Failure, OSError) as error:
        print(f"recovery_report: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


# HOLD-BUFFER LIMITS
# A limit that signoff/pending lists as open is reported and let through; any other miss fails.
def check_limits(report, arguments):
    limits = []
    if arguments.hold_max is not None:
        limits.append(("hold_buffers", report["hold"]["buffers"], arguments.hold_max))
    if arguments.receive_hold_max is not None:
        limits.append(("receive_hold_buffers", report["hold"]["classes"]["receive"]["buffers"],
                       arguments.receive_hold_max))
    pending = ""
    if limits and arguments.pending:
        if not os.path.isfile(arguments.pending):
            raise Failure(f"no pending list at {arguments.pending}")
        pending = open(arguments.pending).read()
    status = 0
    for name, count, limit in limits:
        if count <= limit:
            print(f"recovery_report: {name} {count}, at most {limit}: pass")
        elif re.search(rf"^{re.escape(arguments.pending_prefix + ':') if arguments.pending_prefix else ''}{name}\b", pending, re.M):
            print(f"recovery_report: {name} {count}, at most {limit}: OPEN, listed in {arguments.pending}")
        else:
            print(f"recovery_report: {name} {count}, at most {limit}: FAIL")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

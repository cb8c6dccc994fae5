#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

from scan_flush import BUFFER, INVERTER, SCAN_FLOP, Failure, Nets, plain, read_netlist, trace_chains

FORMAT = "scan_chain_view 1"
SCRIPT = "scripts/scan_chain_view.py"
SCAN_CELL = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
CLOCK_LOGIC = re.compile(r"^(OR|AND)\d\w*_ASAP7_75t_")
OCC = re.compile(r"^(u_(core|rx)_occ)\.")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")
CLOCK_DEPTH = 64  # cells between an OCC output and a flop, or between scan_clk and an OCC output
EDGES = {"H": "rise", "L": "fall"}


# DEF
# The layout gives the same connectivity as the netlist: cells from COMPONENTS, ports from PINS and
# pin lists from NETS. Names lose their DEF escapes, so that they compare with the netlist's.
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    instances = {}
    aliases = []
    bits = {}
    section = None
    net = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|PINS|NETS)\s+\d+\s*;$", text)
                if match:
                    section = match.group(1)
                continue
            if text == f"END {section}":
                section = None
                net = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"^- (\S+) (\S+)", text)
                if match:
                    instances[unescape(match.group(1))] = (match.group(2), {})
            elif section == "PINS":
                match = re.match(r"^- (\w+)\[(\d+)\] ", text)
                if match:
                    bits.setdefault(match.group(1), []).append(int(match.group(2)))
            elif section == "NETS":
                if text.startswith("- "):
                    net = text.split()[1]
                    text = text[2 + len(net):]
                elif net is None or text.startswith("+"):
                    net = None
                    continue
                connections, plus, _ = text.partition(" + ")
                connections = connections.split(";")[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    if inst == "PIN":
                        aliases.append((pin, net))
                    elif unescape(inst) in instances:
                        instances[unescape(inst)][1][pin] = net
                    else:
                        raise Failure(f"{path} line {number}: net {net} names the unknown component {inst}")
                if plus or ";" in text:
                    net = None
    if not instances or not bits:
        raise Failure(f"{path} has no COMPONENTS or PINS")
    return instances, aliases, {name: (max(indices), min(indices)) for name, indices in bits.items()}


# CLOCK DOMAINS
# A flop belongs to the OCC whose output its clock net leads back to, through buffers, inverters and
# clock gates. Its edge counts the inverters on that way and on the way from scan_clk into the OCC,
# so that it is the edge of scan_clk at the port that shifts the flop.
class Clocks:
    def __init__(self, instances, nets):
        self.instances = instances
        self.nets = nets
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            for pin in OUTPUT_PINS:
                if pin in pins:
                    self.drivers.setdefault(nets.find(pins[pin]), []).append((name, pin))
        self.sources = {}
        self.scan_parity = {}

    def source(self, flop):
        pins = self.instances[flop][1]
        if "CLK" not in pins:
            raise Failure(f"{plain(flop)} has no clock connection")
        net = self.nets.find(pins["CLK"])
        path = []
        parity = 0
        for _ in range(CLOCK_DEPTH):
            if net in self.sources:
                occ, tail = self.sources[net]
                break
            path.append((net, parity))
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise Failure(f"the clock of {plain(flop)} has {len(drivers)} drivers at net {net}")
            name, pin = drivers[0]
            cell, cell_pins = self.instances[name]
            match = OCC.match(plain(name))
            if match:
                occ, tail = match.group(1), self.scan_side(match.group(1), net)
                break
            if BUFFER.match(cell) and "A" in cell_pins:
                net = self.nets.find(cell_pins["A"])
            elif INVERTER.match(cell) and "A" in cell_pins:
                net = self.nets.find(cell_pins["A"])
                parity ^= 1
            elif CLOCK_GATE.match(cell) and pin == "GCLK" and "CLK" in cell_pins:
                net = self.nets.find(cell_pins["CLK"])
            else:
                raise Failure(f"the clock of {plain(flop)} comes from {cell} {plain(name)}, not from an OCC")
        else:
            raise Failure(f"the clock of {plain(flop)} passes more than {CLOCK_DEPTH} cells")
        for step, step_parity in path:
            self.sources[step] = (occ, tail ^ parity ^ step_parity)
        return occ, tail ^ parity

    def scan_side(self, occ, output):
        if output in self.scan_parity:
            return self.scan_parity[output]
        target = self.nets.find("scan_clk")
        found = set()
        seen = set()
        pending = [(output, 0, 0)]
        while pending:
            net, parity, depth = pending.pop()
            if net == target:
                found.add(parity)
                continue
            if (net, parity) in seen or depth > CLOCK_DEPTH:
                continue
            seen.add((net, parity))
            for name, pin in self.drivers.get(net, []):
                cell, pins = self.instances[name]
                if BUFFER.match(cell):
                    inputs = [("A", 0)]
                elif INVERTER.match(cell):
                    inputs = [("A", 1)]
                elif CLOCK_GATE.match(cell) and pin == "GCLK":
                    inputs = [("CLK", 0)]
                elif CLOCK_LOGIC.match(cell):
                    inputs = [(input_pin, 0) for input_pin in ("A", "B", "C", "D")]
                else:
                    continue
                for input_pin, flip in inputs:
                    if input_pin in pins:
                        pending.append((self.nets.find(pins[input_pin]), parity ^ flip, depth + 1))
        if len(found) != 1:
            raise Failure(f"{occ} output {output}: scan_clk reaches it by {len(found)} polarities")
        self.scan_parity[output] = found.pop()
        return self.scan_parity[output]


# DESCRIPTION
def describe(instances, aliases, chains):
    nets = Nets(aliases)
    problems = []

    unknown = sorted((plain(name), cell) for name, (cell, pins) in instances.items()
                     if (cell.startswith("SDF") or "SI" in pins) and not SCAN_CELL.match(cell))
    if unknown:
        problems.append(f"{len(unknown)} unknown scan cells, first {unknown[0][0]} ({unknown[0][1]})")

    chained = {name for chain in chains for name in chain["order"]}
    unchained = sorted(plain(name) for name, (cell, _) in instances.items()
                       if SCAN_FLOP.match(cell) and name not in chained)
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")

    clocks = Clocks(instances, nets)
    description = []
    for chain in chains:
        flops = []
        domains = []
        for name in chain["order"]:
            cell = instances[name][0]
            match = SCAN_CELL.match(cell)
            if not match:
                problems.append(f"chain {chain['index']}: {plain(name)} is the unknown scan cell {cell}")
                continue
            occ, parity = clocks.source(name)
            edge = EDGES[match.group(1)]
            if parity:
                edge = "fall" if edge == "rise" else "rise"
            flops.append((edge, plain(name)))
            domains.append(occ)
        index = chain["index"]

        if len(set(domains)) > 1:
            first = next(position for position, occ in enumerate(domains) if occ != domains[0])
            problems.append(f"chain {index} mixes domains: {flops[0][1]} on {domains[0]}, "
                            f"{flops[first][1]} (flop {first + 1}) on {domains[first]}")
        rising = next((position for position, (edge, _) in enumerate(flops) if edge == "rise"), None)
        if rising is not None:
            for position in range(rising + 1, len(flops)):
                if flops[position][0] == "fall":
                    problems.append(f"chain {index}: falling-edge flop {flops[position][1]} (flop {position + 1}) "
                                    f"after rising-edge flop {flops[rising][1]} (flop {rising + 1})")
                    break

        description.append({
            "index": index,
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "domain": domains[0] if domains else "-",
            "length": len(flops),
            "polarity": "inverted" if chain["inverts"] else "true",
            "flops": flops,
        })
    return description, problems


def differences(expected, traced, names=("the view", "the netlist")):
    first, second = names
    problems = []
    if len(expected) != len(traced):
        problems.append(f"{first} has {len(expected)} chains, {second} {len(traced)}")
    for view, netlist in zip(expected, traced):
        index = view["index"]
        for field in ("index", "scan_in", "scan_out", "domain", "length", "polarity"):
            if view[field] != netlist[field]:
                problems.append(f"chain {index}: {field} is {view[field]} in {first}, {netlist[field]} in {second}")
        for position, (want, have) in enumerate(zip(view["flops"], netlist["flops"]), 1):
            if want != have:
                problems.append(f"chain {index}: flop {position} is {' '.join(want)} in {first}, {' '.join(have)} in {second}")
                break
    return problems


# VIEW FILE
def write_view(description, design, source_path, path):
    with open(source_path, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()
    lines = [
        f"# Generated by {SCRIPT} from {os.path.basename(source_path)} (sha256 {digest}). Do not edit.",
        "# chain INDEX SCAN_IN SCAN_OUT OCC LENGTH POLARITY, then LENGTH lines of POSITION EDGE INSTANCE",
        f"format {FORMAT}",
        f"design {design}",
        "shift_clock scan_clk",
        f"chains {len(description)}",
    ]
    for chain in description:
        lines.append(f"chain {chain['index']} {chain['scan_in']} {chain['scan_out']} {chain['domain']} "
                     f"{chain['length']} {chain['polarity']}")
        lines += [f"{position} {edge} {name}" for position, (edge, name) in enumerate(chain["flops"], 1)]
    lines.append("end")
    with open(path + ".new", "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def read_view(path):
    if not os.path.isfile(path):
        raise Failure(f"no chain view at {path}")
    with open(path) as view:
        lines = view.read().splitlines()
    if not lines or not lines[0].startswith(f"# Generated by {SCRIPT} "):
        raise Failure(f"{path} was not written by {SCRIPT}")

    def fail(number, message):
        raise Failure(f"{path} line {number}: {message}")

    records = [(number, line.split()) for number, line in enumerate(lines, 1)
               if line.strip() and not line.startswith("#")]
    header = {}
    position = 0
    while position < len(records) and records[position][1][0] in ("format", "design", "shift_clock", "chains"):
        number, fields = records[position]
        header[fields[0]] = " ".join(fields[1:])
        position += 1
    if header.get("format") != FORMAT:
        fail(records[0][0] if records else 1, f"the format is not {FORMAT}")
    if header.get("shift_clock") != "scan_clk" or not header.get("chains", "").isdigit():
        fail(records[position - 1][0], "the header lacks shift_clock scan_clk or the chain count")

    description = []
    while position < len(records):
        number, fields = records[position]
        position += 1
        if fields == ["end"]:
            break
        if (len(fields) != 7 or fields[0] != "chain" or not fields[1].isdigit() or not fields[5].isdigit()
                or fields[2] != f"scan_in[{fields[1]}]" or fields[3] != f"scan_out[{fields[1]}]"
                or fields[6] not in ("true", "inverted") or int(fields[5]) < 1):
            fail(number, "expected chain INDEX scan_in[INDEX] scan_out[INDEX] OCC LENGTH true|inverted")
        chain = {"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3], "domain": fields[4],
                 "length": int(fields[5]), "polarity": fields[6], "flops": []}
        if chain["index"] != len(description):
            fail(number, f"chain {chain['index']} where chain {len(description)} was due")
        for expected_position in range(1, chain["length"] + 1):
            if position >= len(records):
                fail(len(lines), f"chain {chain['index']} ends after {expected_position - 1} flops")
            number, fields = records[position]
            position += 1
            if len(fields) != 3 or fields[0] != str(expected_position) or fields[1] not in ("rise", "fall"):
                fail(number, f"expected flop {expected_position} of chain {chain['index']} as POSITION rise|fall INSTANCE")
            chain["flops"].append((fields[1], fields[2]))
        description.append(chain)
    else:
        fail(len(lines), "the view has no end line")
    if position != len(records):
        fail(records[position][0], "text after the end line")
    if len(description) != int(header["chains"]):
        fail(len(lines), f"{len(description)} chains where the header gives {header['chains']}")
    return description


def design_name(path):
    with open(path) as source:
        for line in source:
            match = re.match(r"^\s*(?:module|DESIGN)\s+(\w+)", line)
            if match:
                return match.group(1)
    raise Failure(f"{path} names no design")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="final netlist (Verilog)")
    parser.add_argument("--def", dest="def_file", help="final layout (DEF); with --netlist, both must agree")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    try:
        sources = []
        if arguments.netlist:
            sources.append((arguments.netlist, read_netlist))
        if arguments.def_file:
            sources.append((arguments.def_file, read_def))
        if not sources:
            raise Failure("give a netlist, a DEF or both")
        descriptions = []
        problems = []
        for path, reader in sources:
            if not os.path.isfile(path):
                raise Failure(f"no file at {path}")
            instances, aliases, ports = reader(path)
            chains, _ = trace_chains(instances, aliases, ports)
            description, found = describe(instances, aliases, chains)
            problems += [f"{os.path.basename(path)}: {problem}" for problem in found]
            descriptions.append(description)
        if len(descriptions) == 2:
            problems += differences(descriptions[0], descriptions[1], ("the netlist", "the DEF"))
        if problems:
            for problem in problems:
                print(f"scan_chain_view: FAIL: {problem}")
            return 1

        write_view(descriptions[0], design_name(sources[0][0]), sources[0][0], arguments.out)
        for chain in descriptions[0]:
            falling = sum(edge == "fall" for edge, _ in chain["flops"])
            print(f"scan_chain_view: chain {chain['index']:>2} {chain['domain']:<10} {chain['length']:>5} flops "
                  f"({falling} falling-edge first) {chain['polarity']}")
        print(f"scan_chain_view: {sum(chain['length'] for chain in descriptions[0])} flops in "
              f"{len(descriptions[0])} chains from {' and '.join(path for path, _ in sources)}, written to {arguments.out}")
    except (Failure, OSError, StopIteration) as error:
        print(f"scan_chain_view: FAIL: {error or 'the netlist ends early'}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

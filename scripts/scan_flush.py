#!/usr/bin/env python3
import argparse
import os
import re
import sys

MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x34", "fakeregfile_32x46"]
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][\w]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SEARCH_DEPTH = 8  # buffers and inverters between two scan stages


class Failure(Exception):
    pass


# NETLIST
# The final netlist is flat: port and wire declarations, assigns and one instance per cell.
def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def expression(stream, closing):
    # An escaped name keeps the space before a bit select, so that it stays apart from
    # an escaped name that holds brackets.
    parts = []
    depth = 0
    for token in stream:
        if token in "({":
            depth += 1
        elif token in ")}":
            if depth == 0 and token == closing:
                break
            depth -= 1
        elif token == closing and depth == 0:
            break
        if parts and parts[-1].startswith("\\"):
            parts.append(" ")
        parts.append(token)
    return "".join(parts)


def read_netlist(path):
    with open(path) as source:
        stream = tokens(source.read())
    instances = {}
    aliases = []
    ports = {}
    for token in stream:
        if token == "module":
            break
    for token in stream:
        if token == ";":
            break
    for token in stream:
        if token == "endmodule":
            return instances, aliases, ports
        if token in ("input", "output", "inout", "wire"):
            declaration = expression(stream, ";")
            match = re.match(r"^\[(\d+):(\d+)\](.*)$", declaration)
            if token != "wire" and match:
                for name in match.group(3).split(","):
                    ports[name] = (int(match.group(1)), int(match.group(2)))
            continue
        if token == "assign":
            target = expression(stream, "=")
            value = expression(stream, ";")
            aliases.append((target, value))
            continue
        cell = token
        name = next(stream)
        if next(stream) != "(":
            raise Failure(f"cannot read the instance {name} of {cell}")
        pins = {}
        for token in stream:
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise Failure(f"cannot read the pins of {name}")
            pin = next(stream)
            next(stream)
            pins[pin] = expression(stream, ")")
        next(stream)
        instances[name] = (cell, pins)
    raise Failure(f"{path} ends inside its module")


class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for target, value in aliases:
            if re.match(r"^\d+'", value):
                continue
            self.parent[self.find(target)] = self.find(value)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net


# CHAINS
# Each scan_in port is followed through the scan data pins, buffers and inverters to its scan_out port.
def trace_chains(instances, aliases, ports):
    nets = Nets(aliases)
    loads = {}
    scan_flops = set()
    for name, (cell, pins) in instances.items():
        if SCAN_FLOP.match(cell):
            scan_flops.add(name)
            if "SI" in pins:
                loads.setdefault(nets.find(pins["SI"]), []).append(name)
        elif BUFFER.match(cell) or INVERTER.match(cell):
            if "A" in pins:
                loads.setdefault(nets.find(pins["A"]), []).append(name)
    if "scan_in" not in ports or "scan_out" not in ports:
        raise Failure("the netlist has no scan_in or scan_out bus")
    count = ports["scan_in"][0] - ports["scan_in"][1] + 1
    scan_outputs = {nets.find(f"scan_out[{index}]"): index for index in range(count)}

    def next_stage(net):
        found = []
        pending = [(nets.find(net), 0, 0)]
        seen = set()
        while pending:
            current, inverted, depth = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in scan_outputs:
                found.append(("port", scan_outputs[current], inverted))
            for load in loads.get(current, []):
                cell, pins = instances[load]
                if load in scan_flops:
                    found.append(("flop", load, inverted))
                elif depth < SEARCH_DEPTH and "Y" in pins:
                    flip = 1 if INVERTER.match(cell) else 0
                    pending.append((nets.find(pins["Y"]), inverted ^ flip, depth + 1))
        return found

    chains = []
    chained = set()
    for index in range(count):
        net = f"scan_in[{index}]"
        order = []
        inversions = 0
        while True:
            found = next_stage(net)
            where = f"after {order[-1]}" if order else f"at scan_in[{index}]"
            if not found:
                raise Failure(f"chain {index} stops {where} after {len(order)} flops")
            if len(found) > 1:
                raise Failure(f"chain {index} forks {where} to {len(found)} scan inputs")
            kind, target, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if target != index:
                    raise Failure(f"chain {index} ends at scan_out[{target}]")
                break
            if target in chained:
                raise Failure(f"chain {index} reaches {target} a second time")
            chained.add(target)
            order.append(target)
            net = instances[target][1].get("QN")
            if net is None:
                raise Failure(f"{target} has no QN connection")
        # Every scan stage drives the next one from QN, so the chain inverts once per flop.
        polarity = (len(order) + inversions) % 2
        chains.append({"index": index, "order": order, "inversions": inversions, "inverts": polarity})
    return chains, len(scan_flops) - len(chained)


def plain(name):
    return name.replace("\\", "").replace(" ", "")


def compare_report(path, chains):
    rows = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 5 and fields[0].startswith("scan_in["):
                rows[fields[0]] = fields
    problems = []
    for chain in chains:
        key = f"scan_in[{chain['index']}]"
        if key not in rows:
            problems.append(f"the chain report has no {key}")
            continue
        length = int(rows[key][3])
        if length != len(chain["order"]):
            problems.append(f"chain {chain['index']} has {len(chain['order'])} flops, the chain report {length}")
        elif plain(rows[key][4]) != plain(chain["order"][-1]):
            problems.append(f"chain {chain['index']} ends at {plain(chain['order'][-1])}, the chain report at {plain(rows[key][4])}")
    return problems


# CELL MODELS
# The kit has Verilog models of its RVT cells only. Run-time copies take the names of the other
# threshold voltages. Every kit file repeats the user-defined primitives, so each is written once.
def write_models(instances, kit, work):
    needed = {}
    for cell, _ in instances.values():
        match = CELL_NAME.match(cell)
        if match:
            needed.setdefault(match.group(2), set()).add(cell)
        elif cell not in MACROS:
            raise Failure(f"no model for the cell {cell}")
    primitives = {}
    bodies = []
    for file_name in KIT_MODELS:
        path = os.path.join(kit, file_name)
        if not os.path.isfile(path):
            raise Failure(f"the cell model {path} is missing")
        with open(path) as model:
            text = model.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        bodies.append(re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M))
    modelled = set()
    with open(os.path.join(work, "cells.v"), "w") as output:
        output.write("\n".join(primitives.values()) + "\n")
        for threshold in sorted(needed):
            for body in bodies:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", body)
                modelled.update(re.findall(r"^\s*module\s+(\w+)", renamed, re.M))
                output.write(renamed + "\n")
    missing = sorted(set().union(*needed.values()) - modelled) if needed else []
    if missing:
        raise Failure(f"no model for the cells {', '.join(missing)}")


def write_parameters(lengths, inverts, head_falling, work):
    def bits(values):
        return ", ".join(f"1'b{value}" for value in values)

    with open(os.path.join(work, "scan_chains.svh"), "w") as output:
        output.write(f"localparam int CHAIN_COUNT = {len(lengths)};\n")
        output.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        output.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{bits(inverts)}}};\n")
        output.write(f"localparam bit CHAIN_HEAD_FALLING [CHAIN_COUNT] = '{{{bits(head_falling)}}};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--chain-report")
    parser.add_argument("--chain-view", help="scan chain view that the traced chains must equal")
    parser.add_argument("--source", help="source copy whose tb/ holds the bench and macro models")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    source = os.path.abspath(arguments.source) if arguments.source else root
    try:
        if not os.path.isfile(arguments.netlist):
            raise Failure(f"no netlist at {arguments.netlist}")
        os.makedirs(arguments.work, exist_ok=True)
        instances, aliases, ports = read_netlist(arguments.netlist)
        chains, unchained = trace_chains(instances, aliases, ports)

        print(f"{'chain':>5} {'flops':>6} {'inversions':>10}  scan_out  last flop")
        for chain in chains:
            polarity = "inverted" if chain["inverts"] else "true"
            print(f"{chain['index']:>5} {len(chain['order']):>6} {chain['inversions']:>10}  {polarity:<8}  {plain(chain['order'][-1]) if chain['order'] else '-'}")
        print(f"scan_flush: {sum(len(chain['order']) for chain in chains)} flops in {len(chains)} chains, {unchained} scan flops on none")

        problems = []
        if unchained:
            problems.append(f"{unchained} scan flops are on no chain")
        if any(not chain["order"] for chain in chains):
            problems.append("a scan_in port reaches its scan_out with no flop between")
        if arguments.chain_report:
            if not os.path.isfile(arguments.chain_report):
                raise Failure(f"no chain report at {arguments.chain_report}")
            problems += compare_report(arguments.chain_report, chains)

        # CHAIN VIEW
        # With a view, the bench takes its parameters from the view once the netlist is seen to match it.
        lengths = [len(chain["order"]) for chain in chains]
        inverts = [chain["inverts"] for chain in chains]
        head_falling = [int(bool(chain["order"]) and instances[chain["order"][0]][0].startswith("SDFL")) for chain in chains]
        if arguments.chain_view and not problems:
            import scan_chain_view
            expected = scan_chain_view.read_view(arguments.chain_view)
            traced, broken = scan_chain_view.describe(instances, aliases, chains)
            problems += broken + scan_chain_view.differences(expected, traced)
            lengths = [chain["length"] for chain in expected]
            inverts = [int(chain["polarity"] == "inverted") for chain in expected]
            head_falling = [int(chain["flops"][0][0] == "fall") for chain in expected]
            if not problems:
                print(f"scan_flush: the netlist matches the chain view {arguments.chain_view}")
        if problems:
            for problem in problems:
                print(f"scan_flush: FAIL: {problem}")
            return 1

        bench = os.path.join(source, "tb", "scan_flush_tb.sv")
        models = [os.path.join(source, "tb", "models", f"{macro}.sv") for macro in MACROS]
        for path in [bench] + models:
            if not os.path.isfile(path):
                raise Failure(f"no bench source at {path}")
        write_models(instances, arguments.kit, arguments.work)
        write_parameters(lengths, inverts, head_falling, arguments.work)
        with open(os.path.join(arguments.work, "files.f"), "w") as files:
            files.write(os.path.join(arguments.work, "cells.v") + "\n")
            for model in models:
                files.write(model + "\n")
            files.write(os.path.abspath(arguments.netlist) + "\n")
            files.write(bench + "\n")
    except (Failure, OSError, StopIteration) as error:
        print(f"scan_flush: FAIL: {error or 'the netlist ends early'}")
        return 1
    return 0


if __name__ == "__main__":
    # The chain view imports this module by name: it must get this instance, so that its failures
    # are caught here.
    sys.modules.setdefault("scan_flush", sys.modules["__main__"])
    sys.exit(main())

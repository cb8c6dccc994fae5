#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
MODEL = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1", re.S | re.M)
MODEL_SUFFIX = "_ASAP7_75t_R"
CHAIN_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")


def read_models(paths):
    models = {}
    primitives = {}
    for path in paths:
        text = open(path).read()
        for match in MODEL.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            else:
                models[name] = match.group(0)
    return models, primitives


def output_pins(model_text):
    pins = set()
    for line in re.findall(r"^\s*output\s+([^;]+);", model_text, re.M):
        pins.update(name.strip() for name in line.split(","))
    return pins


def model_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", MODEL_SUFFIX, cell)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="for example u_core_occ")
    parser.add_argument("--port", action="append", default=[], help="TOP=WRAPPER, a block port renamed")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--cells", required=True, help="cell models written for the cut")
    parser.add_argument("--sdf", help="SDF of the whole block")
    parser.add_argument("--sdf-output")
    parser.add_argument("--list", help="cells of the cut, one a line")
    args = parser.parse_args()

    port_map = dict(item.split("=", 1) for item in args.port)
    models, primitives = read_models(args.models)

    # NETLIST
    text = open(args.netlist).read()
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        model = models.get(model_name(cell))
        if model is None:
            continue
        outputs = output_pins(model)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins, outputs)
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = name
            else:
                loads[net].append(name)

    prefix = "\\" + args.instance + "."
    kept = {name for name in cells if name.startswith(prefix)}
    if not kept:
        sys.exit(f"occ_netlist: no cell of {args.instance} in {args.netlist}")
    or_cell = prefix + "u_clock_or.u_cell"
    if or_cell not in kept:
        sys.exit(f"occ_netlist: no clock OR cell {or_cell}")
    clk_out_net = cells[or_cell][1]["Y"]

    def chain_cell(name):
        return name in cells and CHAIN_CELL.match(cells[name][0]) is not None

    # BUFFERS BETWEEN OCC CELLS
    # Chains that leave an OCC cell and come back to one, such as repaired fanout or a delay line.
    changed = True
    while changed:
        changed = False
        for name in list(kept):
            cell, pins, outputs = cells[name]
            for pin, net in pins.items():
                if pin not in outputs or net == clk_out_net:
                    continue
                for load in loads[net]:
                    if load in kept or not chain_cell(load):
                        continue
                    stack = [load]
                    seen = set()
                    while stack:
                        current = stack.pop()
                        if current in seen:
                            continue
                        seen.add(current)
                        out_nets = [n for p, n in cells[current][1].items() if p in cells[current][2]]
                        for out_net in out_nets:
                            if any(l in kept for l in loads[out_net]):
                                kept.update(seen)
                                changed = True
                            stack.extend(l for l in loads[out_net] if chain_cell(l))

    # CHAINS FROM THE PORTS
    boundary = set()
    changed = True
    while changed:
        changed = False
        for name in list(kept):
            cell, pins, outputs = cells[name]
            for pin, net in pins.items():
                if pin in outputs:
                    continue
                driver = drivers.get(net)
                if driver in kept:
                    continue
                if driver is not None and chain_cell(driver):
                    kept.add(driver)
                    changed = True
                else:
                    boundary.add(net)

    unmapped = sorted(net for net in boundary if net not in port_map)
    if unmapped:
        sys.exit("occ_netlist: inputs of the cut that are no mapped port: " + " ".join(unmapped))

    # WRAPPER
    def wrapper_net(net):
        net = net.strip()
        if net in port_map:
            return port_map[net]
        return net + " " if net.startswith("\\") else net

    nets = set()
    for name in kept:
        nets.update(cells[name][1].values())
    inside = sorted(net for net in nets if net not in port_map)
    ports = list(port_map.values())
    lines = [f"module occ ({', '.join(ports + ['clk_out'])});"]
    lines += [f"  input {port};" for port in ports]
    lines.append("  output clk_out;")
    lines += [f"  wire {wrapper_net(net)};" for net in inside]
    lines.append(f"  assign clk_out = {wrapper_net(clk_out_net)};")
    for name in sorted(kept):
        cell, pins, outputs = cells[name]
        connections = ", ".join(f".{pin}({wrapper_net(net)})" for pin, net in pins.items())
        lines.append(f"  {cell} {name} ({connections});")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # CELL MODELS
    # The kit ships models of the RVT cells only. The L and SL cells share their function.
    used = sorted({cells[name][0] for name in kept})
    with open(args.cells, "w") as handle:
        for text in primitives.values():
            handle.write(text + "\n\n")
        for cell in used:
            handle.write(models[model_name(cell)].replace(model_name(cell), cell, 1) + "\n\n")

    if args.list:
        with open(args.list, "w") as handle:
            for name in sorted(kept):
                handle.write(f"{cells[name][0]} {name.lstrip(chr(92))}\n")

    if args.sdf:
        cut_sdf(args.sdf, args.sdf_output, kept, port_map)

    print(f"occ_netlist: {args.instance}: {len(kept)} cells, inputs {' '.join(sorted(boundary))}, "
          f"clk_out from {clk_out_net}")


# SDF
# SDF names escape the dots of the flat instance names, so an instance path is cut at its
# last unescaped dot.
def sdf_name(name):
    return re.sub(r"(\W)", r"\\\1", name[1:]) if name.startswith("\\") else name


def cut_sdf(source, target, kept, port_map):
    instances = {sdf_name(name) for name in kept}
    pin_split = re.compile(r"^(.*[^\\])\.(\w+)$")

    def pin_kept(pin):
        if pin in port_map:
            return True
        match = pin_split.match(pin)
        return match is not None and match.group(1) in instances

    out = []
    with open(source) as handle:
        header = []
        for line in handle:
            header.append(line)
            if line.strip().startswith("(CELL"):
                break
        out.extend(header[:-1])
        block = [header[-1]]
        depth = header[-1].count("(") - header[-1].count(")")
        for line in handle:
            if depth <= 0:
                if line.strip().startswith("(CELL"):
                    block = [line]
                    depth = line.count("(") - line.count(")")
                    continue
                out.append(line)
                continue
            depth += line.count("(") - line.count(")")
            block.append(line)
            if depth <= 0:
                out.extend(keep_cell(block, instances, port_map, pin_kept))
    with open(target, "w") as handle:
        handle.writelines(out)


def keep_cell(block, instances, port_map, pin_kept):
    instance = re.search(r"\(INSTANCE\s*([^)]*)\)", "".join(block[:3])).group(1).strip()
    if instance and instance not in instances:
        return []
    if instance:
        return block
    kept = []
    for line in block:
        match = re.match(r"(\s*\(INTERCONNECT\s+)(\S+)\s+(\S+)(.*)", line)
        if match is None:
            kept.append(line.replace('"usb4_decode"', '"occ"'))
        elif pin_kept(match.group(2)) and pin_kept(match.group(3)) and match.group(3) not in port_map:
            source = port_map.get(match.group(2), match.group(2))
            kept.append(f"{match.group(1)}{source} {match.group(3)}{match.group(4)}\n")
    return kept


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chain_view import Clocks  # noqa: E402
from scan_flush import Failure, Nets, plain, read_netlist, trace_chains  # noqa: E402

LANE_FLOP = re.compile(r"^u_\w*lane\w*\.")
FALLING_CELL = re.compile(r"^(DFFLQNx1|SDFLx1)_ASAP7_75t_(R|L|SL)$")


def connection(net):
    # An escaped name needs the space that ends it before the closing parenthesis.
    return net + " " if net.startswith("\\") and " " not in net else net


def declaration(cell, name, pins):
    body = ",\n    ".join(f".{pin}({connection(net)})" for pin, net in pins.items())
    return f" {cell} {name} ({body});"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--order", required=True, choices=["head", "after-rising"])
    parser.add_argument("--chain", type=int, default=-1, help="chain index; by default the first rx_clk chain")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()
    try:
        with open(arguments.netlist) as source:
            text = source.read()
        instances, aliases, ports = read_netlist(arguments.netlist)
        chains, _ = trace_chains(instances, aliases, ports)
        nets = Nets(aliases)
        clocks = Clocks(instances, nets)
        # The first chain whose flops share the clock of the falling-edge lane registers, unless given.
        if arguments.chain < 0:
            lanes = [name for name, (cell, pins) in instances.items()
                     if LANE_FLOP.match(plain(name)) and FALLING_CELL.match(cell) and "CLK" in pins]
            if not lanes:
                raise Failure("no falling-edge lane register in the netlist")
            lane_domain = clocks.source(lanes[0])[0]
            arguments.chain = next(index for index, chain in enumerate(chains)
                                   if clocks.source(chain["order"][-1])[0] == lane_domain)
        target = chains[arguments.chain]["order"]
        domain = clocks.source(target[0])[0]

        # FALLING-EDGE LANE REGISTERS
        # Plain ones are made scan flops. Ones already on another chain are first taken out of it,
        # so that the same script serves a netlist whose chains hold them.
        owner = {name: chain for chain in chains for name in chain["order"]}
        candidates = sorted(
            name for name, (cell, pins) in instances.items()
            if LANE_FLOP.match(plain(name)) and FALLING_CELL.match(cell) and "CLK" in pins
            and name not in target and clocks.source(name)[0] == domain
            and (name not in owner or owner[name]["order"][-1] != name))
        if len(candidates) < arguments.count:
            raise Failure(f"{len(candidates)} falling-edge lane registers on {domain} outside chain {arguments.chain}, "
                          f"{arguments.count} needed")
        moved = candidates[:arguments.count]
        changed = set()
        scan_enable = instances[target[0]][1]["SE"]
        for name in moved:
            cell, pins = instances[name]
            if name in owner:
                order = owner[name]["order"]
                position = order.index(name)
                instances[order[position + 1]][1]["SI"] = pins["SI"]
                changed.add(order[position + 1])
                order.pop(position)
            else:
                cell = re.sub(r"^DFFLQNx1", "SDFLx1", cell)
                pins = dict(pins, SE=scan_enable, SI="")
                instances[name] = (cell, pins)
            changed.add(name)

        # SPLICE
        # At the head the group takes scan_in, which is the mixed-edge order. After the first
        # rising-edge flop each of them takes that flop's new value in the same cycle.
        if arguments.order == "head":
            after = -1
        else:
            after = next(position for position, name in enumerate(target) if instances[name][0].startswith("SDFH"))
        following = target[after + 1]
        incoming = instances[following][1]["SI"]
        for name in moved:
            instances[name][1]["SI"] = incoming
            incoming = instances[name][1]["QN"]
        instances[following][1]["SI"] = incoming
        changed.add(following)

        # REWRITE
        edits = []
        for name in changed:
            header = re.compile(r"^[ \t]*(\w+)[ \t]+" + re.escape(name) + r"\s+\(", re.M)
            matches = list(header.finditer(text))
            if len(matches) != 1:
                raise Failure(f"found {len(matches)} declarations of {plain(name)}")
            end = text.index(");", matches[0].end()) + 2
            cell, pins = instances[name]
            edits.append((matches[0].start(), end, declaration(cell, name, pins)))
        for start, end, replacement in sorted(edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        with open(arguments.out, "w") as output:
            output.write(text)

        # READ-BACK
        instances, aliases, ports = read_netlist(arguments.out)
        spliced, _ = trace_chains(instances, aliases, ports)
        order = spliced[arguments.chain]["order"]
        start = after + 1
        if order[start:start + len(moved)] != moved or len(order) != len(target) + len(moved):
            raise Failure(f"chain {arguments.chain} of {arguments.out} does not hold the spliced flops")
        print(f"scan_falling_after_rising: {len(moved)} falling-edge lane registers at flops {start + 1} to "
              f"{start + len(moved)} of chain {arguments.chain} ({domain}, {len(order)} flops), "
              f"{'at the head' if arguments.order == 'head' else 'after ' + plain(target[after])}: "
              f"{', '.join(plain(name) for name in moved)}")
    except (Failure, OSError, StopIteration, KeyError) as error:
        print(f"scan_falling_after_rising: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import sys
import tomllib

from scan_flush import Failure, compare_report, plain, read_netlist, trace_chains

LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)")


# LIBERTY
# A cell stores state when it has an ff, latch or statetable group. Integrated clock gates also
# have a latch, but they hold no test data and are counted apart.
def read_cells(paths):
    kinds = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        starts = list(LIBERTY_CELL.finditer(text))
        if not starts:
            raise Failure(f"no cell in the Liberty file {path}")
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            if "clock_gating_integrated_cell" in body:
                kind = "clock gate"
            elif re.search(r"\bmemory\s*\(", body):
                kind = "macro"
            elif re.search(r"\bff\s*\(", body):
                kind = "flip-flop"
            elif re.search(r"\b(latch|statetable)\s*\(", body):
                kind = "latch"
            else:
                kind = "logic"
            if kinds.setdefault(match.group(1), kind) != kind:
                raise Failure(f"the Liberty files disagree on the cell {match.group(1)}")
    return kinds


# EXCLUSION TABLE
def read_classes(path, release):
    with open(path, "rb") as source:
        table = tomllib.load(source)
    releases = table.get("release", {})
    if release not in releases:
        raise Failure(f"{path} has no release {release}")
    classes = []
    for name in releases[release]:
        entry = table.get("class", {}).get(name)
        if entry is None:
            raise Failure(f"{path} has no class {name}")
        if not entry.get("pattern") or not entry.get("reason"):
            raise Failure(f"the class {name} needs a pattern and a reason")
        classes.append({
            "name": name,
            "pattern": re.compile(entry["pattern"]),
            "cells": re.compile(entry["cells"]) if "cells" in entry else None,
            "count": entry.get("count"),
            "reason": " ".join(entry["reason"].split()),
            "flops": [],
        })
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--exclusions", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_exclusions.toml"))
    parser.add_argument("--chain-report")
    parser.add_argument("--json")
    arguments = parser.parse_args()

    record = {"release": arguments.release, "netlist": os.path.abspath(arguments.netlist),
              "chain_report": arguments.chain_report and os.path.abspath(arguments.chain_report),
              "exclusions": os.path.abspath(arguments.exclusions)}
    problems = []
    lines = []
    try:
        classes = read_classes(arguments.exclusions, arguments.release)
        kinds = read_cells(arguments.liberty)
        if not os.path.isfile(arguments.netlist):
            raise Failure(f"no netlist at {arguments.netlist}")
        instances, aliases, ports = read_netlist(arguments.netlist)
        if not instances:
            raise Failure(f"{arguments.netlist} holds no cells")
        chains, _ = trace_chains(instances, aliases, ports)
        if arguments.chain_report:
            if not os.path.isfile(arguments.chain_report):
                raise Failure(f"no chain report at {arguments.chain_report}")
            problems += compare_report(arguments.chain_report, chains)

        # STATE ELEMENTS
        counts = {"flip-flop": 0, "latch": 0, "clock gate": 0, "macro": 0}
        flops = {}
        for name, (cell, _) in instances.items():
            kind = kinds.get(cell)
            if kind is None:
                raise Failure(f"no Liberty cell for {cell} ({plain(name)})")
            if kind in counts:
                counts[kind] += 1
            if kind in ("flip-flop", "latch"):
                flops[name] = cell
        chained = set()
        for chain in chains:
            chained.update(chain["order"])
        strays = sorted(plain(name) for name in chained if name not in flops)
        if strays:
            raise Failure(f"chain stages that store no state: {', '.join(strays[:5])}")

        # EXCLUSIONS
        uncovered = []
        for name in sorted(set(flops) - chained, key=plain):
            cell = flops[name]
            matches = [entry for entry in classes
                       if entry["pattern"].match(plain(name)) and (entry["cells"] is None or entry["cells"].match(cell))]
            if len(matches) > 1:
                problems.append(f"{plain(name)} falls in the classes {' and '.join(entry['name'] for entry in matches)}")
            if matches:
                matches[0]["flops"].append((plain(name), cell))
            else:
                uncovered.append((plain(name), cell))
        for entry in classes:
            if not entry["flops"]:
                problems.append(f"the class {entry['name']} matches no flop outside the chains")
            elif entry["count"] is not None and len(entry["flops"]) != entry["count"]:
                problems.append(f"the class {entry['name']} holds {len(entry['flops'])} flops, not {entry['count']}")
        if uncovered:
            examples = ", ".join(f"{name} ({cell})" for name, cell in uncovered[:5])
            problems.append(f"{len(uncovered)} flops outside the chains are in no class of release {arguments.release}: {examples}")

        # FIGURES
        total = len(flops)
        in_chains = len(chained)
        percent = 100.0 * in_chains / total
        lines.append(f"scan_coverage: {arguments.release}: {in_chains} of {total} flops in chains ({percent:.2f}%)")
        for entry in classes:
            example = entry["flops"][0][0] if entry["flops"] else "-"
            lines.append(f"scan_coverage: {arguments.release}: {entry['name']}: {len(entry['flops'])} outside the chains (e.g. {example})")
        if uncovered:
            lines.append(f"scan_coverage: {arguments.release}: no class: {len(uncovered)} outside the chains")
        lines.append("")
        lines.append(f"{len(chains)} chains, {counts['flip-flop']} flip-flops and {counts['latch']} latches, "
                     f"{counts['clock gate']} clock gates and {counts['macro']} macros not counted")
        for entry in classes:
            lines.append("")
            lines.append(f"{entry['name']} ({len(entry['flops'])}): {entry['reason']}")
            lines += [f"  {name}  {cell}" for name, cell in entry["flops"]]
        if uncovered:
            lines.append("")
            lines.append(f"no class ({len(uncovered)}):")
            lines += [f"  {name}  {cell}" for name, cell in uncovered]

        record.update({
            "flops": total,
            "in_chains": in_chains,
            "coverage_percent": round(percent, 3),
            "flip_flops": counts["flip-flop"],
            "latches": counts["latch"],
            "clock_gates": counts["clock gate"],
            "macros": counts["macro"],
            "chains": [{"index": chain["index"], "flops": len(chain["order"])} for chain in chains],
            "classes": [{"name": entry["name"], "pattern": entry["pattern"].pattern, "reason": entry["reason"],
                         "count": len(entry["flops"]), "flops": [name for name, _ in entry["flops"]]}
                        for entry in classes],
            "uncovered": [name for name, _ in uncovered],
        })
    except StopIteration:
        problems.append(f"{arguments.netlist} ends early")
    except (Failure, OSError, tomllib.TOMLDecodeError, re.error) as error:
        problems.append(str(error))

    for line in lines:
        print(line)
    for problem in problems:
        print(f"scan_coverage: FAIL: {problem}")
    record["problems"] = problems
    record["result"] = "fail" if problems else "pass"
    if arguments.json:
        with open(arguments.json, "w") as output:
            json.dump(record, output, indent=1)
            output.write("\n")
    if problems:
        return 1
    print(f"scan_coverage: {arguments.release}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

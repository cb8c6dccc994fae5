#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def fail(message):
    print(f"equivalence: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--clock", nargs="+", required=True)
parser.add_argument("--constant", nargs="*", default=[])
parser.add_argument("--remove-port", nargs="*", default=[])
parser.add_argument("--stages")
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--wall", type=int, required=True)
arguments = parser.parse_args()

work = Path(arguments.work)
inputs = work / "inputs"
if not (inputs / "reference.v").is_file():
    fail(f"no reference in {inputs}")

# NETLIST COPY
# Ports that the reference leaves out become plain wires, so both designs have the same outputs.
text = Path(arguments.netlist).read_text()
header = re.search(rf"\bmodule\s+{re.escape(arguments.top)}\s*\((.*?)\)\s*;", text, re.S)
if not header:
    fail(f"module {arguments.top} not found in {arguments.netlist}")
ports = header.group(1)
for port in arguments.remove_port:
    ports, count = re.subn(rf"\s*,\s*{re.escape(port)}\b|\b{re.escape(port)}\s*,\s*", "", ports, count=1)
    if count != 1:
        fail(f"port {port} not in the port list of {arguments.netlist}")
text = text[: header.start(1)] + ports + text[header.end(1):]
for port in arguments.remove_port:
    text, count = re.subn(rf"\boutput\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;", rf"wire \1{port};", text, count=1)
    if count != 1:
        fail(f"no output declaration of {port} in {arguments.netlist}")

# Fill, tap and decap instances have no pins to connect and carry no logic.
text, dropped = re.subn(r"^[ \t]*[A-Za-z_]\w*[ \t]+\\?\S+[ \t]*\(\s*\)[ \t]*;[ \t]*\n", "", text, flags=re.M)
(inputs / "netlist.v").write_text(text)

# SYNTHESIS STAGES
hints = []
if arguments.stages and Path(arguments.stages).is_dir():
    shutil.copytree(arguments.stages, inputs / "stages", dirs_exist_ok=True)
    hints.append("inputs/stages")
else:
    print(f"equivalence: no synthesis stages at {arguments.stages}, proving without hints")

# JOB FILE
constants = []
for assignment in arguments.constant:
    name, _, value = assignment.partition("=")
    constants.append(f"{name}: {value}")
lines = [
    "input_paths:",
    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
    f"verilog_design1_top: '{arguments.top}'",
    f"verilog_design2_top: '{arguments.top}'",
    f"liberty_files: {quoted(arguments.liberty)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {quoted(arguments.clock)}",
]
# With several clocks the pulse guard has to be off, so glitches and crossings go unchecked here.
if len(arguments.clock) > 1:
    lines.append("control_rule: off")
if constants:
    lines.append("constants: {" + ", ".join(constants) + "}")
if hints:
    lines.append(f"hints: {quoted(hints)}")
lines += [
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
    f"threads: {arguments.threads}",
    f"budget_wall_s: {arguments.wall}",
]
(work / "job.yaml").write_text("\n".join(lines) + "\n")
print(f"equivalence: job {work / 'job.yaml'}, ports left out: {' '.join(arguments.remove_port) or 'none'}, "
      f"instances without pins dropped: {dropped}")

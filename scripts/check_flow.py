#!/usr/bin/env python3
"""Holds the flow's final layout to what CI requires of it."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--finish-report", required=True)
parser.add_argument("--drc-report", required=True)
parser.add_argument("--pending", default="signoff/pending")
options = parser.parse_args()

failures = []


def pending(key):
    try:
        with open(options.pending) as handle:
            return any(line.split() and line.split()[0] == key for line in handle)
    except FileNotFoundError:
        return False


# SLACK
text = open(options.finish_report).read()
found = re.search(r"^wns max (\S+)", text, re.M)
if not found:
    failures.append(f"no 'wns max' line in {options.finish_report}")
else:
    wns = float(found.group(1))
    print(f"check_flow: setup WNS {wns:.2f} ps")
    if wns < 0 and not pending("usb4_decode:slack"):
        failures.append(f"negative setup slack {wns:.2f} ps")

# ROUTER VIOLATIONS
violations = sum(1 for line in open(options.drc_report) if line.startswith("violation type"))
print(f"check_flow: router violations {violations}")
if violations and not pending("usb4_decode:routing"):
    failures.append(f"{violations} router violations")

# PLACEMENT, SUPPLIES AND ROUTING
section = None
unplaced = []
unrouted = []
supplies = set()
net_name = None
net_pins = 0
net_routed = False


def close_net():
    if net_name is not None and net_pins >= 2 and not net_routed:
        unrouted.append(net_name)


for line in open(options.def_file):
    words = line.split()
    if not words:
        continue
    if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") :
        section = words[0]
        continue
    if words[0] == "END" and len(words) > 1 and words[1] == section:
        if section == "NETS":
            close_net()
            net_name = None
        section = None
        continue
    if section == "COMPONENTS" and words[0] == "-":
        component = words[1]
    if section == "COMPONENTS" and "UNPLACED" in words:
        unplaced.append(component)
    if section == "SPECIALNETS" and words[0] == "-":
        supplies.add(words[1])
    if section == "NETS":
        if words[0] == "-":
            close_net()
            net_name = words[1]
            net_pins = 0
            net_routed = False
        net_pins += line.count("(") - line.count("( *")
        if "ROUTED" in words:
            net_routed = True

print(f"check_flow: {len(unplaced)} unplaced cells, {len(unrouted)} unrouted nets, supplies {sorted(supplies)}")
if unplaced:
    failures.append(f"unplaced cells: {' '.join(unplaced[:5])}")
if unrouted:
    failures.append(f"unrouted nets: {' '.join(unrouted[:5])}")
for supply in ("VDD", "VSS"):
    if supply not in supplies:
        failures.append(f"no special net {supply}")

for failure in failures:
    print(f"check_flow: FAIL: {failure}")
if failures:
    sys.exit(1)
print("check_flow: pass")

#!/usr/bin/env python3
"""Holds the flow's final layout to what CI requires of it."""
import argparse
import re
import sys

MODES = ("func", "shift", "capture")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--finish-report", required=True)
parser.add_argument("--drc-report", required=True)
parser.add_argument("--mode-report", action="append", default=[], metavar="MODE=REPORT")
parser.add_argument("--pending", default="signoff/pending")
options = parser.parse_args()

failures = []


def pending(key):
    try:
        with open(options.pending) as handle:
            return any(line.split() and line.split()[0] == key for line in handle)
    except FileNotFoundError:
        return False


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        failures.append(f"cannot read {path}: {error.strerror}")
        return None


# Pending keys of this script carry no colon: check_flow_MODE_setup and check_flow_MODE_hold.
def slack_key(mode, check):
    return f"check_flow_{mode}_{check}"


def check_slack(mode, check, slack, source):
    key = slack_key(mode, check)
    if slack < 0 and not pending(key):
        failures.append(f"negative {check} slack {slack:.2f} ps in {mode} mode ({source}), "
                        f"not listed as {key} in {options.pending}")


# FINISH REPORT
# The finish stage times the functional mode only. Its wns line stops at zero, and its hold figure is
# the worst of the one path per group that follows the report_checks -path_delay min heading.
text = read(options.finish_report)
if text is not None:
    found = re.search(r"^wns max (\S+)", text, re.M)
    if not found:
        failures.append(f"no 'wns max' line in {options.finish_report}")
    else:
        wns = float(found.group(1))
        print(f"check_flow: setup WNS {wns:.2f} ps (finish report, func mode)")
        check_slack("func", "setup", wns, "finish report")

    hold_paths = re.search(r"^\S+ report_checks -path_delay min\n(.*?)(?=^=+$|\Z)", text, re.M | re.S)
    slacks = []
    if hold_paths:
        slacks = re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", hold_paths.group(1), re.M)
    if not slacks:
        failures.append(f"no hold path under report_checks -path_delay min in {options.finish_report}")
    else:
        hold = min(float(slack) for slack in slacks)
        print(f"check_flow: hold WNS {hold:.2f} ps (finish report, func mode)")
        check_slack("func", "hold", hold, "finish report")

# MODE REPORTS
# Each stage timing summary holds one row per clock group, plus asynchronous and all, with setup at the
# slow corner and hold at the fast corner. A group without paths shows '-', but the row all must give
# both figures, or the mode counts as untimed.
reports = {}
for argument in options.mode_report:
    mode, _, path = argument.partition("=")
    if mode not in MODES or not path:
        failures.append(f"mode report '{argument}' is not one of {', '.join(MODES)} with a path")
    else:
        reports[mode] = path

header = ["group", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "failing"]
for mode in MODES:
    if mode not in reports:
        failures.append(f"no timing report for {mode} mode")
        continue
    path = reports[mode]
    text = read(path)
    if text is None:
        continue
    lines = text.splitlines()
    if not lines or lines[0].split() != header:
        failures.append(f"no timing summary at the top of {path}")
        continue

    rows = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != len(header):
            break
        rows[words[0]] = dict(zip(header, words))
    try:
        setup = float(rows["all"]["setup_wns"])
        hold = float(rows["all"]["hold_wns"])
    except (KeyError, ValueError):
        failures.append(f"no setup and hold figures in the row all of {path}")
        continue

    print(f"check_flow: {mode} mode setup WNS {setup:.2f} ps, hold WNS {hold:.2f} ps")
    check_slack(mode, "setup", setup, path)
    check_slack(mode, "hold", hold, path)

# ROUTER VIOLATIONS
text = read(options.drc_report)
if text is not None:
    violations = sum(1 for line in text.splitlines() if line.startswith("violation type"))
    print(f"check_flow: router violations {violations}")
    if violations and not pending("check_flow_routing"):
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

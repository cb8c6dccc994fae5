#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${XCHECK_DIR:-$root/build/xcheck}
threads=${XCHECK_THREADS:-2}
netlist=${XCHECK_NETLIST:-}
start_state=${XCHECK_START:-}
log=$work/xcheck.log

fail() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

mkdir -p "$work" || fail "cannot create $work"

# RTL SOURCES
# Packages compile first, then the RTL, the cell and macro models and the bench.
if [ -z "$netlist" ]; then
  {
    ls "$root"/rtl/*_pkg.sv
    ls "$root"/rtl/*.sv | grep -v '_pkg\.sv$'
    ls "$root"/tb/models/*.sv
    echo "$root/tb/xcheck_tb.sv"
  } > "$work/files.f" 2> "$work/files.err" || fail "missing sources: $(cat "$work/files.err")"
  test -f "$root/rtl/usb4_decode.sv" || fail "rtl/usb4_decode.sv is missing"
  options=()
fi

# NETLIST SOURCES
# The cell models are written as for the scan flush check: the kit's RVT models under the
# threshold names that the netlist uses. The macro models come from tb/models, but not its
# few cell models, which the kit's replace. No -initreg is given, so the flops of the cell
# models start unknown like the RTL's registers.
if [ -n "$netlist" ]; then
  test -s "$netlist" || fail "no netlist at $netlist"
  netlist=$(realpath "$netlist")
  models=${XCHECK_CELL_MODELS:-${FLOW_HOME:-}/platforms/asap7/verilog/stdcell}
  python3 -B - "$root" "$netlist" "$models" "$work" > "$work/files.err" 2>&1 <<'PYTHON' \
    || fail "cannot write the cell models: $(tail -3 "$work/files.err")"
import os
import re
import sys

root, netlist, models, work = sys.argv[1:]
sys.path.insert(0, os.path.join(root, "scripts"))
import scan_flush

with open(netlist) as source:
    cells = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", source.read(), re.M)) - {"module"}
scan_flush.write_models({cell: (cell, {}) for cell in cells}, models, work)
with open(os.path.join(work, "files.f"), "w") as files:
    files.write(os.path.join(work, "cells.v") + "\n")
    for macro in scan_flush.MACROS:
        files.write(os.path.join(root, "tb", "models", f"{macro}.sv") + "\n")
    files.write(netlist + "\n")
    files.write(os.path.join(root, "tb", "xcheck_tb.sv") + "\n")
PYTHON
  options=(-nospecify --timescale 1ns/1ps +define+GATE_LEVEL)
  echo "xcheck: netlist $netlist"

  # A two-state start (0, 1 or random:SEED) sets every flop of the netlist to known values, to show
  # that the outputs become known from any power-up state as well. Without it the flops start unknown.
  if [ -n "$start_state" ]; then
    options+=(-initreg "$start_state")
    echo "xcheck: two-state start $start_state"
  fi
fi

# FOUR-STATE SIMULATION
# The simulator starts every register and memory unknown, so an output that reset and the
# context clear leave unset shows as X.
start=$(date +%s)
poppy sim -f "$work/files.f" --top xcheck_tb --seed 1 --threads "$threads" --build-threads "$threads" \
  "${options[@]}" > "$log" 2>&1
status=$?
[ -z "$netlist" ] || echo "xcheck: the netlist simulation took $(( $(date +%s) - start )) s"

# VERDICT
verdict=$(grep -E '^XCHECK (PASS|FAIL)$' "$log" | tail -1)
if [ "$verdict" = "XCHECK PASS" ] && [ "$status" -eq 0 ]; then
  grep '^xcheck_tb:' "$log"
  echo "xcheck: PASS: no control output unknown after reset and the context clear"
  exit 0
fi
grep -E '^xcheck_tb:' "$log" | head -30 >&2
if [ -z "$verdict" ]; then
  tail -30 "$log" >&2
  fail "the simulation did not run to its end (exit $status), see $log"
fi
fail "control outputs unknown or the context clear did not end, see $log"

#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${XCHECK_DIR:-$root/build/xcheck}
threads=${XCHECK_THREADS:-2}
log=$work/xcheck.log

fail() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

# SOURCES
# Packages compile first, then the RTL, the cell and macro models and the bench.
mkdir -p "$work" || fail "cannot create $work"
{
  ls "$root"/rtl/*_pkg.sv
  ls "$root"/rtl/*.sv | grep -v '_pkg\.sv$'
  ls "$root"/tb/models/*.sv
  echo "$root/tb/xcheck_tb.sv"
} > "$work/files.f" 2> "$work/files.err" || fail "missing sources: $(cat "$work/files.err")"
test -f "$root/rtl/usb4_decode.sv" || fail "rtl/usb4_decode.sv is missing"

# FOUR-STATE SIMULATION
# The simulator starts every register and memory unknown, so an output that reset and the
# context clear leave unset shows as X.
poppy sim -f "$work/files.f" --top xcheck_tb --seed 1 --threads "$threads" --build-threads "$threads" \
  > "$log" 2>&1
status=$?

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

#!/bin/bash
# Usage: scan_falling_after_rising.sh NETLIST WORK BENCH_PATCH|SOURCE_COPY
set -u

netlist=$(realpath -m "$1")
work=$(realpath -m "$2")
bench=$(realpath -m "$3")
root=$(cd "$(dirname "$0")/../.." && pwd)
name=scan_falling_after_rising
status=0

miss() {
  echo "$name: FAIL: $*"
  status=1
}

# $1 run name, $2 netlist, then make settings
flush() {
  local run=$1 design=$2
  shift 2
  make -C "$root" --no-print-directory flush_netlist FLUSH_NETLIST="$design" CHECK_DIR="$work/$run" "$@" \
    > "$work/$run.log" 2>&1
}

# Only the spliced chain may show mismatches, so that a run fails for the spliced flops and nothing else.
chain_only() {
  grep -Eq "^scan_flush_tb: chain $chain, .* [1-9][0-9]* mismatches\$" "$1" &&
    ! grep -E '^scan_flush_tb: chain [0-9]+, ' "$1" | grep -v "^scan_flush_tb: chain $chain, " | grep -Eq ' [1-9][0-9]* mismatches$'
}

[ -f "$netlist" ] || { echo "$name: FAIL: no netlist at $netlist"; exit 1; }
rm -rf "$work"
mkdir -p "$work" || exit 1

# BENCH WITH THE TESTER TIMING
# A source copy is taken as it is. A patch is applied to a copy of tb/.
if [ -d "$bench" ]; then
  source=$bench
elif [ -f "$bench" ]; then
  source=$work/source
  mkdir -p "$source" && cp -r "$root/tb" "$source/" && patch -s -p1 -d "$source" < "$bench" ||
    { echo "$name: FAIL: the bench patch does not apply"; exit 1; }
else
  echo "$name: FAIL: no bench patch or source copy at $bench"
  exit 1
fi
grep -q CHAIN_HEAD_FALLING "$source/tb/scan_flush_tb.sv" ||
  { echo "$name: FAIL: the bench in $source does not take CHAIN_HEAD_FALLING"; exit 1; }

# NETLISTS
# The splice goes into the first rx_clk chain, whose index the head run reports.
python3 "$root/tests/cases/$name.py" --netlist "$netlist" --out "$work/head.v" --order head | tee "$work/splice.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1
chain=$(sed -n 's/.* of chain \([0-9]*\) (.*/\1/p' "$work/splice.log")
[ -n "$chain" ] || { echo "$name: FAIL: no chain index in $work/splice.log"; exit 1; }
python3 "$root/tests/cases/$name.py" --netlist "$netlist" --out "$work/after-rising.v" --order after-rising \
  --chain "$chain" || exit 1

# GOOD ORDER
# The bench of 1.0 to 1.3 drives scan_in at the falling edge, where the spliced head flops sample
# it, so it must fail on the spliced chain. Other chains that start with falling-edge flops fail with it.
python3 "$root/scripts/scan_chain_view.py" --netlist "$work/head.v" --out "$work/head.view" > "$work/head_chain_view.log" 2>&1 ||
  miss "the chain view refuses the falling-edge flops at the head (see $work/head_chain_view.log)"
grep -E "^scan_chain_view: chain +$chain " "$work/head_chain_view.log"
if flush head "$work/head.v" FLUSH_SOURCE="$source" FLUSH_VIEW="$work/head.view" &&
  grep -qx 'scan_flush: pass' "$work/head.log"; then
  echo "$name: head, new bench, chain view: pass as expected"
else
  miss "the flush fails with the falling-edge flops at the head (see $work/head.log)"
fi
if ! flush head_old_bench "$work/head.v" &&
  grep -Eq "^scan_flush_tb: chain $chain, .* [1-9][0-9]* mismatches\$" "$work/head_old_bench.log"; then
  echo "$name: head, bench of 1.3: fails on chain $chain as expected ($(grep "^scan_flush_tb: chain $chain," "$work/head_old_bench.log"))"
else
  miss "the bench of 1.3 does not fail on chain $chain with the falling-edge flops at the head (see $work/head_old_bench.log)"
fi

# BAD ORDER
# The view refuses it, the flush against the good order's view stops at the trace, and the flush
# without a view fails in the simulation because the spliced chain shifts one bit short.
if python3 "$root/scripts/scan_chain_view.py" --netlist "$work/after-rising.v" --out "$work/after-rising.view" \
  > "$work/after-rising_chain_view.log" 2>&1; then
  miss "the chain view takes a falling-edge flop after a rising-edge flop"
elif grep -q "^scan_chain_view: FAIL: .*chain $chain: falling-edge flop .* after rising-edge flop" "$work/after-rising_chain_view.log"; then
  echo "$name: after a rising-edge flop, chain view: refused as expected"
else
  miss "the chain view fails for another reason (see $work/after-rising_chain_view.log)"
fi
if ! flush after-rising_against_view "$work/after-rising.v" FLUSH_SOURCE="$source" FLUSH_VIEW="$work/head.view" &&
  grep -q "^scan_flush: FAIL: chain $chain: falling-edge flop" "$work/after-rising_against_view.log"; then
  echo "$name: after a rising-edge flop, flush against the chain view: refused as expected"
else
  miss "the flush against the chain view does not refuse the order (see $work/after-rising_against_view.log)"
fi
if ! flush after-rising "$work/after-rising.v" FLUSH_SOURCE="$source" && chain_only "$work/after-rising.log"; then
  echo "$name: after a rising-edge flop, new bench: fails on chain $chain as expected ($(grep "^scan_flush_tb: chain $chain," "$work/after-rising.log"))"
else
  miss "the flush does not fail on chain $chain alone with a falling-edge flop after a rising-edge flop (see $work/after-rising.log)"
fi

[ $status -eq 0 ] && echo "$name: pass"
exit $status

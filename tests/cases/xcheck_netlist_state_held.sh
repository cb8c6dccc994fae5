#!/bin/bash
# Usage: xcheck_netlist_state_held.sh NETLIST WORK
set -u

netlist=$1
work=$(realpath -m "$2")
root=$(cd "$(dirname "$0")/../.." && pwd)
flop='\\u_dn_sideband\.state\[0\]\$_SDFFE_PP0P_'

# COPY WITH THE FAULT
# The downstream sideband state register loads its own output, so reset never reaches it
# and out_sb_dn_state[0] stays unknown.
mkdir -p "$work" || exit 1
perl -0pe "s/($flop\s+\(.*?\.QN\(([^)]*)\),\s*\.D\()[^)]*\)/\${1}\${2})/s or die qq(no sideband state register\n)" \
  "$netlist" > "$work/netlist.v" || exit 1
cmp -s "$netlist" "$work/netlist.v" && { echo "xcheck_netlist_state_held: the copy is unchanged"; exit 1; }

# EXPECTED FAILURE
make -C "$root" --no-print-directory xcheck XCHECK_NETLIST="$work/netlist.v" XCHECK_DIR="$work/xcheck" \
  > "$work/make.log" 2>&1
status=$?
cat "$work/make.log"
if [ $status -ne 0 ] && grep -q ': out_sb_dn_state is ' "$work/make.log"; then
  echo "xcheck_netlist_state_held: the check fails on out_sb_dn_state as expected"
  exit 0
fi
echo "xcheck_netlist_state_held: FAIL: the check did not report out_sb_dn_state (exit $status)"
exit 1

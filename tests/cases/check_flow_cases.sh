#!/bin/bash
# Usage: check_flow_cases.sh WORK "func=REPORT shift=REPORT capture=REPORT"
set -u

work=$(realpath -m "$1")
reports=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
name=check_flow_cases
status=0

rm -rf "$work"
mkdir -p "$work" || exit 1

# An empty pending list, so that an entry in signoff/pending cannot hide a case.
: > "$work/pending_none"
printf 'check_flow_shift_setup  listed for this case\ncheck_flow_shift_hold  listed for this case\n' > "$work/pending_shift"

# $1 mode, $2 report or nothing: the final layout's mode reports with that mode's replaced or left out
modes() {
  local word list=
  for word in $reports; do
    if [ "${word%%=*}" != "$1" ]; then list="$list $word"; elif [ -n "${2-}" ]; then list="$list $1=$2"; fi
  done
  echo $list
}

# $1 case, $2 pass, or the failures that it must give and no others (one pattern a line, each
# matched after 'check_flow: FAIL: '), then make settings
check() {
  local run=$1 expected=$2 pattern
  shift 2
  local log=$work/$run.log
  make -C "$root" --no-print-directory check_flow FLOW_PENDING="$work/pending_none" "$@" > "$log" 2>&1
  local code=$?
  grep '^check_flow: ' "$log" | sed "s/^/$run: /"
  if [ "$expected" = pass ]; then
    [ $code -eq 0 ] && grep -qx 'check_flow: pass' "$log" && return
    echo "$name: FAIL: $run does not pass (see $log)"
    status=1
    return
  fi
  [ $code -ne 0 ] || { echo "$name: FAIL: $run passes (see $log)"; status=1; }
  while IFS= read -r pattern; do
    grep -Eq "^check_flow: FAIL: $pattern" "$log" || { echo "$name: FAIL: $run does not fail with '$pattern'"; status=1; }
  done <<< "$expected"
  local others
  others=$(grep '^check_flow: FAIL: ' "$log" | sed 's/^check_flow: FAIL: //' | grep -Ev -f <(sed 's/^/^/' <<< "$expected"))
  [ -z "$others" ] || { echo "$name: FAIL: $run also fails with: $others"; status=1; }
}

# FINAL LAYOUT
check final pass

# NEGATIVE SLACK
# The setup case, an older finish report, has no hold paths.
check func_setup 'negative setup slack -12\.50 ps in func mode .* check_flow_func_setup in
no hold path under report_checks -path_delay min in' \
  FLOW_FINISH_REPORT="$cases/flow_negative_slack.rpt"
check func_hold 'negative hold slack -12\.62 ps in func mode .* check_flow_func_hold in' \
  FLOW_FINISH_REPORT="$cases/flow_negative_hold.rpt"
check shift 'negative setup slack -6\.40 ps in shift mode .* check_flow_shift_setup in
negative hold slack -2\.35 ps in shift mode .* check_flow_shift_hold in' \
  FLOW_MODE_REPORTS="$(modes shift "$cases/flow_shift_negative.rpt")"
check shift_listed pass \
  FLOW_MODE_REPORTS="$(modes shift "$cases/flow_shift_negative.rpt")" FLOW_PENDING="$work/pending_shift"

# REPORTS THAT CANNOT BE READ
check capture_missing 'no timing report for capture mode' \
  FLOW_MODE_REPORTS="$(modes capture)"
check capture_no_file 'cannot read .*/no_capture_report\.rpt' \
  FLOW_MODE_REPORTS="$(modes capture "$work/no_capture_report.rpt")"
check capture_no_summary 'no timing summary at the top of .*flow_negative_slack\.rpt' \
  FLOW_MODE_REPORTS="$(modes capture "$cases/flow_negative_slack.rpt")"
check capture_untimed 'no setup and hold figures in the row all of .*flow_capture_untimed\.rpt' \
  FLOW_MODE_REPORTS="$(modes capture "$cases/flow_capture_untimed.rpt")"

[ $status -eq 0 ] && echo "$name: pass"
exit $status

#!/usr/bin/env bash
# The router on the whole database in a session of its own (flow/whole_route.py, called by
# route_changed_nets in flow/eco_route.tcl), on a small routed database: each case must end as
# written below, or this script fails. By default the database is the installed flow's example
# design gcd on the same platform, built here into a scratch folder (a few minutes).
#
#   bash tests/whole_route/run.sh [ROUTED_ODB]
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${WORK:-$(mktemp -d /tmp/whole_route.XXXXXX)}
mkdir -p "$work"
export DRT_THREADS=${DRT_THREADS:-2} FLOW_THREADS=${DRT_THREADS:-2} ROUTING_LAYERS="M2 M7" ROUTING_LAYERS_CLOCK="M4 M7" \
  ECO_ROUTE_ALL=0 ECO_ROUTE_HELD=0 ECO_ROUTE_ROUNDS=4
source tests/routed_gcd.sh "${1:-}"
or="openroad -no_init -exit -threads $DRT_THREADS"

check() {  # check ODB REPORT: the router's check of a database
  printf 'read_db %s\ndrt::check_drc -output_file %s\n' "$1" "$2" > "$2.tcl"
  $or "$2.tcl" > "$2.log" 2>&1 || { echo "bad: the router's check of $1 failed ($2.log)"; exit 1; }
}
check "$start" "$work/start.check.rpt"

passed=0
failed=0
# case_run NAME STATUS TEXT ENV...: the case must exit with STATUS (0 or 1) and print TEXT
case_run() {
  local name=$1 status=$2 text=$3; shift 3
  mkdir -p "$work/$name"
  local log=$work/$name/case.log
  env BUILD="$work/$name" CASE_START="$start" "$@" $or tests/whole_route/case.tcl > "$log" 2>&1
  local got=$?
  [ $got -ne 0 ] && got=1
  if [ $got -eq "$status" ] && grep -qF -- "$text" "$log"; then
    echo "pass: $name"
    passed=$((passed + 1))
  else
    echo "FAIL: $name (exit $got, wanted $status and \"$text\"; $log)"
    failed=$((failed + 1))
  fi
}

# control: 12 nets routed again; the replayed result has the start's markers and no other
case_run control 0 "case: routed in 1 rounds" CASE_NETS=12 DRT_END_ITERATION=64
if [ -f "$work/control/case.odb" ]; then
  check "$work/control/case.odb" "$work/control/check.rpt"
  if diff -q "$work/start.check.rpt" "$work/control/check.rpt" > /dev/null; then
    echo "pass: control markers"
    passed=$((passed + 1))
  else
    echo "FAIL: control markers (the router's check differs from the start's: $work/control/check.rpt)"
    failed=$((failed + 1))
  fi
else
  echo "FAIL: control markers (no database written)"
  failed=$((failed + 1))
fi
# router session that fails without naming a pin: the stage stops with the router's error
case_run router-error 1 "case: router on the whole database, round 1" CASE_NETS=12 DRT_END_ITERATION=none

echo "whole route: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

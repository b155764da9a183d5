#!/usr/bin/env bash
# The wire restore of the ECO stage (flow/wire_restore.py, flow/wire_restore.tcl) on bad inputs:
# each case must end as written below, or this script fails. The inputs are made from a small
# routed database, by default the installed flow's example design gcd on the same platform, built
# here into a scratch folder (a few minutes); a routed database can be named instead.
#
#   bash tests/wire_restore/bad_inputs.sh [ROUTED_ODB]
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${WORK:-$(mktemp -d /tmp/wire_restore.XXXXXX)}
mkdir -p "$work"
export BUILD=$work DRT_THREADS=${DRT_THREADS:-4}
source tests/routed_gcd.sh "${1:-}"

# The nets: the first is the one that the restore gives back, the second is kept, the last two
# are nets that the restore does not name
restored=${RESTORED:-_001_}
kept=${KEPT:-'ctrl.state.out\[1\]'}  # as the database holds it, brackets escaped
stray_a=${STRAY_A:-_010_}
stray_b=${STRAY_B:-_011_}
or="openroad -no_init -exit -threads $DRT_THREADS"

step() {  # step LOG COMMAND...: a preparing step, which must not fail
  local log=$1; shift
  "$@" > "$log" 2>&1 || { echo "bad: $* failed ($log)"; exit 1; }
}
printf 'drt::check_drc -output_file %s\n' "$work/start.check.rpt" > "$work/check.tcl"
sed -i "1i read_db $start" "$work/check.tcl"
step "$work/check.log" $or "$work/check.tcl"
step "$work/swap.log" env INPUT_DB="$start" SWAP_FIRST="$restored" SWAP_SECOND="$kept" SWAP_WIRES="$work/swap.wires" \
  openroad -python -exit tests/wire_restore/inputs.py
step "$work/stray.log" env INPUT_DB="$start" SWAP_FIRST="$stray_a" SWAP_SECOND="$stray_b" SWAP_WIRES="$work/stray.wires" \
  openroad -python -exit tests/wire_restore/inputs.py
step "$work/swap.odb.log" env INPUT_DB="$start" INPUT_WIRES="$work/swap.wires" INPUT_OUTPUT="$work/swap.odb" \
  $or tests/wire_restore/inputs.tcl
step "$work/lost.odb.log" env INPUT_DB="$start" INPUT_LOSE="$restored" INPUT_OUTPUT="$work/lost.odb" \
  $or tests/wire_restore/inputs.tcl
printf '%s\n' "$kept" > "$work/keep.nets"
: > "$work/none.nets"

passed=0
failed=0
# case NAME EXPECT STATUS TEXT ENV...: the restore on its input must exit with STATUS (0 or 1)
# and print TEXT
case_run() {
  local name=$1 status=$2 text=$3; shift 3
  local log=$work/$name.case.log
  env BUILD="$work/$name" CASE_START="$start" CASE_START_CHECK="$work/start.check.rpt" "$@" \
    $or tests/wire_restore/case.tcl > "$log" 2>&1
  local got=$?
  [ $got -ne 0 ] && got=1
  if [ $got -eq "$status" ] && grep -qF -- "$text" "$log"; then
    passed=$((passed + 1))
    echo "pass: $name: exit $got, '$text'"
  else
    failed=$((failed + 1))
    echo "FAIL: $name: exit $got (wanted $status), '$text' $(grep -qF -- "$text" "$log" && echo found || echo 'not found') ($log)"
  fi
}
for name in control swap swap-one-round lost stray; do mkdir -p "$work/$name"; done

case_run control 0 "case: wire restore: 0 of 0 nets keep their start wires" \
  CASE_ROUTED="$start" CASE_KEEP="$work/none.nets" CASE_ROUNDS=3
case_run swap 0 "case: wire restore: 0 of 1 nets keep their start wires, 1 their routed wires" \
  CASE_ROUTED="$work/swap.odb" CASE_KEEP="$work/keep.nets" CASE_ROUNDS=3
case_run swap-one-round 1 "case: wire restore: new markers left after 1 rounds" \
  CASE_ROUTED="$work/swap.odb" CASE_KEEP="$work/keep.nets" CASE_ROUNDS=1
case_run lost 1 "case: 1 nets gained or lost their wire outside the kept nets" \
  CASE_ROUTED="$work/lost.odb" CASE_KEEP="$work/none.nets" CASE_ROUNDS=3
case_run stray 1 "new markers name no restored net" \
  CASE_ROUTED="$work/swap.odb" CASE_KEEP="$work/keep.nets" CASE_ROUNDS=3 CASE_STRAY="$work/stray.wires"

echo "wire restore bad inputs: $passed passed, $failed failed (scratch $work)"
[ $failed -eq 0 ]

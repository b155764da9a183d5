#!/usr/bin/env bash
# Our own checks on the routed design of each level, beside the sign-off command. A failing check that has a
# row of its own in signoff/pending (LEVEL.CHECK, such as rde_eco.clock-skew) counts as open, as the command
# treats its own items; one without a row fails the run.
#
#   scripts/signoff.sh               both levels: the command with --record and our four checks on each
#   scripts/signoff.sh --own-checks  our four checks on both levels, without the command
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
eco=${VARIANT_DIR:-build/eco}
mkdir -p "$build"
own_only=0
case ${1:-} in
  --own-checks) own_only=1 ;;
  "") ;;
  *) echo "usage: $0 [--own-checks]"; exit 2 ;;
esac

failed=0
open=0
run=0

# own_checks LEVEL SYNTH_NETLIST ROUTED_ODB ROUTED_NETLIST
# Each level is judged on its own synthesized netlist (four-state), its routed database (floorplan with the SLVT
# share, clock skew) and its routed netlist (scan shift). The ECO keeps the frozen floorplan, so the floorplan
# check reads the frozen build's floorplan description with the ECO's database.
own_checks() {
  local level=$1 synth=$2 odb=$3 netlist=$4
  local checks=(
    "four-state|$synth|NETLIST=$synth sh scripts/four_state.sh"
    "check-floorplan|$odb|python3 scripts/check_floorplan.py --build $build --odb $odb"
    "scan-shift|$netlist|NETLIST=$netlist sh scripts/scan_shift.sh"
    "clock-skew|$odb|bash scripts/clock_skew.sh -odb $odb"
  )
  local entry name input command row
  for entry in "${checks[@]}"; do
    IFS='|' read -r name input command <<< "$entry"
    run=$((run + 1))
    echo "=== $level.$name"
    # A check without its input has not run, so a pending row does not make it open
    if [ ! -f "$input" ]; then
      failed=$((failed + 1))
      echo "=== $level.$name FAILED: no $input"
      continue
    fi
    if bash -c "$command"; then
      echo "=== $level.$name passed"
      continue
    fi
    row=$(grep -E "^$level\.$name[[:space:]]" signoff/pending 2>/dev/null)
    if [ -n "$row" ]; then
      open=$((open + 1))
      echo "=== $level.$name open: $row"
    else
      failed=$((failed + 1))
      echo "=== $level.$name FAILED"
    fi
  done
}

if [ $own_only -eq 1 ]; then
  own_checks rde "$build/rde.synth.v" "$build/final.odb" "$build/final.v"
  own_checks rde_eco "$eco/synth/rde.synth.v" "$eco/flow/final.odb" "$eco/flow/final.v"
  echo "own checks: $run run, $failed failed, $open open"
  [ $failed -eq 0 ]
  exit
fi

# The command takes longest, so it starts first and our checks on the same level run beside it. The two
# levels' runs go one after the other.
signoff run signoff/rde.toml --record > "$build/signoff.out" 2>&1 &
signoff_pid=$!
own_checks rde "$build/rde.synth.v" "$build/final.odb" "$build/final.v"
echo "=== signoff run, rde"
wait $signoff_pid
status=$?
cat "$build/signoff.out"

# The ECO variant, built from the frozen design's final database
signoff run signoff/rde_eco.toml --record > "$build/signoff_eco.out" 2>&1 &
eco_pid=$!
own_checks rde_eco "$eco/synth/rde.synth.v" "$eco/flow/final.odb" "$eco/flow/final.v"
echo "=== signoff run, rde_eco"
wait $eco_pid
eco_status=$?
cat "$build/signoff_eco.out"

echo "own checks: $run run, $failed failed, $open open"
[ $status -eq 0 ] && [ $eco_status -eq 0 ] && [ $failed -eq 0 ]

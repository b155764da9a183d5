#!/usr/bin/env bash
# Our own checks on the routed design, beside the sign-off command. A failing check that has a row of its
# own in signoff/pending counts as open, as the command treats its own items.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
mkdir -p "$build"

# The command takes longest, so it starts first and our checks run beside it
signoff run signoff/rde.toml --record > "$build/signoff.out" 2>&1 &
signoff_pid=$!

checks=(
  "four-state|NETLIST=$build/rde.synth.v sh scripts/four_state.sh"
  "check-floorplan|python3 scripts/check_floorplan.py --build $build --odb $build/final.odb"
  "scan-shift|NETLIST=$build/final.v sh scripts/scan_shift.sh"
  "clock-skew|bash scripts/clock_skew.sh -odb $build/final.odb"
)

failed=0
open=0
for entry in "${checks[@]}"; do
  name=${entry%%|*}
  command=${entry#*|}
  echo "=== $name"
  if bash -c "$command"; then
    echo "=== $name passed"
  elif grep -q "^$name\b" signoff/pending 2>/dev/null; then
    open=$((open + 1))
    echo "=== $name open: $(grep "^$name\b" signoff/pending)"
  else
    failed=$((failed + 1))
    echo "=== $name FAILED"
  fi
done

echo "=== signoff run"
wait $signoff_pid
status=$?
cat "$build/signoff.out"

# The ECO variant, built from the frozen design's final database
echo "=== signoff run, rde_eco"
signoff run signoff/rde_eco.toml --record > "$build/signoff_eco.out" 2>&1
eco_status=$?
cat "$build/signoff_eco.out"

echo "own checks: ${#checks[@]} run, $failed failed, $open open"
[ $status -eq 0 ] && [ $eco_status -eq 0 ] && [ $failed -eq 0 ]

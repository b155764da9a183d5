#!/usr/bin/env bash
# Runs each CI step in turn and prints one closing count
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(test-model signoff-ci flow-ci four-state early check-floorplan)
passed=0
failed=0
for step in "${steps[@]}"; do
  echo "=== $step"
  start=$SECONDS
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "=== $step FAILED in $((SECONDS - start)) s"
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

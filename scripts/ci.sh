#!/bin/bash
# Continuous-integration checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# run each step, keep going, and count
for step in "$@"; do
  echo "=== ci step: $step ($(date +%H:%M:%S))"
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- pass: $step"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "--- FAIL: $step (last lines of build/ci/$step.log follow)"
  fi
  tail -n 15 "build/ci/$step.log"
done

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Runs each CI step as a make target, prints one line per step and the totals
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=("$@")
passed=0
failed=0
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-22s %5d s\n' "$result" "$step" $(( $(date +%s) - start ))
  if [ "$result" = FAIL ]; then
    tail -30 "build/ci/$step.log"
  fi
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0

#!/usr/bin/env bash
# The checks of every landing, each a make target; prints one line per check and the totals
set -uo pipefail

checks=(model-test function eco-function grade-function place check layout-early early equiv
  grade-place grade-check grade-layout-early grade-early grade-equiv spare-place spare-check spare-layout-early
  spare-early spare-equiv eco2-function lp-function 4k-function ar-function)
passed=0
failed=0
for check in "${checks[@]}"; do
  start=$SECONDS
  if make --no-print-directory "$check" > "build/ci_$check.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $check ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $check ($((SECONDS - start)) s), last lines of build/ci_$check.log:"
    tail -n 25 "build/ci_$check.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

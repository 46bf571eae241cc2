#!/usr/bin/env bash
# The checks of every landing, each a make target; prints one line per check and the totals
# The sources of every level are copied first, in one make. The levels then run in five groups side
# by side, each in order and on CI_THREADS threads, so that no two groups build the same folder.
set -uo pipefail

threads=${CI_THREADS:-3}

groups=(
  "function place check layout-early early equiv eco-function eco-early"
  "grade-function grade-place grade-check grade-layout-early grade-early grade-equiv
   spare-place spare-check spare-layout-early spare-early spare-equiv"
  "lp-function lp-cts lp-check lp-check-cts lp-layout-early lp-early lp-equiv-cts lp-check-scan-cts"
  "ar-cts ar-check ar-check-cts ar-layout-early ar-early ar-equiv-cts ar-check-scan-cts ar-function"
  "4k-function 4k-cts 4k-check 4k-check-cts 4k-layout-early 4k-early 4k-equiv-cts 4k-check-scan-cts
   eco2-function eco2-early"
)

run_check() {
  local check=$1 start=$SECONDS
  if make --no-print-directory THREADS="$threads" "$check" > "build/ci_$check.log" 2>&1; then
    echo "PASS $check ($((SECONDS - start)) s)"
  else
    echo "FAIL $check ($((SECONDS - start)) s), last lines of build/ci_$check.log:"
    tail -n 25 "build/ci_$check.log"
  fi
}

run_group() {
  local check
  for check in $1; do
    run_check "$check"
  done
}

start=$SECONDS
rm -f build/ci_results_*.txt
{
  run_check model-test
  run_check sources
} > build/ci_results_0.txt
cat build/ci_results_0.txt

if grep -q '^FAIL sources' build/ci_results_0.txt; then
  for group in "${groups[@]}"; do
    for check in $group; do
      echo "FAIL $check (not run: the sources could not be copied)"
    done
  done >> build/ci_results_0.txt
else
  for index in "${!groups[@]}"; do
    run_group "${groups[$index]}" > "build/ci_results_$((index + 1)).txt" &
  done
  wait
  for index in "${!groups[@]}"; do
    cat "build/ci_results_$((index + 1)).txt"
  done
fi

passed=$(cat build/ci_results_*.txt | grep -c '^PASS ')
failed=$(cat build/ci_results_*.txt | grep -c '^FAIL ')
echo "$passed passed, $failed failed in $(((SECONDS - start) / 60)) min $(((SECONDS - start) % 60)) s"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# The sign-off command, then our own checks, each a make target; a summary line for each and the verdict
# SIGNOFF_RUN gives the sign-off command line. Only SIGNOFF PASS with every own check passing signs off.
set -uo pipefail
: "${SIGNOFF_RUN:?SIGNOFF_RUN must give the sign-off command line}"

# SIGNOFF_CHECKS and SIGNOFF_LOG name other own checks and another log prefix, for the ECO of a later release
read -r -a checks <<< "${SIGNOFF_CHECKS:-check check-final check-unknown check-scan equiv-final stall}"
prefix=${SIGNOFF_LOG:-build/signoff}
summary=()
failed=0

# Sign-off command
start=$SECONDS
$SIGNOFF_RUN 2>&1 | tee "${prefix}_run.log"
status=${PIPESTATUS[0]}
verdict=$(grep -oE '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "${prefix}_run.log" | tail -n 1)
took=$((SECONDS - start))
case "$verdict" in
  "SIGNOFF PASS")
    summary+=("PASS sign-off run: SIGNOFF PASS ($took s)") ;;
  "SIGNOFF OPEN")
    failed=$((failed + 1))
    summary+=("FAIL sign-off run: SIGNOFF OPEN, so the block is NOT signed off; every failing item is on the pending list ($took s)") ;;
  *)
    failed=$((failed + 1))
    summary+=("FAIL sign-off run: ${verdict:-no verdict}, exit $status ($took s), log ${prefix}_run.log") ;;
esac

# Own checks
for check in "${checks[@]}"; do
  start=$SECONDS
  log=${prefix}_$check.log
  if make --no-print-directory "$check" > "$log" 2>&1; then
    summary+=("PASS $check ($((SECONDS - start)) s)")
  else
    failed=$((failed + 1))
    summary+=("FAIL $check ($((SECONDS - start)) s), log $log")
    echo "FAIL $check, last lines of $log:"
    tail -n 25 "$log"
  fi
done

echo
printf '%s\n' "${summary[@]}"
if [ "$failed" -eq 0 ]; then
  echo "SIGNED OFF: the sign-off run and all ${#checks[@]} own checks passed"
  exit 0
fi
echo "NOT SIGNED OFF: $failed of $((${#checks[@]} + 1)) failed"
exit 1

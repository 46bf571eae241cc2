#!/usr/bin/env bash
# The checks of every landing, each a make target; prints one line per check and the totals
# The checks come in jobs, each a list of steps run in order on CI_THREADS threads; a step of targets
# joined by + runs them side by side and waits for all (none of them writes what another reads). A
# job starts when the job it waits for has passed, and up to CI_JOBS jobs run side by side, in the
# order of the list. No two jobs build the same folder. The sources of the later levels are copies
# of the earlier ones', made in order by the src- jobs; a job waits for the copy it reads.
set -uo pipefail

threads=${CI_THREADS:-3}
slots=${CI_JOBS:-$(($(nproc) / 2))}
((slots >= 1)) || slots=1

# name, the job it waits for (or -), targets; the copies of the sources first, then longest first
jobs=(
  "src-1.1|-|eco-src"
  "1.0-function|-|function"
  "1.0-layout|-|place check layout-early early equiv"
  "src-2.1|src-1.1|grade-src spare-src"
  "src-2.2|src-2.1|eco2-src"
  "src-2.3|src-2.2|lp-src 4k-src ar-src"
  "2.4-layout|src-2.3|ar-place ar-cts+ar-check+ar-layout-early ar-check-cts+ar-early+ar-equiv-cts ar-check-scan-cts"
  "2.0-2.1-layout|src-2.1|grade-place grade-check grade-layout-early grade-early grade-equiv
   spare-place spare-check spare-layout-early spare-early spare-equiv"
  "2.0-function|src-2.1|grade-function"
  "1.1-function|src-1.1|eco-function"
  "2.2-function|src-2.2|eco2-function"
  "3.0-function|src-2.3|4k-function"
  "2.3-function|src-2.3|lp-function"
  "2.3-layout|src-2.3|lp-place lp-cts+lp-check+lp-layout-early lp-check-cts+lp-early+lp-equiv-cts lp-check-scan-cts"
  "3.0-layout|src-2.3|4k-place 4k-cts+4k-check+4k-layout-early 4k-check-cts+4k-early+4k-equiv-cts 4k-check-scan-cts"
  "1.1-early|src-1.1|eco-early"
  "2.2-early|src-2.2|eco2-early"
  "2.4-function|src-2.3|ar-function"
)

# The longest path: the copies of the sources and 2.4's layout keep normal priority, and the other
# jobs run at a lower one, so that this path is not slowed while the function groups load every core
lead="src-1.1 src-2.1 src-2.2 src-2.3 2.4-layout"

run_check() {
  local check=$1 start=$SECONDS
  if make --no-print-directory THREADS="$threads" "$check" > "build/ci_$check.log" 2>&1; then
    echo "PASS $check ($((SECONDS - start)) s)"
  else
    echo "FAIL $check ($((SECONDS - start)) s), last lines of build/ci_$check.log:"
    tail -n 25 "build/ci_$check.log"
  fi
}

run_job() {
  local step check
  local -a pids outputs
  for step in $1; do
    if [[ $step != *+* ]]; then
      run_check "$step"
      continue
    fi
    pids=()
    outputs=()
    for check in ${step//+/ }; do
      outputs+=("build/ci_step_$check.txt")
      run_check "$check" > "build/ci_step_$check.txt" &
      pids+=($!)
    done
    wait "${pids[@]}"
    cat "${outputs[@]}"
    rm -f "${outputs[@]}"
  done
}

start=$SECONDS
rm -f build/ci_results_*.txt
run_check model-test > build/ci_results_model.txt
cat build/ci_results_model.txt

# Jobs as their copies pass and slots free up; state: pending, running, passed or failed
declare -A state pid_of
for index in "${!jobs[@]}"; do
  IFS='|' read -r -d '' name waits targets <<< "${jobs[$index]}"
  state[$name]=pending
done

while :; do
  # Jobs that ended since the last pass
  for index in "${!jobs[@]}"; do
    IFS='|' read -r -d '' name waits targets <<< "${jobs[$index]}"
    if [ "${state[$name]}" = running ] && ! kill -0 "${pid_of[$name]}" 2>/dev/null; then
      wait "${pid_of[$name]}" 2>/dev/null
      if grep -q '^FAIL ' "build/ci_results_$index.txt" || ! grep -q '^PASS ' "build/ci_results_$index.txt"; then
        state[$name]=failed
      else
        state[$name]=passed
      fi
    fi
  done

  running=0
  waiting=0
  for index in "${!jobs[@]}"; do
    IFS='|' read -r -d '' name waits targets <<< "${jobs[$index]}"
    [ "${state[$name]}" = running ] && running=$((running + 1))
  done
  for index in "${!jobs[@]}"; do
    IFS='|' read -r -d '' name waits targets <<< "${jobs[$index]}"
    [ "${state[$name]}" = pending ] || continue
    if [ "$waits" != - ] && [ "${state[$waits]}" = failed ]; then
      for check in ${targets//+/ }; do
        echo "FAIL $check (not run: $waits failed)"
      done > "build/ci_results_$index.txt"
      state[$name]=failed
    elif ((running < slots)) && { [ "$waits" = - ] || [ "${state[$waits]}" = passed ]; }; then
      echo "start $name" >&2
      if [[ " $lead " == *" $name "* ]]; then
        run_job "$targets" > "build/ci_results_$index.txt" &
      else
        (renice -n 10 -p "$BASHPID" > /dev/null; run_job "$targets") > "build/ci_results_$index.txt" &
      fi
      pid_of[$name]=$!
      state[$name]=running
      running=$((running + 1))
    else
      waiting=$((waiting + 1))
    fi
  done

  if ((running == 0)); then
    # Nothing runs, so nothing that waits can start: every pending job waits on a failed one
    break
  fi
  wait -n
done

for index in "${!jobs[@]}"; do
  IFS='|' read -r -d '' name waits targets <<< "${jobs[$index]}"
  if [ -f "build/ci_results_$index.txt" ]; then
    cat "build/ci_results_$index.txt"
  else
    echo "FAIL $name (not run: it waits for $waits, which never passed)"
  fi
done

passed=$(cat build/ci_results_*.txt | grep -c '^PASS ')
failed=$(( $(cat build/ci_results_*.txt | grep -c '^FAIL ') + waiting ))
echo "$passed passed, $failed failed in $(((SECONDS - start) / 60)) min $(((SECONDS - start) % 60)) s"
[ "$failed" -eq 0 ]

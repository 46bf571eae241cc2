#!/usr/bin/env bash
# The checks of every landing, each a make target; prints one line per check and the totals
# The checks come in jobs, each a list of steps run in order on CI_THREADS threads; a step of targets
# joined by + runs them side by side and waits for all (none of them writes what another reads). Up
# to CI_JOBS jobs run side by side, longest first. No two jobs build the same folder, and every job
# but 1.0's waits for the sources of all levels, which one make copies first.
set -uo pipefail

threads=${CI_THREADS:-3}
# The job that ends last when every job gets its share: it keeps normal priority, and the others run
# at a lower one, so that it is not slowed while the function groups load every core
lead=2.4-layout
slots=${CI_JOBS:-$(($(nproc) / 2))}
((slots >= 1)) || slots=1

# name, whether it waits for the sources, targets; longest first
jobs=(
  "1.0-function|no|function"
  "1.0-layout|no|place check layout-early early equiv"
  "2.4-layout|yes|ar-place ar-cts+ar-check+ar-layout-early ar-check-cts+ar-early+ar-equiv-cts ar-check-scan-cts"
  "2.0-2.1-layout|yes|grade-place grade-check grade-layout-early grade-early grade-equiv
   spare-place spare-check spare-layout-early spare-early spare-equiv"
  "2.2-function|yes|eco2-function"
  "3.0-function|yes|4k-function"
  "2.0-function|yes|grade-function"
  "2.3-function|yes|lp-function"
  "2.3-layout|yes|lp-place lp-cts+lp-check+lp-layout-early lp-check-cts+lp-early+lp-equiv-cts lp-check-scan-cts"
  "1.1-function|yes|eco-function"
  "3.0-layout|yes|4k-place 4k-cts+4k-check+4k-layout-early 4k-check-cts+4k-early+4k-equiv-cts 4k-check-scan-cts"
  "1.1-early|yes|eco-early"
  "2.2-early|yes|eco2-early"
  "2.4-function|yes|ar-function"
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

# Sources in the background, then the jobs as slots free up
run_check sources > build/ci_results_sources.txt &
sources_pid=$!
sources=running
pending=("${!jobs[@]}")

while :; do
  if [ "$sources" = running ] && ! kill -0 "$sources_pid" 2>/dev/null; then
    if grep -q '^PASS' build/ci_results_sources.txt; then sources=passed; else sources=failed; fi
  fi

  running=$(jobs -rp | wc -l)
  left=()
  for index in "${pending[@]}"; do
    IFS='|' read -r -d '' name waits targets <<< "${jobs[$index]}"
    if [ "$waits" = yes ] && [ "$sources" = failed ]; then
      for check in $targets; do
        echo "FAIL $check (not run: the sources could not be copied)"
      done > "build/ci_results_$index.txt"
    elif ((running < slots)) && { [ "$waits" = no ] || [ "$sources" = passed ]; }; then
      echo "start $name" >&2
      if [ "$name" = "$lead" ]; then
        run_job "$targets" > "build/ci_results_$index.txt" &
      else
        (renice -n 10 -p "$BASHPID" > /dev/null; run_job "$targets") > "build/ci_results_$index.txt" &
      fi
      running=$((running + 1))
    else
      left+=("$index")
    fi
  done
  pending=("${left[@]}")

  running=$(jobs -rp | wc -l)
  if ((${#pending[@]} == 0 && running == 0)); then
    break
  fi
  wait -n
done

cat build/ci_results_sources.txt
for index in "${!jobs[@]}"; do
  cat "build/ci_results_$index.txt"
done

passed=$(cat build/ci_results_*.txt | grep -c '^PASS ')
failed=$(cat build/ci_results_*.txt | grep -c '^FAIL ')
echo "$passed passed, $failed failed in $(((SECONDS - start) / 60)) min $(((SECONDS - start) % 60)) s"
[ "$failed" -eq 0 ]

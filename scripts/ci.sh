#!/usr/bin/env bash
# Checks run on every landing. Each step is counted; a step that cannot run counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

# The function run and the flow are independent, so they run side by side, each on its own share of the cores
signoff_threads=${CI_SIGNOFF_THREADS:-7}
flow_threads=${CI_FLOW_THREADS:-8}
placed=build/flow/5_place.odb
steps=(model_selftest cases_reproduce signoff_function eco_function flow_to_placement signoff_early floorplan_check)

results=build/ci/steps
rm -rf "$results"
mkdir -p "$results"

# A step's output goes to its own log, which is printed whole on the CI's output (descriptor 8) when the step
# ends
exec 8>&1
step() {
  local name=$1
  shift
  echo "=== ci step $name: started" >&8
  local start=$SECONDS
  local verdict=FAIL
  if "$@" > "$results/$name.log" 2>&1; then
    verdict=PASS
  fi
  local seconds=$((SECONDS - start))
  echo "$verdict $seconds" > "$results/$name.result"
  {
    flock 9
    echo "=== ci step: $name"
    cat "$results/$name.log"
    echo "=== ci step $name: $verdict ($seconds s)"
  } 9> "$results/print.lock" >&8
}

# signoff verdicts: PARTIAL and OPEN exit 0, FAIL and ERROR do not
signoff_step() {
  local config=$1
  local out=$2
  local threads=$3
  shift 3
  signoff run "$config" "$@" -j "$threads" --out "$out" 2>&1 | tail -n 60
  return "${PIPESTATUS[0]}"
}

# Release 1.2's patched copy: its model's self-checks, then the same function checks on its configuration
eco_function() {
  make eco-sources || return 1
  python3 build/eco/src/model/selftest.py || return 1
  signoff_step signoff/pscch_dec_eco.toml build/signoff/ci-eco-function "$signoff_threads" \
    --only lock,design,bench,coverage,mutants
}

# The checks of the placed design start only after make place has passed in this run (the stages are stamped
# by content, so make --question, which runs every stamp, would always answer that they are out of date)
after_placement() {
  if [ ! -s "$placed" ]; then
    echo "ci: $placed is missing"
    return 1
  fi
  "$@"
}

# Once placement is written, the shift-mode check of ci-flow, the early sign-off run and the floorplan check
# run together
flow_to_placement() {
  make place NUM_THREADS="$flow_threads" || return 1
  step signoff_early after_placement signoff_step signoff/pscch_dec.toml build/signoff/ci-early "$flow_threads" \
    --early "$placed" &
  step floorplan_check after_placement make check-floorplan &
  make ci-flow NUM_THREADS="$flow_threads"
}

start=$SECONDS

(
  step model_selftest python3 model/selftest.py
  step cases_reproduce bash -c 'rm -rf build/ci/cases && python3 model/gen_cases.py --out build/ci/cases >/dev/null && diff -r -x README.rst -x eco_diff tests/cases build/ci/cases'
) &
(
  step signoff_function signoff_step signoff/pscch_dec.toml build/signoff/ci-function "$signoff_threads" \
    --only lock,design,bench,coverage,mutants
  step eco_function eco_function
) &
(
  step flow_to_placement flow_to_placement
  wait
) &
wait

passed=0
failed=0
failures=()
echo
for name in "${steps[@]}"; do
  if [ -f "$results/$name.result" ]; then
    read -r verdict seconds < "$results/$name.result"
  else
    verdict=FAIL
    seconds=0
    echo "ci: step $name did not run"
  fi
  printf "%-20s %s %6d s\n" "$name" "$verdict" "$seconds"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "wall time $((SECONDS - start)) s"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

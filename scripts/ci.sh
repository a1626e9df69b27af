#!/usr/bin/env bash
# Checks run on every landing. Each step is counted; a step that cannot run counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

# The function run and the flow are independent, so they run side by side, each on its own share of the cores.
# The 1 GHz grade's placement takes the function runs' share once they end.
signoff_threads=${CI_SIGNOFF_THREADS:-7}
flow_threads=${CI_FLOW_THREADS:-8}
grade_threads=${CI_GRADE_THREADS:-$signoff_threads}
placed=build/flow/5_place.odb
grade_placed=build/1ghz/flow/5_place.odb

# Release 1.1's stages run on their release thread count whatever NUM_THREADS says, so each share is also held
# to its own cores by affinity: the function runs and the grade's placement on the first ones, the release flow
# and the grade's early stages on the rest
cores=$(nproc)
share() {
  if [ "$cores" -ge $((signoff_threads + flow_threads)) ]; then
    if [ "$1" = function ]; then
      taskset -cp "0-$((signoff_threads - 1))" "$BASHPID" > /dev/null
    else
      taskset -cp "$signoff_threads-$((cores - 1))" "$BASHPID" > /dev/null
    fi
  fi
}
steps=(model_selftest cases_reproduce release_stamps signoff_function eco_function flow_to_placement signoff_early floorplan_check
  grade_synthesis_to_scan grade_placement grade_signoff_early grade_floorplan_check)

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

# The checks of a placed design start only after its make has passed in this run (the stages are stamped
# by content, so make --question, which runs every stamp, would always answer that they are out of date)
after_placement() {
  local database=$1
  shift
  if [ ! -s "$database" ]; then
    echo "ci: $database is missing"
    return 1
  fi
  "$@"
}

# Once placement is written, the shift-mode check of ci-flow, the early sign-off run and the floorplan check
# run together
flow_to_placement() {
  make place NUM_THREADS="$flow_threads" || return 1
  step signoff_early after_placement "$placed" signoff_step signoff/pscch_dec.toml build/signoff/ci-early \
    "$flow_threads" --early "$placed" &
  step floorplan_check after_placement "$placed" make check-floorplan &
  make ci-flow NUM_THREADS="$flow_threads"
}

# The grade's synthesis, floorplan, power grid and scan flops run on one core, beside the release's own, which
# leave the rest of the flow's share idle for their four minutes. Its placement follows the function runs, on
# their share.
grade_placement() {
  while [ ! -f "$results/grade_synthesis_to_scan.result" ]; do
    sleep 5
  done
  local early_stages
  read -r early_stages _ < "$results/grade_synthesis_to_scan.result"
  if [ "$early_stages" != PASS ]; then
    echo "ci: the grade's stages up to scan failed"
    return 1
  fi
  make 1ghz-place NUM_THREADS="$grade_threads" || return 1
  step grade_signoff_early after_placement "$grade_placed" signoff_step signoff/pscch_dec_1ghz.toml \
    build/1ghz/signoff/ci-early "$grade_threads" --early "$grade_placed" &
  step grade_floorplan_check after_placement "$grade_placed" make 1ghz-check-floorplan &
  make 1ghz-ci-flow NUM_THREADS="$grade_threads"
}

start=$SECONDS

# Release 1.2's patched sources, which the ECO's function run and the grade's synthesis both read, are written
# once before either starts
make eco-sources > "$results/eco_sources.log" 2>&1 || cat "$results/eco_sources.log"

(
  step model_selftest python3 model/selftest.py
  step cases_reproduce bash -c 'rm -rf build/ci/cases && python3 model/gen_cases.py --out build/ci/cases >/dev/null && diff -r -x README.rst -x eco_diff tests/cases build/ci/cases'
  step release_stamps make check-release-stamps
) &
(
  share function
  step signoff_function signoff_step signoff/pscch_dec.toml build/signoff/ci-function "$signoff_threads" \
    --only lock,design,bench,coverage,mutants
  step eco_function eco_function
  step grade_placement grade_placement
  wait
) &
(
  share flow
  step flow_to_placement flow_to_placement
  wait
) &
(
  share flow
  step grade_synthesis_to_scan make 1ghz-scan NUM_THREADS=1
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
  printf "%-24s %s %6d s\n" "$name" "$verdict" "$seconds"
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

#!/usr/bin/env bash
# Checks run on every landing. Each step is counted; a step that cannot run counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== ci step: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci step $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ci step $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# signoff verdicts: PARTIAL and OPEN exit 0, FAIL and ERROR do not
signoff_step() {
  local out=$1
  shift
  signoff run signoff/pscch_dec.toml "$@" -j "$threads" --out "$out" 2>&1 | tail -n 60
  return "${PIPESTATUS[0]}"
}

step model_selftest python3 model/selftest.py
step cases_reproduce bash -c 'rm -rf build/ci/cases && python3 model/gen_cases.py --out build/ci/cases >/dev/null && diff -r -x README.rst tests/cases build/ci/cases'
step signoff_function signoff_step build/signoff/ci-function --only lock,design,bench,coverage,mutants
step flow_to_placement make ci-flow NUM_THREADS="$threads"
step signoff_early signoff_step build/signoff/ci-early --early build/flow/5_place.odb
step floorplan_check make check-floorplan

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

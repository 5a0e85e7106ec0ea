#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -3 "build/ci/$name.log"
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -40 "build/ci/$name.log"
    echo "--- $name FAILED"
  fi
}

regenerate_cases() {
  rm -rf build/ci/cases
  python3 model/gen_cases.py --output build/ci/cases && diff -r tests/cases build/ci/cases
}

# The pilot check's patches are applied to a copy, whose bench, coverage and mutants are judged
# by the ECO's own configuration.
pilot_function() {
  make pilot-source && \
    python3 -m pytest -q build/pilot/src/model && \
    rm -rf build/ci/pilot-cases && python3 build/pilot/src/model/gen_cases.py --output build/ci/pilot-cases && \
    diff -r build/pilot/src/tests/cases build/ci/pilot-cases && \
    signoff run signoff/tabora_rcb_pilot.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci-pilot
}

step model python3 -m pytest -q model
step cases regenerate_cases
step banks python3 model/bank_analysis.py
step function signoff run signoff/tabora_rcb.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci
step pilot-function pilot_function
step flow make ci-flow

[ -z "$failures" ] || echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

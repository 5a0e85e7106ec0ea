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
  python3 model/gen_cases.py --output build/ci/cases && diff -r -x faults -x dft tests/cases build/ci/cases
}

# Both grades are built from the patched copy of the sources, whose model, cases, bench,
# coverage and mutants are judged on their own, the last three by the grade's sign-off
# configuration.
switch_function() {
  make switch-source && \
    python3 -m pytest -q build/switch/src/model && \
    rm -rf build/ci/switch-cases && python3 build/switch/src/model/gen_cases.py --output build/ci/switch-cases && \
    diff -r -x faults -x dft build/switch/src/tests/cases build/ci/switch-cases && \
    signoff run signoff/tabora_rcb.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci
}

# The fast grade's diffs are applied to the patched copy, whose bench, cases and model
# the step holds byte for byte; the copy's model and bench are judged again at the grade's clock.
fast_function() {
  make fast-source GRADE=fast && \
    make fast-source-demo GRADE=fast && \
    python3 -m pytest -q build/fast/src/model && \
    rm -rf build/ci/fast-cases && python3 build/fast/src/model/gen_cases.py --output build/ci/fast-cases && \
    diff -r -x faults -x dft build/fast/src/tests/cases build/ci/fast-cases && \
    signoff run signoff/tabora_rcb_fast.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci-fast
}

step model python3 -m pytest -q model
step cases regenerate_cases
step banks python3 model/bank_analysis.py
step function switch_function
step flow make ci-flow
step fast-function fast_function
step fast-flow make ci-flow GRADE=fast
step dft-tests make dft-tests
step atpg make atpg DFT_STAGE=detail_place DFT_DIR=build/flow/dft-placed
grep -E 'uncollapsed test_coverage|^patterns |^(cpu|wall)_seconds' build/flow/dft-placed/coverage.rpt

[ -z "$failures" ] || echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# steps of the landing check; each runs even if an earlier one failed
# the bench, mutant and coverage runs share the machine with the flow through global placement,
# which needs their cores least
cd "$(dirname "$0")/.."
passed=0
failed=0
mkdir -p build

step() {
  echo "=== $1"
  shift
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
  else
    echo "FAILED: $*"
    failed=$((failed + 1))
  fi
  echo "--- $((SECONDS - start)) s"
}

step "model self-test" python3 tests/test_model.py

signoff run signoff/ulfe.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci \
  >build/ci_signoff.log 2>&1 &
signoff_job=$!
bench_start=$SECONDS

step "flow through global placement" make ci-flow

echo "=== lock, design, bench, mutants, coverage"
if wait $signoff_job; then
  passed=$((passed + 1))
else
  echo "FAILED: signoff run --only lock,design,bench,mutants,coverage"
  failed=$((failed + 1))
fi
cat build/ci_signoff.log
echo "--- $((SECONDS - bench_start)) s from its start, beside the flow"

step "early sign-off on the placed database" signoff run signoff/ulfe.toml --early build/flow/results/asap7/ulfe/sp/3_3_place_gp.odb -j 4

echo "ci: $passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]

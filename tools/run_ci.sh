#!/bin/bash
# steps of the landing check; each runs even if an earlier one failed
cd "$(dirname "$0")/.."
passed=0
failed=0

step() {
  echo "=== $1"
  shift
  if "$@"; then
    passed=$((passed + 1))
  else
    echo "FAILED: $*"
    failed=$((failed + 1))
  fi
}

step "model self-test" python3 tests/test_model.py
step "lock, design, bench, mutants" signoff run signoff/ulfe.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci
step "flow through global placement" make ci-flow
step "early sign-off on the placed database" signoff run signoff/ulfe.toml --early build/flow/results/asap7/ulfe/sp/3_3_place_gp.odb -j 4

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

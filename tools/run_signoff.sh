#!/bin/bash
# the full sign-off of the routed macro: the command itself and, beside it, the project's own
# checks of what it does not measure; each step runs even if an earlier one failed
cd "$(dirname "$0")/.."
variant=${FLOW_VARIANT:-sp}
results=build/flow/results/asap7/ulfe/$variant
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

# the project's checks run beside the command, which leaves them three cores, and report after it
project_checks() {
  step "scan shift on the routed netlist" tools/scan_shift/run.sh --chains $results/scan_chains.txt $results/6_final.v
  step "four-state reset on the RTL" tools/xcheck/run.sh rtl
  step "four-state reset on the routed netlist" tools/xcheck/run.sh $results/6_final.v
  step "clock insertion and skew at both corners" make --no-print-directory FLOW_VARIANT=$variant check-clock-tree
  step "outline, aspect and utilization" make --no-print-directory FLOW_VARIANT=$variant check-outline
  step "threshold voltage share" make --no-print-directory FLOW_VARIANT=$variant check-vt-share
  step "slices on the final database" make --no-print-directory FLOW_VARIANT=$variant check-slices
  step "hand-off views against the routed database" make --no-print-directory FLOW_VARIANT=$variant check-views
  echo "checks: $passed passed, $failed failed"
}
mkdir -p build
checks_log=build/signoff_checks_$variant.log
project_checks >"$checks_log" 2>&1 &
checks_job=$!

# SIGNOFF_ARGS adds options, such as --record for the run whose figures the README gives
step "signoff, every check" signoff run signoff/ulfe.toml -D variant=$variant -j 12 ${SIGNOFF_ARGS:-}

wait $checks_job
cat "$checks_log"
counts=$(tail -n 1 "$checks_log")
if [[ ! $counts =~ ^checks:\ ([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
  echo "FAILED: the project's checks gave no count"
  failed=$((failed + 1))
else
  passed=$((passed + BASH_REMATCH[1]))
  failed=$((failed + BASH_REMATCH[2]))
fi

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh    checks run on every landing
# ------------------------------------------------------------------
set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

# Sign-off verdicts other than PASS, OPEN and PARTIAL exit non-zero
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

mkdir -p build/ci

# Function
step function signoff_step build/ci/function.log signoff/kv_gather.toml \
  --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out build/ci/function

# Four-state reset check, and the own target checks on their faulty cases
step xcheck make xcheck
step target-check-faults make power-checks-faults

# Flow through global placement, with the own floorplan and scan checks
step flow make flow-ci

# Constraints and taps on the placed database
step early signoff_step build/ci/early.log signoff/kv_gather.toml \
  --early "$(make -s placed-odb)" --out build/ci/early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

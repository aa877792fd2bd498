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
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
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

flow_variant=${CI_FLOW_VARIANT:-ci}

mkdir -p build/ci

# The function checks run beside the flow. Sign-off's simulations are
# pinned at four jobs and the flow at its own eight threads.
(
  step function signoff_step build/ci/function.log signoff/kv_gather.toml \
    --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" -j 4 --out build/ci/function

  # Four-state reset check, and the own target checks on their faulty cases
  step xcheck make xcheck
  step target-check-faults make power-checks-faults
  step drc-windows-cases make drc-windows-cases

  # The bench at 32 lanes, and its deliberate failure
  step bench-lanes make bench-lanes

  echo "$passed ${failures[*]:-}" > build/ci/side.result
) > build/ci/side.log 2>&1 &
side=$!

# Flow through global placement, with the own floorplan, scan and reset
# checks. The CI variant places without the timing-driven and
# routability-driven passes (flow/ci.mk).
step flow make flow-ci FLOW_VARIANT="$flow_variant"

if wait "$side" && [ -s build/ci/side.result ]; then
  read -r side_passed side_failures < build/ci/side.result
else
  side_passed=0
  side_failures="function-side"
fi
cat build/ci/side.log
passed=$((passed + side_passed))
for name in $side_failures; do
  failed=$((failed + 1))
  failures+=("$name")
done

# Constraints and taps on the placed database
step early signoff_step build/ci/early.log signoff/kv_gather.toml \
  --early "$(make -s placed-odb FLOW_VARIANT="$flow_variant")" --out build/ci/early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

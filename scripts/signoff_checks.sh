#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff_checks.sh    sign-off and own checks of a routed variant
# ------------------------------------------------------------------
set -uo pipefail

variant=${1:?usage: $0 VARIANT}
results=build/flow/results/asap7/kv_gather/$variant
jobs=${SIGNOFF_JOBS:-8}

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

# Only SIGNOFF PASS counts. With a record committed (runs/signoff.csv),
# sign-off runs with --release: every check, nothing open, and the
# figures within the record's tolerance. Without one, or with
# SIGNOFF_MODE=record after a change to the design, it runs with
# --record and writes the record, which is then committed and followed
# by make release (sign-off refuses the two flags together). Sign-off
# runs in the background beside the own checks, which read the same
# database and write elsewhere in build/ (release run 16: sign-off
# peaked at 27 GB, the own checks at 14 GB).
if [ -z "${SIGNOFF_MODE:-}" ]; then
  if [ -s runs/signoff.csv ]; then SIGNOFF_MODE=release; else SIGNOFF_MODE=record; fi
fi
case "$SIGNOFF_MODE" in
  release|record) ;;
  *) echo "signoff_checks: SIGNOFF_MODE must be release or record, not $SIGNOFF_MODE"; exit 1 ;;
esac

signoff_full() {
  local log=build/signoff/full.log
  mkdir -p build/signoff
  signoff run signoff/kv_gather.toml -D variant="$variant" --"$SIGNOFF_MODE" -j "$jobs" \
    --out build/signoff/full > "$log" 2>&1
  local status=$?
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF PASS' "$log"
}

for file in 6_final.odb 6_final.spef 6_final.gds 1_2_yosys.v; do
  if [ ! -s "$results/$file" ]; then
    echo "signoff_checks: $results/$file is missing"
    exit 1
  fi
done

mkdir -p build/signoff
rm -f build/signoff/full.status
echo "=== signoff: --$SIGNOFF_MODE started in the background, log build/signoff/full.log"
( signoff_full; echo $? > build/signoff/full.status ) &
signoff_pid=$!

step xcheck make xcheck
step scan-sim env FLOW_VARIANT="$variant" make scan-sim
step utilization make flow-check
step clock-insertion make clock-insertion CLOCK_INSERTION_DB="$results/6_final.odb"
step power make power-checks POWER_RESULTS="$results"
step views make views-check

# A sign-off that ended without a status is a failure.
signoff_done() {
  wait "$signoff_pid"
  cat build/signoff/full.log
  [ -s build/signoff/full.status ] && [ "$(cat build/signoff/full.status)" -eq 0 ]
}
step signoff signoff_done

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

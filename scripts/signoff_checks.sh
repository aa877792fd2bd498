#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff_checks.sh    sign-off and own checks of a routed variant
# ------------------------------------------------------------------
set -uo pipefail

# The own checks run on VARIANT's database. Sign-off judges it under
# CONFIG, and each further CONFIG=VARIANT pair after it, one run after the
# other.
variant=${1:?usage: $0 VARIANT [CONFIG [CONFIG=VARIANT ...]]}
config=${2:-signoff/kv_gather.toml}
shift $(( $# < 2 ? $# : 2 ))
judged=("$config=$variant" "$@")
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

# Only SIGNOFF PASS counts. With a record committed for a configuration
# (its rows in runs/signoff.csv), sign-off runs with --release: every
# check, nothing open, and the figures within the record's tolerance.
# Without one, or with SIGNOFF_RUN=record after a change to the design,
# it runs with --record and writes the record, which is then committed
# and followed by make release (sign-off refuses the two flags together).
# Sign-off runs in the background beside the own checks, which read the
# same database and write elsewhere in build/ (release run 16: sign-off
# peaked at 27 GB, the own checks at 14 GB).
# The constraints read SIGNOFF_MODE as the timing mode (func or shift), so
# the sign-off run's choice has a name of its own.
if [ -n "${SIGNOFF_RUN:-}" ]; then
  case "$SIGNOFF_RUN" in
    release|record) ;;
    *) echo "signoff_checks: SIGNOFF_RUN must be release or record, not $SIGNOFF_RUN"; exit 1 ;;
  esac
fi

signoff_one() {
  local config=$1 judged_variant=$2
  local name mode log
  name=$(basename "$config" .toml)
  log=build/signoff/$name.log
  mode=${SIGNOFF_RUN:-}
  if [ -z "$mode" ]; then
    if grep -q "^$name," runs/signoff.csv 2>/dev/null; then mode=release; else mode=record; fi
  fi
  echo "=== signoff $name: --$mode on $judged_variant, log $log"
  signoff run "$config" -D variant="$judged_variant" --"$mode" -j "$jobs" \
    --out "build/signoff/$name" > "$log" 2>&1
  local status=$?
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF PASS' "$log"
}

signoff_full() {
  local failed=0 pair
  for pair in "${judged[@]}"; do
    signoff_one "${pair%%=*}" "${pair#*=}" || failed=1
  done
  return $failed
}

for file in 6_final.odb 6_final.spef 6_final.gds 1_2_yosys.v; do
  if [ ! -s "$results/$file" ]; then
    echo "signoff_checks: $results/$file is missing"
    exit 1
  fi
done

mkdir -p build/signoff
rm -f build/signoff/full.status
echo "=== signoff: ${judged[*]} started in the background"
( signoff_full; echo $? > build/signoff/full.status ) &
signoff_pid=$!

step xcheck make "${XCHECK_TARGET:-xcheck}"
step scan-sim env FLOW_VARIANT="$variant" make scan-sim
step utilization make flow-check
step clock-insertion make clock-insertion CLOCK_INSERTION_DB="$results/6_final.odb"
step power make power-checks POWER_RESULTS="$results"
step views make views-check

# A sign-off that ended without a status is a failure.
signoff_done() {
  local pair
  wait "$signoff_pid"
  for pair in "${judged[@]}"; do
    cat "build/signoff/$(basename "${pair%%=*}" .toml).log"
  done
  [ -s build/signoff/full.status ] && [ "$(cat build/signoff/full.status)" -eq 0 ]
}
step signoff signoff_done

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

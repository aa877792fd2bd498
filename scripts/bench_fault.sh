#!/usr/bin/env bash
# ------------------------------------------------------------------
# bench_fault.sh    testbench run on a deliberately broken copy
# ------------------------------------------------------------------
#
# Usage: scripts/bench_fault.sh --expect-fail PATCH RUN TEXT
#
# The patch is applied to a copy of the sources under the output folder,
# and the bench runs there through the sign-off command. The step passes
# only if run RUN (for example test=special) fails with a BENCH FAIL or
# failed-assertion line that contains TEXT. OUT sets the output folder (default build/bench_fault),
# JOBS the simulations run at once (default 4).
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)

if [ "${1:-}" != "--expect-fail" ] || [ $# -ne 4 ]; then
  echo "usage: $0 --expect-fail PATCH RUN TEXT" >&2
  exit 2
fi
patch_file=$(realpath "$2")
run=$3
text=$4

out=${OUT:-build/bench_fault}/$(basename "$patch_file" .patch)
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

src=$out/src
mkdir -p "$src/flow"
cp -r "$root/design.json" "$root/doc" "$root/rtl" "$root/sim" "$root/tb" "$root/signoff" "$src/"
cp -r "$root/flow/config.mk" "$root/flow/constraints" "$src/flow/"
patch -d "$src" -p1 --quiet < "$patch_file"

# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------

status=0
(cd "$src" && signoff run signoff/kv_gather.toml --only design,bench --out "$out/signoff" -j "${JOBS:-4}") \
  > "$out/signoff.log" 2>&1 || status=$?

log=$out/signoff/bench/run.$run.log
if [ ! -f "$log" ]; then
  tail -20 "$out/signoff.log"
  echo "no log of run $run (sign-off exit $status), see $out/signoff.log"
  exit 1
fi
# A failed RTL assertion stops the run with its own line instead
grep -m1 -E '^BENCH FAIL|Assertion failed' "$log" || true

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if grep -E '^BENCH FAIL|Assertion failed' "$log" | grep -qF -- "$text"; then
  echo "expected failure seen with $(basename "$patch_file") in $run"
else
  echo "$run did not fail with '$text' under $(basename "$patch_file"), see $log"
  exit 1
fi

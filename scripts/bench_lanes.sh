#!/usr/bin/env bash
# ------------------------------------------------------------------
# bench_lanes.sh    testbench run on a 32-lane copy of the RTL
# ------------------------------------------------------------------
#
# Usage: scripts/bench_lanes.sh [--expect-fail PATCH TEXT]
#
# The bench is built from a copy of the sources with the package's LANES
# set to 32 and run once with +test=workload_clash. The step passes on a
# last line BENCH PASS with no failure line. With --expect-fail the patch
# is applied to the copy first, and the step passes only if a BENCH FAIL
# or failed-assertion line contains TEXT. OUT sets the output folder
# (default build/bench_lanes), RUN the plusargs and LANES the lane count.
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)

patch_file=""
text=""
if [ "${1:-}" = "--expect-fail" ] && [ $# -eq 3 ]; then
  patch_file=$(realpath "$2")
  text=$3
elif [ $# -ne 0 ]; then
  echo "usage: $0 [--expect-fail PATCH TEXT]" >&2
  exit 2
fi

lanes=${LANES:-32}
run=${RUN:-+test=workload_clash}

for tool in verilator python3 patch timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "BENCH_LANES FAIL $tool not found"
    exit 1
  fi
done

copy=rtl
if [ -n "$patch_file" ]; then
  copy=$(basename "$patch_file" .patch)
fi
out=${OUT:-build/bench_lanes}/$copy
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

src=$out/src
mkdir -p "$src/signoff"
cp -r "$root/design.json" "$root/rtl" "$root/sim" "$root/tb" "$src/"
cp "$root/signoff/kv_gather.toml" "$src/signoff/"
if [ -n "$patch_file" ] && ! patch -d "$src" -p1 --quiet < "$patch_file"; then
  echo "BENCH_LANES FAIL $(basename "$patch_file") does not apply"
  exit 1
fi

sed -i -E "s/^( *localparam int LANES = )[0-9]+;/\1$lanes;/" "$src/rtl/kvg_pkg.sv"
if ! grep -qE "^ *localparam int LANES = $lanes;" "$src/rtl/kvg_pkg.sv"; then
  echo "BENCH_LANES FAIL no LANES localparam to set in rtl/kvg_pkg.sv"
  exit 1
fi

# RTL and bench files from design.json, macro models from the sign-off
# configuration's [[macro]] entries for the macros that design.json names
python3 - "$src" > "$out/files.txt" <<'EOF'
import json, sys, tomllib
src = sys.argv[1]
design = json.load(open(f"{src}/design.json"))
config = tomllib.load(open(f"{src}/signoff/kv_gather.toml", "rb"))
models = {m["name"]: m["model"] for m in config.get("macro", [])}
missing = [name for name in design["macros"] if name not in models]
if missing:
    sys.exit(f"no [[macro]] model for {', '.join(missing)}")
for name in design["macros"]:
    print("\n".join(models[name]))
print("\n".join(design["files"]))
print("\n".join(design["bench"]["files"]))
print("top " + design["bench"]["top"])
print("period " + str(design["clocks"][0]["period_ns"]))
EOF
mapfile -t sources < <(grep -v '^top \|^period ' "$out/files.txt")
top=$(sed -n 's/^top //p' "$out/files.txt")
period=$(sed -n 's/^period //p' "$out/files.txt")

# Clock-gate cell: a latch transparent while CLK is low, as in the kit
icg_model=$out/icg_model.sv
cat > "$icg_model" <<'EOF'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------

cd "$src"
status=0
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j 2 \
  --Mdir "$out/obj" --top-module "$top" -o bench \
  "$icg_model" "${sources[@]}" > "$out/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  grep -E '%Error' "$out/build.log" | head -20 || true
  echo "BENCH_LANES FAIL build error (exit $status), see $out/build.log"
  exit 1
fi

start=$SECONDS
read -r -a plusargs <<< "$run"
timeout 900 "$out/obj/bench" +verilator+seed+1 "${plusargs[@]}" +period_ns="$period" \
  > "$out/run.log" 2>&1 || status=$?
cd "$root"
grep -E '^(FIGURE|NOTE|BENCH)' "$out/run.log" || true
echo "$run at $lanes lanes: $((SECONDS - start)) s"

if [ "$status" -eq 124 ] || [ "$status" -gt 128 ]; then
  echo "BENCH_LANES FAIL run stopped by a time-out or a signal (exit $status), see $out/run.log"
  exit 1
fi

last=$(grep -vE '^(- |$)' "$out/run.log" | tail -1 || true)
failures=$(grep -E '^BENCH FAIL|Assertion failed|^%Error|^\[[0-9]+\] %Error' "$out/run.log" || true)

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if [ -z "$patch_file" ]; then
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$failures" ]; then
    echo "$run passes at $lanes lanes"
  else
    echo "BENCH_LANES FAIL $run at $lanes lanes (exit $status, last line '$last'), see $out/run.log"
    exit 1
  fi
elif [ -n "$failures" ] && grep -qF -- "$text" <<< "$failures"; then
  echo "expected failure seen with $(basename "$patch_file") in $run at $lanes lanes"
else
  echo "$run at $lanes lanes did not fail with '$text' under $(basename "$patch_file"), see $out/run.log"
  exit 1
fi

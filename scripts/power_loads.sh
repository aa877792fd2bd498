#!/usr/bin/env bash
# ------------------------------------------------------------------
# power_loads.sh    standard-cell power at idle and quarter load
# ------------------------------------------------------------------
#
# Usage: scripts/power_loads.sh NETLIST|DATABASE [SPEF]
#
# NETLIST is a Verilog netlist of kv_gather, DATABASE an OpenROAD .odb whose
# netlist is written out first. OUT sets the output folder (default
# build/power/loads). The check passes when the idle and quarter runs stay
# within their share of the workload run's standard-cell power.
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)

fail() {
  echo "POWER FAIL $*"
  exit 1
}

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 NETLIST|DATABASE [SPEF]" >&2
  exit 2
fi
design=$1
spef=${2:-}
[ -f "$design" ] || fail "design file $design not found"
design=$(realpath "$design")
if [ -n "$spef" ]; then
  [ -f "$spef" ] || fail "parasitics file $spef not found"
  spef=$(realpath "$spef")
fi

out=${OUT:-build/power/loads}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Limits of the specification, in percent of the workload run
idle_limit_pct=15
quarter_limit_pct=40
loads=(workload idle quarter)

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

platform=$FLOW_HOME/platforms/asap7
sdc=$root/flow/constraints/kv_gather.sdc
[ -f "$sdc" ] || fail "constraints $sdc not found"

read_design_json() {
  python3 -c "import json, sys; d = json.load(open('design.json')); print(eval(sys.argv[1]))" "$1"
}
mapfile -t bench_files < <(read_design_json '"\n".join(d["bench"]["files"])')
mapfile -t macros < <(read_design_json '"\n".join(d["macros"])')
period_ns=$(read_design_json 'd["clocks"][0]["period_ns"]')

# Typical corner of every Vt in the flow, and the macros' only view
cell_libs=()
for vt in LVT RVT SLVT; do
  for family in AO INVBUF OA SIMPLE SEQ; do
    found=("$platform"/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*)
    [ -f "${found[0]}" ] || fail "no TT Liberty for $family $vt"
    cell_libs+=("${found[0]}")
  done
done
macro_libs=()
macro_models=()
for macro in "${macros[@]}"; do
  [ -f "$platform/lib/NLDM/$macro.lib" ] || fail "no Liberty for macro $macro"
  [ -f "$root/sim/$macro.sv" ] || fail "no simulation model sim/$macro.sv"
  macro_libs+=("$platform/lib/NLDM/$macro.lib")
  macro_models+=("$root/sim/$macro.sv")
done
for file in "${bench_files[@]}"; do
  [ -f "$file" ] || fail "bench file $file not found"
done

# Macro power as the limits state it for the IR analysis
limits=$root/signoff/kv_gather.limits.toml
[ -f "$limits" ] || fail "limits $limits not found"
declare -A macro_limit_mw
for macro in "${macros[@]}"; do
  macro_limit_mw[$macro]=$(python3 -c "import sys, tomllib; print(tomllib.load(open(sys.argv[1], 'rb'))['power']['macro_mw'][sys.argv[2]])" \
    "$limits" "$macro" 2>/dev/null) || fail "no macro_mw for $macro in $limits"
done

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

netlist=$design
if [[ $design == *.odb ]]; then
  netlist=$out/netlist.v
  KVG_DB=$design KVG_NETLIST_OUT=$netlist \
    openroad -no_init -no_splash -exit scripts/power_netlist.tcl > "$out/netlist.log" 2>&1 \
    || fail "netlist not written from $design, see $out/netlist.log"
fi
grep -q '^module kv_gather *(' "$netlist" || fail "no module kv_gather in $netlist"

macros_limits_mw=0
for macro in "${macros[@]}"; do
  count=$(grep -c "^ *$macro " "$netlist" || true)
  macros_limits_mw=$(python3 -c "import sys; print(float(sys.argv[1]) + int(sys.argv[2]) * float(sys.argv[3]))" \
    "$macros_limits_mw" "$count" "${macro_limit_mw[$macro]}")
done

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# Yosys turns each Liberty function into a model. It skips the clock gates,
# whose state table it cannot read, so they are written here.
models=$out/cells.v
yosys -q -l "$out/models.log" \
  -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${cell_libs[@]}") write_verilog -noattr $models" \
  || fail "cell models not written, see $out/models.log"
zcat -f "${cell_libs[@]}" | grep -o 'cell *( *ICG[A-Za-z0-9_]*' | sed 's/cell *( *//' | sort -u \
  | while read -r cell; do
  cat <<EOF
module $cell (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done >> "$models"

missing=$(comm -23 \
  <(grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "$netlist" | tr -d ' ' | sort -u) \
  <(grep -oE '^module [A-Za-z0-9_]+' "$models" | cut -d' ' -f2 | sort -u))
[ -z "$missing" ] || fail "no model for cells: $(echo $missing)"

# ------------------------------------------------------------------
# Gate-level bench
# ------------------------------------------------------------------

# The dump keeps the dut only, not the bench's own variables and models
sim=$out/sim
mkdir -p "$sim"
cat > "$sim/trace.vlt" <<'EOF'
`verilator_config
tracing_off -scope "kv_gather_tb" -levels 1
tracing_off -scope "kv_gather_tb.memory*"
tracing_off -scope "kv_gather_tb.power_window*"
tracing_off -scope "kv_gather_tb.lane_isolation*"
tracing_off -scope "kvg_ref_model*"
EOF

# The bench expects scan_out low in functional mode, as the RTL ties it.
# In a scan-stitched netlist the chains end there and toggle with the data,
# so a shell shows the bench zeros and runs the netlist inside it as core.
sim_netlist=$sim/netlist.v
sed 's/^module kv_gather *(/module kv_gather_netlist(/' "$netlist" > "$sim_netlist"
python3 scripts/power_shell.py "$sim_netlist" scan_out > "$sim/shell.v" \
  || fail "no shell written around $netlist"

# Lane input toggles split by whether the lane's result is consumed
python3 scripts/lane_isolation.py monitor "$sim_netlist" > "$sim/lane_isolation.sv" \
  || fail "no lane isolation monitor for $netlist: $(tail -1 "$sim/lane_isolation.sv")"

sources=("$sim/trace.vlt" "${bench_files[@]/#/$root/}" "${macro_models[@]}" "$models" "$sim_netlist"
         "$sim/shell.v" "$root/scripts/kvg_power_window.sv" "$sim/lane_isolation.sv")
stamp=$(cat "${sources[@]}" | sha256sum | cut -d' ' -f1)
if [ ! -x "$sim/obj/Vbench" ] || [ "$(cat "$sim/stamp" 2>/dev/null)" != "$stamp" ]; then
  echo "building the gate-level bench in $sim"
  rm -rf "$sim/obj"
  start=$SECONDS
  verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module kv_gather_tb -Mdir "$sim/obj" -o Vbench -j 4 --threads 1 \
    "${sources[@]}" > "$sim/build.log" 2>&1 \
    || fail "gate-level bench did not build, see $sim/build.log"
  echo "$stamp" > "$sim/stamp"
  echo "built in $((SECONDS - start)) s"
fi

# Runs
start=$SECONDS
for load in "${loads[@]}"; do
  rm -f "$out/$load.saif"
  "$sim/obj/Vbench" "+test=$load" "+saif=$out/$load.raw.saif" "+period_ns=$period_ns" \
    > "$out/$load.log" 2>&1 &
done
wait
echo "simulated in $((SECONDS - start)) s"

for load in "${loads[@]}"; do
  log=$out/$load.log
  grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log" \
    || fail "$load run did not pass on the netlist, see $log"
  window_start=$(awk '/^POWER window_start_ps/ { print $3 }' "$log")
  [ -n "$window_start" ] || fail "$load run printed no window start"
  [ -s "$out/$load.raw.saif" ] || fail "$load run wrote no activity"

  # Verilator counts the duration and the low time from time zero. Scopes
  # beside the bench are dropped, and so are instances whose names hold a
  # '/', which OpenSTA cannot parse: their pins get propagated activity.
  awk -v start="$window_start" -v load="$load" '
    skip {
      depth += gsub(/\(/, "(") - gsub(/\)/, ")")
      if (depth <= 0) skip = 0
      next
    }
    /^ \(INSTANCE / && $2 != "kv_gather_tb" || /^ *\(INSTANCE [^ ]*\// {
      skip = 1
      depth = gsub(/\(/, "(") - gsub(/\)/, ")")
      if ($0 ~ /\//) dropped++
      next
    }
    END { if (dropped) printf "%s: %d instances with a slash in their names left out of the activity\n", load, dropped > "/dev/stderr" }
    /^\(DURATION / { sub(/\)$/, "", $2); print "(DURATION " $2 - start ")"; next }
    / \(T0 [0-9]+\)/ {
      match($0, / \(T0 [0-9]+\)/)
      low = substr($0, RSTART + 5, RLENGTH - 6) - start
      if (low < 0) low = 0
      $0 = substr($0, 1, RSTART - 1) " (T0 " low ")" substr($0, RSTART + RLENGTH)
    }
    { print }' "$out/$load.raw.saif" > "$out/$load.saif"
  rm -f "$out/$load.raw.saif"
done

# ------------------------------------------------------------------
# Power at the typical corner
# ------------------------------------------------------------------

start=$SECONDS
for load in "${loads[@]}"; do
  KVG_LIBS="${cell_libs[*]} ${macro_libs[*]}" KVG_NETLIST=$netlist KVG_SPEF=$spef KVG_SDC=$sdc \
    KVG_SAIF=$out/$load.saif KVG_SCOPE=kv_gather_tb/dut/core KVG_LOAD=$load KVG_INSTANCES=$out/$load.instances.tsv \
    sta -no_init -no_splash -threads 1 -exit scripts/power_report.tcl > "$out/$load.power.log" 2>&1 &
done
wait
echo "power analysed in $((SECONDS - start)) s"

# Pins that the dump misses would fall back to default activity
min_annotated_pct=95
for load in "${loads[@]}"; do
  line=$(grep "^POWER $load " "$out/$load.power.log" || true)
  [ -n "$line" ] || fail "no power figure for $load, see $out/$load.power.log"
  read -r _ _ total_mw macro_mw cell annotated_pct <<< "$line"
  echo "$load: total $total_mw mW, macros $macro_mw mW, standard cells $cell mW, activity on $annotated_pct% of pins"
  python3 -c "import sys; sys.exit(float(sys.argv[1]) < float(sys.argv[2]))" "$annotated_pct" "$min_annotated_pct" \
    || fail "$load activity reaches only $annotated_pct% of pins, below $min_annotated_pct%"
done

# ------------------------------------------------------------------
# Operand isolation
# ------------------------------------------------------------------

python3 scripts/lane_isolation.py report "$out/quarter.log" | tee "$out/isolation.txt"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

python3 - "$out" "$idle_limit_pct" "$quarter_limit_pct" "$macros_limits_mw" "${loads[@]}" <<'EOF'
import re
import sys

out = sys.argv[1]
idle_limit, quarter_limit, macros_limits = map(float, sys.argv[2:5])
loads = sys.argv[5:]
classes = ["clock_tree", "clock_gates", "flops", "combinational"]

split = {}
for load in loads:
    text = open(f"{out}/{load}.power.log").read()
    split[load] = {name: float(mw) for name, mw in
                   re.findall(rf"^POWER_CLASS {load} (\w+) ([0-9.]+) [0-9]+$", text, re.M)}
    missing = [name for name in classes + ["macros"] if name not in split[load]]
    if missing:
        print(f"POWER FAIL no {', '.join(missing)} power for {load}, see {out}/{load}.power.log")
        sys.exit(1)
    split[load]["cells"] = sum(split[load][name] for name in classes)

workload = split["workload"]["cells"]
if workload <= 0.0:
    print("POWER FAIL workload power is not positive")
    sys.exit(1)

limits = {"workload": None, "idle": idle_limit, "quarter": quarter_limit}
lines = [f"{'load':<10}" + "".join(f"{name:>15}" for name in classes)
         + f"{'cells_mw':>10}{'pct':>8}{'limit':>8}{'macros_limits':>15}{'macros_lib':>12}  verdict"]
failed = False
for load in loads:
    row = split[load]
    share = 100.0 * row["cells"] / workload
    limit = limits[load]
    verdict = ""
    limit_text = f"{'':>8}"
    if limit is not None:
        verdict = "PASS" if share <= limit else "FAIL"
        failed |= verdict == "FAIL"
        limit_text = f"{limit:>8.1f}"
    line = f"{load:<10}" + "".join(f"{row[name]:>15.3f}" for name in classes) \
        + f"{row['cells']:>10.3f}{share:>8.1f}{limit_text}{macros_limits:>15.3f}{row['macros']:>12.3f}  {verdict}"
    lines.append(line.rstrip())
text = "\n".join(lines)
print(text)
open(f"{out}/summary.txt", "w").write(text + "\n")
print("POWER FAIL" if failed else "POWER PASS")
sys.exit(1 if failed else 0)
EOF

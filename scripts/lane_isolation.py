#!/usr/bin/env python3
# ------------------------------------------------------------------
# lane_isolation.py    lane input toggles against result use
# ------------------------------------------------------------------
"""Usage: lane_isolation.py monitor NETLIST
       lane_isolation.py report LOG

monitor writes a bench module that counts, on the gate-level netlist, the
toggles of every lane's input registers (code, scale and the valid and INT4
flags) in cycles where the lane takes a token whose result goes to the tile
buffer (its group's drain flag and its mask bit set) and in all other cycles.
report reads those counts from a bench log and gives the toggle rates.
"""

import re
import sys

SCOPE = "kv_gather_tb.dut.core"
GROUPS = {"code": 8, "scale": 16, "flags": 2}

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
LANE = re.compile(r"^\\u_assemble\.u_lanes\.g_group\[(\d+)\]\.g_lane\[(\d+)\]\.u_lane\.(\w+?)(?:\[(\d+)\])?_reg$")
DRAIN = re.compile(r"^\\u_assemble\.u_lanes\.g_group\[(\d+)\]\.drain_reg$")
MASK = re.compile(r"^\\u_assemble\.u_lanes\.g_group\[(\d+)\]\.mask\[(\d+)\]_reg$")


def fail(message):
    print(f"ISOLATION FAIL {message}")
    sys.exit(1)


def reference(pins, name):
    """Flop output as a hierarchical expression that reads the stored bit."""
    if "Q" in pins:
        net, invert = pins["Q"], ""
    elif "QN" in pins:
        net, invert = pins["QN"], "!"
    else:
        fail(f"flop {name} has neither Q nor QN connected")
    if net.startswith("\\"):
        net = net.rstrip() + " "
    return f"{invert}{SCOPE}.{net}"


# ------------------------------------------------------------------
# Monitor from the netlist
# ------------------------------------------------------------------

def monitor(netlist_file):
    try:
        text = open(netlist_file).read()
    except OSError as error:
        fail(f"netlist {netlist_file} not readable: {error.strerror}")

    lanes = {}
    drains = {}
    masks = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        if match := DRAIN.match(name):
            drains[int(match[1])] = reference(pins, name)
        elif match := MASK.match(name):
            masks[(int(match[1]), int(match[2]))] = reference(pins, name)
        elif match := LANE.match(name):
            group, index, register, bit = int(match[1]), int(match[2]), match[3], match[4]
            lane = lanes.setdefault((group, index), {"code": {}, "scale": {}, "flags": {}})
            if register == "code_q":
                lane["code"][int(bit)] = reference(pins, name)
            elif register == "scale_q":
                lane["scale"][int(bit)] = reference(pins, name)
            elif register in ("valid_q", "int4_q"):
                lane["flags"][register] = reference(pins, name)
            elif register == "token_valid":
                masks[(group, index)] = reference(pins, name)

    if not lanes:
        fail(f"no lane input registers in {netlist_file}")
    for (group, index), lane in sorted(lanes.items()):
        for kind, width in GROUPS.items():
            if len(lane[kind]) != width:
                fail(f"lane {group}.{index} has {len(lane[kind])} {kind} register bits, not {width}")
        if group not in drains:
            fail(f"no drain flop for lane group {group}")
        if (group, index) not in masks:
            fail(f"no mask flop for lane {group}.{index}")

    count = len(lanes)
    lines = ["module kvg_lane_isolation;", "",
             f"  logic [{count - 1}:0] consumed;"]
    for kind, width in GROUPS.items():
        lines.append(f"  logic [{count - 1}:0][{width - 1}:0] {kind};")
    lines.append("")
    for lane_number, ((group, index), lane) in enumerate(sorted(lanes.items())):
        lines.append(f"  assign consumed[{lane_number}] = {drains[group]} && {masks[(group, index)]};")
        for kind in GROUPS:
            bits = [lane[kind][key] for key in sorted(lane[kind], reverse=True)]
            lines.append(f"  assign {kind}[{lane_number}] = {{{', '.join(bits)}}};")
    lines.append("")
    lines.append(MONITOR_BODY.replace("LANES", str(count)))
    lines.append("bind kv_gather_tb kvg_lane_isolation lane_isolation ();")
    return "\n".join(lines)


# Counts open with the power window at the first release of the core reset.
# Each edge's toggles go to the state of the cycle before it, whose enables
# loaded the registers.
MONITOR_BODY = """\
  logic                 counting = 1'b0;
  logic [LANES-1:0]         consumed_before;
  logic [LANES-1:0][7:0]    code_before;
  logic [LANES-1:0][15:0]   scale_before;
  logic [LANES-1:0][1:0]    flags_before;
  longint               lane_cycles [2];
  longint               code_toggles [2];
  longint               scale_toggles [2];
  longint               flags_toggles [2];

  initial begin
    lane_cycles   = '{0, 0};
    code_toggles  = '{0, 0};
    scale_toggles = '{0, 0};
    flags_toggles = '{0, 0};
    @(negedge kv_gather_tb.rst_n);
    @(posedge kv_gather_tb.rst_n);
    @(negedge kv_gather_tb.clk);
    consumed_before = consumed;
    code_before     = code;
    scale_before    = scale;
    flags_before    = flags;
    counting        = 1'b1;
  end

  always @(negedge kv_gather_tb.clk) begin
    if (counting) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int used;
        used = consumed_before[lane] ? 1 : 0;
        lane_cycles[used]   += 1;
        code_toggles[used]  += $countones(code[lane] ^ code_before[lane]);
        scale_toggles[used] += $countones(scale[lane] ^ scale_before[lane]);
        flags_toggles[used] += $countones(flags[lane] ^ flags_before[lane]);
      end
      consumed_before = consumed;
      code_before     = code;
      scale_before    = scale;
      flags_before    = flags;
    end
  end

  final begin
    $display("ISOLATION lanes %0d", LANES);
    $display("ISOLATION consumed cycles %0d code %0d scale %0d flags %0d",
             lane_cycles[1], code_toggles[1], scale_toggles[1], flags_toggles[1]);
    $display("ISOLATION unused cycles %0d code %0d scale %0d flags %0d",
             lane_cycles[0], code_toggles[0], scale_toggles[0], flags_toggles[0]);
  end

endmodule
"""


# ------------------------------------------------------------------
# Rates from a bench log
# ------------------------------------------------------------------

def report(log_file):
    try:
        text = open(log_file).read()
    except OSError as error:
        fail(f"bench log {log_file} not readable: {error.strerror}")

    counts = {}
    for state, cycles, code, scale, flags in re.findall(
            r"^ISOLATION (consumed|unused) cycles (\d+) code (\d+) scale (\d+) flags (\d+)$", text, re.M):
        counts[state] = {"cycles": int(cycles), "code": int(code), "scale": int(scale), "flags": int(flags)}
    lanes = re.search(r"^ISOLATION lanes (\d+)$", text, re.M)
    if lanes is None or set(counts) != {"consumed", "unused"}:
        fail(f"no toggle counts in {log_file}")
    if counts["consumed"]["cycles"] == 0 or counts["unused"]["cycles"] == 0:
        fail(f"{log_file} has no lane cycles of one kind, consumed {counts['consumed']['cycles']}"
             f" and unused {counts['unused']['cycles']}")

    width = sum(GROUPS.values())
    print(f"{'lane inputs':<14}{'bits':>6}{'consumed':>12}{'unused':>12}   toggles per bit per cycle")
    rates = {}
    for kind, bits in list(GROUPS.items()) + [("all", width)]:
        rates[kind] = {}
        for state in ("consumed", "unused"):
            toggles = counts[state][kind] if kind != "all" else sum(counts[state][key] for key in GROUPS)
            rates[kind][state] = toggles / (bits * counts[state]["cycles"])
        print(f"{kind:<14}{bits:>6}{rates[kind]['consumed']:>12.5f}{rates[kind]['unused']:>12.5f}")
    consumed_share = counts["consumed"]["cycles"] / (counts["consumed"]["cycles"] + counts["unused"]["cycles"])
    print(f"lanes {lanes[1]}, lane cycles consumed {counts['consumed']['cycles']} ({100 * consumed_share:.1f}%),"
          f" unused {counts['unused']['cycles']}")
    all_toggles = sum(counts[state][key] for state in counts for key in GROUPS)
    unused_toggles = sum(counts["unused"][key] for key in GROUPS)
    unused_share = 100.0 * unused_toggles / all_toggles if all_toggles else 0.0
    print(f"isolation: {unused_toggles} of {all_toggles} input register toggles ({unused_share:.2f}%)"
          f" fall in cycles whose result is not consumed")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("monitor", "report"):
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    if sys.argv[1] == "monitor":
        print(monitor(sys.argv[2]))
    else:
        report(sys.argv[2])

#!/usr/bin/env python3
# ------------------------------------------------------------------
# views_diff.py    what changed in the hand-off views between releases
# ------------------------------------------------------------------
"""Usage: views_diff.py OLD.lef NEW.lef OLD_SS.lib NEW_SS.lib OLD_FF.lib NEW_FF.lib

Compares the LEF line by line with its comment lines left out, and each
Liberty model value by value: every pin's capacitance and every number of
every timing table, keyed by pin, related pin, timing type and table.
Prints the LEF lines that differ, each model's header lines that differ,
and for each model the largest change of a table value and of a pin
capacitance, with where it is, and the eight tables that changed most. Exits 1 on a pin or arc present in only
one model or a file that has no pin; a change in value is a finding, not
a failure.
"""

import re
import sys


def lef_lines(path):
    return [line.rstrip() for line in open(path) if not line.lstrip().startswith("#")]


def liberty(path):
    """Header comment lines, and a map of (pin, arc, table, index) to value."""
    text = open(path).read()
    header = re.findall(r"^\s*(?:/\*)?\s*(Mean register clock arrival.*?)(?:\*/)?\s*$", text, re.M)
    values = {}
    pin = None
    arc = None
    table = None
    related = None
    kind = None
    count = {}
    for raw in text.splitlines():
        line = raw.strip()
        match = re.match(r'^pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
            arc = None
            continue
        if pin is None:
            continue
        if line.startswith("timing()"):
            related = "-"
            kind = "combinational"
            arc = None
            continue
        match = re.match(r'^related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            related = match.group(1)
        match = re.match(r"^timing_type\s*:\s*\"?(\w+)\"?\s*;", line)
        if match:
            kind = match.group(1)
        match = re.match(r"^capacitance\s*:\s*([-0-9.eE]+)\s*;", line)
        if match and related is None:
            values[(pin, "capacitance", "", 0)] = float(match.group(1))
        match = re.match(r"^(\w+)\((\w+)\)\s*\{", line)
        if match and match.group(1) not in ("pin", "timing", "bus", "cell", "library"):
            table = match.group(1)
            arc = f"{related}/{kind}"
        match = re.match(r'^values\("(.*)"\)', line.replace('", "', ","))
        if match and arc is not None:
            key = (pin, arc, table)
            base = count.get(key, 0)
            numbers = [float(number) for number in re.split(r"[,\s\\\"]+", match.group(1)) if number]
            for index, number in enumerate(numbers):
                values[key + (base + index,)] = number
            count[key] = base + len(numbers)
        if line.startswith("}") and raw.startswith("    }"):
            pin = None
            related = None
    return header, values


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    old_lef, new_lef = lef_lines(sys.argv[1]), lef_lines(sys.argv[2])
    failed = False
    changed = [(a, b) for a, b in zip(old_lef, new_lef) if a != b]
    print(f"LEF: {len(old_lef)} and {len(new_lef)} lines without comments, {len(changed)} differ"
          + ("" if len(old_lef) == len(new_lef) else ", and the lengths differ"))
    for old, new in changed[:10]:
        print(f"  - {old}\n  + {new}")
    for label, old_path, new_path in (("SS", sys.argv[3], sys.argv[4]), ("FF", sys.argv[5], sys.argv[6])):
        old_header, old = liberty(old_path)
        new_header, new = liberty(new_path)
        if not old or not new:
            print(f"{label}: no pin read from {old_path if not old else new_path}")
            failed = True
            continue
        for a, b in zip(old_header, new_header):
            if a != b:
                print(f"{label} header: {a}  ->  {b}")
        only = sorted(set(old) ^ set(new))
        if only:
            failed = True
            print(f"{label}: {len(only)} values in one model only, first {only[0]}")
        common = set(old) & set(new)
        tables = [key for key in common if key[1] != "capacitance"]
        caps = [key for key in common if key[1] == "capacitance"]
        worst = max(tables, key=lambda key: abs(new[key] - old[key]))
        worst_cap = max(caps, key=lambda key: abs(new[key] - old[key]))
        moved = sum(1 for key in tables if new[key] != old[key])
        print(f"{label}: {len(tables)} table values, {moved} changed; largest change "
              f"{new[worst] - old[worst]:+.3f} ps ({old[worst]:.3f} to {new[worst]:.3f}) at "
              f"{worst[0]} {worst[1]} {worst[2]}[{worst[3]}]")
        ranked = sorted(tables, key=lambda key: -abs(new[key] - old[key]))
        shown = set()
        for key in ranked:
            arc = key[:3]
            if arc in shown:
                continue
            shown.add(arc)
            print(f"  {key[0]} {key[1]} {key[2]}: largest change {new[key] - old[key]:+.3f} ps "
                  f"({old[key]:.3f} to {new[key]:.3f})")
            if len(shown) == 8:
                break
        print(f"{label}: {len(caps)} pin capacitances; largest change "
              f"{new[worst_cap] - old[worst_cap]:+.4f} fF at {worst_cap[0]}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------
# port_buffers.py    buffers for input ports that meet logic
# ------------------------------------------------------------------
"""Usage: port_buffers.py DATABASE.v IGNORED [--liberty LIB ...] --patch PATCH.json
                       --report REPORT.txt

Writes the patch that functional_eco.tcl applies, in cone_import.py's
form: one BUFx4_ASAP7_75t_L at each input port whose net reaches a pin of
a cell other than a buffer (BUF*, HB*), with every load of that net moved
behind it. The second argument and --liberty stand in the import's place
and are not read. Fails on a netlist with no kv_gather module.
"""

import argparse
import json
import re
import sys

BUFFER_MASTER = "BUFx4_ASAP7_75t_L"
BUFFER_CELLS = re.compile(r"^(BUF|HB)")
COMMENTS = re.compile(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", re.S)
STATEMENT = re.compile(r"\s*([^;]*?);", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*\(([^()]*)\)")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].replace("[", "\\[").replace("]", "\\]")
    return text


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("database")
    parser.add_argument("ignored")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.database) as handle:
        text = COMMENTS.sub("", handle.read())
    start = text.find("module kv_gather")
    if start < 0:
        sys.exit(f"port_buffers: no module kv_gather in {args.database}")
    body = text[text.index(";", start) + 1:text.index("endmodule", start)]

    # Input ports, bit by bit
    inputs = []
    instances = []
    for match in STATEMENT.finditer(body):
        statement = " ".join(match.group(1).split())
        if statement.startswith("input "):
            declaration = statement[len("input "):]
            bits = RANGE.match(declaration)
            names = declaration[bits.end():] if bits else declaration
            for name in (part.strip() for part in names.split(",")):
                if bits:
                    high, low = int(bits.group(1)), int(bits.group(2))
                    inputs += [f"{name}[{index}]" for index in range(min(low, high), max(low, high) + 1)]
                else:
                    inputs.append(name)
        elif not statement.startswith(("output ", "wire ", "assign ")):
            cell = INSTANCE.match(match.group(1).strip())
            if cell:
                instances.append(cell.groups())

    loads = {name: [] for name in inputs}
    for master, name, connections in instances:
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            if net in loads:
                loads[net].append((master, identifier(name), pin))

    cells, nets, moves, lines = [], [], [], []
    for port in inputs:
        if not any(not BUFFER_CELLS.match(master) for master, _, _ in loads[port]):
            continue
        index = len(cells)
        buffer_name = f"port_buffer_{index}"
        buffered = f"port_buffer_{index}_net"
        nets.append(buffered)
        cells.append({"name": buffer_name, "master": BUFFER_MASTER, "pins": {"A": port, "Y": buffered}})
        for master, name, pin in loads[port]:
            moves.append({"inst": name, "pin": pin, "was": port, "net": buffered})
            lines.append(f"  {port} -> {buffer_name} -> {name}/{pin} ({master})")

    with open(args.patch, "w") as handle:
        json.dump({"cells": cells, "nets": nets, "connections": moves}, handle, indent=1)
    with open(args.report, "w") as handle:
        handle.write(f"input ports read: {len(inputs)}\n")
        handle.write(f"cells to add: {len(cells)}\n")
        handle.write("".join(line + "\n" for line in lines))
    print(f"port_buffers: {len(inputs)} input ports, {len(cells)} without a buffer")


if __name__ == "__main__":
    main()

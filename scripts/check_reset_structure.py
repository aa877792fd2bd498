#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_reset_structure.py    asynchronous flops only in the reset synchronizers
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import namedtuple

RESET_CLOCKS = {"rst_n": "clk", "lite_rst_n": "lite_clk"}
STAGES = 2

FLOP_CELL = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_")
BUFFER_CELL = re.compile(r"(BUF|HB\d|INV|CKINV)\w*_ASAP7_")
INVERTER_CELL = re.compile(r"(INV|CKINV)\w*_ASAP7_")
TIE_CELL = re.compile(r"TIE(HI|LO)\w*_ASAP7_")

ACTIVE_LOW_PINS = {"SETN", "RESETN"}
ACTIVE_HIGH_PINS = {"SET", "RESET"}
FLOP_PIN = re.compile(r"CLK|D\d*|QN?\d*|SE|SI|SETN|RESETN|SET|RESET")
OUTPUT_PIN = re.compile(r"Y|QN?\d*|GCLK|H|L|CON|SN")

NOTE = re.compile(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", re.S)
MODULE = re.compile(r"^\s*module\s", re.M)
INPUT = re.compile(r"^\s*input\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
NET = r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\{[^}]*\}"
CONNECTION = re.compile(r"\s*\.\s*([A-Za-z_]\w*)\s*\(\s*(" + NET + r")?\s*\)\s*(?:,|$)")
CONSTANT = re.compile(r"\d*'[sS]?[bBhHdDoO]0*[01]|[01]")

Cell = namedtuple("Cell", "type name pins")
Source = namedtuple("Source", "kind name inversions")


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

def net_name(text):
    net = re.sub(r"\s+", "", text)
    simple = re.fullmatch(r"\\([A-Za-z_][\w$]*(?:\[\d+\])?)", net)
    return simple.group(1) if simple else net


def shown(name):
    return name[1:] if name.startswith("\\") else name


def describe(source):
    if source.kind == "undriven":
        return f"net {shown(source.name)} with no known driver"
    if source.kind == "loop":
        return f"a loop through net {shown(source.name)}"
    return f"{source.kind} {shown(source.name)}"


def read_connections(body):
    pins = {}
    position = 0
    while body[position:].strip():
        match = CONNECTION.match(body, position)
        if not match:
            return None
        pin, net = match.groups()
        if pin in pins:
            return None
        pins[pin] = net_name(net) if net else None
        position = match.end()
    return pins


class Netlist:
    def __init__(self, text):
        text = NOTE.sub(" ", text)

        # Ports and assigns
        self.modules = len(MODULE.findall(text))
        self.inputs = set()
        for match in INPUT.finditer(text):
            self.inputs.update(net_name(name) for name in match.group(1).split(","))
        self.aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}

        # Cells and the nets they drive. Macro pins are left out, so a net
        # fed from a macro reads as having no known driver.
        self.cells = {}
        self.unread = []
        self.drivers = {}
        for cell_type, name, body in INSTANCE.findall(text):
            if cell_type == "module":
                continue
            pins = read_connections(body)
            if pins is None:
                self.unread.append(Cell(cell_type, name, {}))
                continue
            cell = Cell(cell_type, name, pins)
            self.cells[name] = cell
            for pin, net in pins.items():
                if net and OUTPUT_PIN.fullmatch(pin) and "ASAP7" in cell_type:
                    self.drivers[net] = (cell, pin)

    def trace(self, net):
        """Back from a net through buffers, inverters and assigns to its source."""
        inversions = 0
        seen = set()
        while True:
            if CONSTANT.fullmatch(net):
                return Source("constant", net, inversions)
            if net in seen:
                return Source("loop", net, inversions)
            seen.add(net)
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net not in self.drivers:
                if net in self.inputs:
                    return Source("port", net, inversions)
                return Source("undriven", net, inversions)
            # Yosys ties an unused SETN to a TIEHI cell rather than to 1'b1
            cell, _ = self.drivers[net]
            if TIE_CELL.match(cell.type):
                return Source("constant", cell.name, inversions)
            if BUFFER_CELL.match(cell.type) and cell.pins.get("A"):
                inversions += bool(INVERTER_CELL.match(cell.type))
                net = cell.pins["A"]
                continue
            if FLOP_CELL.match(cell.type):
                return Source("flop", cell.name, inversions)
            return Source("cell", f"{cell.name} ({cell.type})", inversions)


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def read_flops(netlist, misses):
    flops = []
    for cell in netlist.unread:
        if FLOP_CELL.match(cell.type):
            misses.append(f"{shown(cell.name)}: cannot read the pins of {cell.type}")
    for cell in netlist.cells.values():
        if not FLOP_CELL.match(cell.type):
            continue
        unknown = sorted(pin for pin in cell.pins if not FLOP_PIN.fullmatch(pin))
        if unknown:
            misses.append(f"{shown(cell.name)}: unknown pins {', '.join(unknown)} on {cell.type}")
        elif "CLK" not in cell.pins or not any(pin.startswith("D") for pin in cell.pins):
            misses.append(f"{shown(cell.name)}: no CLK or D pin on {cell.type}")
        else:
            flops.append(cell)
    return flops


def asynchronous_sources(netlist, flop, misses):
    sources = {}
    for pin in sorted((ACTIVE_LOW_PINS | ACTIVE_HIGH_PINS) & set(flop.pins)):
        net = flop.pins[pin]
        if net is None:
            misses.append(f"{shown(flop.name)}: {pin} unconnected")
            continue
        source = netlist.trace(net)
        if source.kind != "constant":
            sources[pin] = source
    return sources


def reset_port(flop, sources, misses):
    """The one reset port that every asynchronous pin of the flop sees asserted low."""
    ports = set()
    faults = 0
    for pin, source in sources.items():
        if source.kind != "port" or source.name not in RESET_CLOCKS:
            misses.append(f"{shown(flop.name)}: {pin} driven from {describe(source)}, "
                          "not from a reset port through buffers or inverters")
            faults += 1
            continue
        # SET and RESET of ASYNC_DFF cells are active high, so they need an
        # odd count of inverters from the active-low reset ports.
        inverted = source.inversions % 2 == 1
        if inverted != (pin in ACTIVE_HIGH_PINS):
            misses.append(f"{shown(flop.name)}: {pin} asserted while {source.name} is high")
            faults += 1
            continue
        ports.add(source.name)
    if len(ports) > 1:
        misses.append(f"{shown(flop.name)}: asynchronous pins on {' and '.join(sorted(ports))}")
    return ports.pop() if len(ports) == 1 and not faults else None


def check_chain(netlist, port, flops, stages, misses):
    if len(flops) != STAGES:
        misses.append(f"{port}: {len(flops)} asynchronous flop{'' if len(flops) == 1 else 's'}, expected {STAGES}")
        return
    for first, second in (flops, flops[::-1]):
        source = netlist.trace(second.pins.get("D") or "")
        if source.kind == "flop" and source.name == first.name:
            stages[first.name] = "stage 1"
            stages[second.name] = "stage 2"
            break
    else:
        misses.append(f"{port}: {' and '.join(shown(flop.name) for flop in flops)} do not form a chain")

    for flop in flops:
        clock = netlist.trace(flop.pins["CLK"])
        if clock.kind != "port" or clock.name != RESET_CLOCKS[port]:
            misses.append(f"{shown(flop.name)}: clocked from {describe(clock)}, "
                          f"expected {RESET_CLOCKS[port]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat Verilog netlist of ASAP7 cells")
    parser.add_argument("--report")
    args = parser.parse_args()

    misses = []
    lines = []
    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        text = ""
        misses.append(f"{args.netlist}: {error.strerror}")

    if text.strip():
        netlist = Netlist(text)
        if netlist.modules != 1:
            misses.append(f"{args.netlist}: {netlist.modules} modules, expected one flat module")
        flops = read_flops(netlist, misses)
        if not flops:
            misses.append(f"{args.netlist}: no flop cells")

        # Asynchronous flops by reset port
        by_port = {port: [] for port in RESET_CLOCKS}
        rows = []
        for flop in flops:
            sources = asynchronous_sources(netlist, flop, misses)
            if not sources:
                continue
            port = reset_port(flop, sources, misses)
            if port:
                by_port[port].append(flop)
            rows.append((port, flop, sources))

        # Two-stage chain per port
        stages = {}
        for port, members in by_port.items():
            check_chain(netlist, port, members, stages, misses)

        # Report
        lines.append(f"{args.netlist}: {len(flops)} flops, {len(rows)} with an asynchronous pin not tied off")
        for port, flop, sources in sorted(rows, key=lambda row: (row[0] or "~", stages.get(row[1].name, "~"))):
            pins = ", ".join(f"{pin} from {describe(source)}" for pin, source in sources.items())
            lines.append(f"{port or '-':11} {stages.get(flop.name, '-'):8} {shown(flop.name):32} "
                         f"{flop.type:24} {pins}")
    elif not misses:
        misses.append(f"{args.netlist}: empty")

    lines += [f"MISS {miss}" for miss in misses]
    lines.append(f"reset structure check: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

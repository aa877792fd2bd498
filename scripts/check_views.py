#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py    pins and port timing of the hand-off views
# ------------------------------------------------------------------
"""Read the abstract and the timing models as an integrator would.

Exit status 1 lists every miss.
"""

import argparse
import fnmatch
import re
import sys
import tomllib

from check_floorplan import CLOCK_PINS, PIN_RULES, SUPPLY_LAYER, SUPPLY_PINS

CLOCK_PIN_SPREAD_UM = 2.0
CLOCK_PIN_LAYER = "M7"
EDGE_TOLERANCE_UM = 0.001
PORT_LOAD_FF = 10.0

# Pin groups in order along each edge: west and east from north to
# south, north from west to east
PIN_ORDER = {
    "west": [["desc_*", "m_axi_ar*"], ["m_axi_r*"]],
    "east": [["tile_rd_data[511:256]"], ["tile_ready", "tile_info*", "tile_rd_en", "tile_rd_addr*", "tile_release"],
             ["tile_rd_data[255:0]"]],
    "north": [["s_axil_*", "irq"], sorted(CLOCK_PINS), ["scan_*", "test_mode"]],
}


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["shapes"].append((layer, *map(float, words[1:5])))
        pins[name] = pin
    return width, height, pins


def pin_edges(shape, width, height):
    _, x0, y0, x1, y1 = shape
    edges = []
    if x0 <= EDGE_TOLERANCE_UM:
        edges.append("west")
    if x1 >= width - EDGE_TOLERANCE_UM:
        edges.append("east")
    if y0 <= EDGE_TOLERANCE_UM:
        edges.append("south")
    if y1 >= height - EDGE_TOLERANCE_UM:
        edges.append("north")
    return edges


def place_pins(width, height, pins, misses):
    """Edge, layer and position of each signal pin, position along its edge."""
    placed = {}
    for name, pin in pins.items():
        if name in SUPPLY_PINS:
            continue
        if len(pin["shapes"]) != 1:
            misses.append(f"pin {name}: {len(pin['shapes'])} shapes, expected one")
            continue
        shape = pin["shapes"][0]
        edges = pin_edges(shape, width, height)
        if len(edges) != 1:
            misses.append(f"pin {name}: not on exactly one edge of the block ({', '.join(edges) or 'inside'})")
            continue
        _, x0, y0, x1, y1 = shape
        edge = edges[0]
        position = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        placed[name] = {"edge": edge, "layer": shape[0], "position": position, "direction": pin["direction"]}
    return placed


def bus_name(name):
    return name.split("[")[0]


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def matches(name, pattern):
    """Glob on the bus name, or a bit range written as bus[high:low]."""
    ranged = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
    if ranged:
        bus, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        index = bit_index(name)
        return bus_name(name) == bus and index is not None and low <= index <= high
    return fnmatch.fnmatchcase(bus_name(name), pattern)


def check_lef(width, height, pins, placed, misses):
    centre = width / 2
    for name, pin in pins.items():
        if name in SUPPLY_PINS:
            layers = {shape[0] for shape in pin["shapes"]}
            expected_use = "POWER" if name == "VDD" else "GROUND"
            if layers != {SUPPLY_LAYER}:
                misses.append(f"pin {name}: supply pin on {', '.join(sorted(layers))}, expected {SUPPLY_LAYER}")
            if pin["use"] != expected_use:
                misses.append(f"pin {name}: USE {pin['use']}, expected {expected_use}")
    for name in SUPPLY_PINS - set(pins):
        misses.append(f"pin {name}: missing")

    for name, facts in placed.items():
        for patterns, edge, layers in PIN_RULES:
            if any(fnmatch.fnmatchcase(bus_name(name), pattern) for pattern in patterns):
                break
        else:
            misses.append(f"pin {name}: no interface rule")
            continue
        if facts["edge"] != edge:
            misses.append(f"pin {name}: on the {facts['edge']} edge, expected {edge}")
            continue
        if facts["layer"] not in layers:
            misses.append(f"pin {name}: on {facts['layer']}, expected one of {', '.join(sorted(layers))}")
        if name in CLOCK_PINS:
            if facts["layer"] != CLOCK_PIN_LAYER:
                misses.append(f"pin {name}: on {facts['layer']}, expected {CLOCK_PIN_LAYER}")
            if abs(facts["position"] - centre) > CLOCK_PIN_SPREAD_UM:
                misses.append(f"pin {name}: {facts['position']:.2f} um, more than {CLOCK_PIN_SPREAD_UM} um "
                              f"from the centre at {centre:.2f} um")

    # Order along each edge
    for edge, groups in PIN_ORDER.items():
        spans = []
        for group in groups:
            positions = [facts["position"] for name, facts in placed.items()
                         if facts["edge"] == edge and any(matches(name, pattern) for pattern in group)]
            if positions:
                spans.append((", ".join(group), min(positions), max(positions)))
        descending = edge in ("west", "east")
        for (first, low_a, high_a), (second, low_b, high_b) in zip(spans, spans[1:]):
            in_order = low_a > high_b if descending else high_a < low_b
            if not in_order:
                direction = "north of" if descending else "west of"
                misses.append(f"{edge} edge: {first} not wholly {direction} {second}")


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|(\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise ValueError(f"Liberty: cannot read at offset {position}")
        position = match.end()
        comment, string, punctuation, continuation, newline, word = match.groups()
        if comment or continuation:
            continue
        if newline:
            yield ("newline", None)
        elif string is not None:
            yield ("word", string[1:-1])
        elif punctuation:
            yield (punctuation, punctuation)
        elif word:
            yield ("word", word)


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def next(self, skip_newlines=True):
        while self.index < len(self.items):
            item = self.items[self.index]
            self.index += 1
            if not (skip_newlines and item[0] == "newline"):
                return item
        return ("end", None)

    def peek(self):
        start = self.index
        item = self.next()
        self.index = start
        return item


def parse_group(reader):
    """Statements up to the closing brace, as (name, args, body or value)."""
    statements = []
    while True:
        kind, name = reader.next()
        if kind in ("end", "}"):
            return statements
        if kind == ";":
            continue
        kind, _ = reader.next()
        if kind == ":":
            words = []
            while True:
                kind, value = reader.next(skip_newlines=False)
                if kind in (";", "newline", "end"):
                    break
                words.append(value)
            statements.append((name, None, " ".join(words)))
        elif kind == "(":
            args = []
            while True:
                kind, value = reader.next()
                if kind in (")", "end"):
                    break
                if kind == "word":
                    args.append(value)
            if reader.peek()[0] == "{":
                reader.next()
                statements.append((name, args, parse_group(reader)))
            else:
                if reader.peek()[0] == ";":
                    reader.next()
                statements.append((name, args, None))
        else:
            raise ValueError(f"Liberty: unexpected {kind} after {name}")


def children(statements, name):
    return [statement for statement in statements if statement[0] == name]


def attribute(statements, name, default=None):
    for statement in statements:
        if statement[0] == name and statement[1] is None:
            return statement[2]
    return default


def table_values(group):
    """Index and values of a one-dimensional or scalar table."""
    index = None
    values = None
    for name, args, _ in group:
        if name == "index_1":
            index = [float(item) for item in " ".join(args).replace(",", " ").split()]
        elif name == "values":
            values = [float(item) for item in " ".join(args).replace(",", " ").split()]
    return index, values


def at_load(index, values, load):
    if index is None or len(values) == 1:
        return values[0]
    for i in range(len(index) - 1):
        if load <= index[i + 1] or i == len(index) - 2:
            fraction = (load - index[i]) / (index[i + 1] - index[i])
            return values[i] + fraction * (values[i + 1] - values[i])


def read_liberty(path):
    text = open(path).read()
    header = re.match(r"\s*/\*(.*?)\*/", text, re.S)
    arrivals = {}
    if header:
        line = re.search(r"Mean register clock arrival:\s*(.*)", header.group(1))
        if line:
            for clock, value in re.findall(r"(\w+) ([-\d.]+) ps", line.group(1)):
                arrivals[clock] = float(value)
    top = parse_group(Reader(text))
    libraries = children(top, "library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group")
    _, library_args, library = libraries[0]
    if attribute(library, "time_unit") != "1ps":
        raise ValueError(f"{path}: time unit {attribute(library, 'time_unit')}, expected 1ps")
    cells = children(library, "cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell")

    pins = children(cells[0][2], "pin")
    for _, _, bus in children(cells[0][2], "bus"):
        pins += children(bus, "pin")
    ports = {}
    for _, args, body in pins:
        if args[0] in SUPPLY_PINS:
            continue
        arcs = []
        for _, _, timing in children(body, "timing"):
            arc = {"type": attribute(timing, "timing_type", "combinational"),
                   "related": attribute(timing, "related_pin", ""), "values": {}}
            for name, _, table in timing:
                if name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    arc["values"][name] = at_load(*table_values(table), PORT_LOAD_FF)
            arcs.append(arc)
        ports[args[0]] = {"direction": attribute(body, "direction"), "arcs": arcs,
                          "capacitance": float(attribute(body, "capacitance", "0"))}
    return {"path": path, "name": library_args[0], "arrivals": arrivals, "ports": ports,
            "voltage": attribute(library, "nom_voltage"), "temperature": attribute(library, "nom_temperature")}


# ------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------

def read_configuration(path):
    with open(path, "rb") as handle:
        configuration = tomllib.load(handle)
    included = configuration.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        with open(name, "rb") as handle:
            extra = tomllib.load(handle)
        for table, entries in extra.get("timing", {}).items():
            configuration.setdefault("timing", {}).setdefault(table, []).extend(entries)
        for key in ("allow", "related_clocks"):
            configuration.setdefault(key, []).extend(extra.get(key, []))
    return configuration


def in_func(entry):
    return "func" in entry.get("modes", ["func"])


def clock_limits(configuration):
    limits = {}
    for entry in configuration.get("timing", {}).get("clock", []):
        if not in_func(entry):
            continue
        for name in entry["name"]:
            if name != "*":
                limits[name] = (entry["period_ns"] * 1000.0, [value * 1000.0 for value in entry["uncertainty_ns"]])
    return limits


def allowed_constants(configuration):
    """Ports that the configuration allows to be constant or unread, which have no arc."""
    names = set()
    for entry in configuration.get("allow", []):
        if entry.get("what") in ("constant_output", "unread_input"):
            names.update(entry.get("names", []))
    return names


def budget_period(configuration, clocks, clock, absolute):
    """Period that a budget counts in. A budget in ns may be launched by any
    clock related to the arc's clock, so the shortest of them is taken."""
    if not absolute:
        return clocks[clock][0]
    periods = [clocks[clock][0]]
    for group in configuration.get("related_clocks", []):
        if clock in group:
            periods += [clocks[name][0] for name in group if name in clocks]
    return min(periods)


def port_budget(configuration, port, side, period):
    """External (min, max) delay in ps of a port's side, the tightest entry that names it."""
    budget = None
    for entry in configuration.get("timing", {}).get("port", []):
        if not in_func(entry) or "*" in entry["name"]:
            continue
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
            continue
        if f"{side}_ns" in entry:
            low, high = (value * 1000.0 for value in entry[f"{side}_ns"])
        elif f"{side}_pct" in entry:
            low, high = (value * period / 100.0 for value in entry[f"{side}_pct"])
        else:
            continue
        label = " ".join(entry["name"])
        if budget is None or high > budget[2]:
            budget = (label, low, high, f"{side}_ns" in entry)
    return budget


def port_figures(liberty, configuration, clocks, misses):
    """Each clocked port's figures from the mean register arrival, and its margin."""
    rows = []
    corner = liberty["name"]
    for port, facts in sorted(liberty["ports"].items()):
        setup = {}
        hold = {}
        output = {}
        for arc in facts["arcs"]:
            values = arc["values"]
            if arc["type"] == "setup_rising":
                setup[arc["related"]] = max(values.get("rise_constraint", -1e9), values.get("fall_constraint", -1e9))
            elif arc["type"] == "hold_rising":
                hold[arc["related"]] = max(values.get("rise_constraint", -1e9), values.get("fall_constraint", -1e9))
            elif arc["type"] == "rising_edge":
                output[arc["related"]] = max(values.get("cell_rise", -1e9), values.get("cell_fall", -1e9))
        for side, figures in (("input", setup), ("output", output)):
            for clock, value in figures.items():
                if clock not in clocks:
                    misses.append(f"{corner} {port}: related clock {clock} has no period in the limits")
                    continue
                if clock not in liberty["arrivals"]:
                    misses.append(f"{corner}: no mean register arrival of {clock} in the header")
                    continue
                hold_uncertainty, setup_uncertainty = clocks[clock][1]
                budget = port_budget(configuration, port, side, clocks[clock][0])
                if budget is None:
                    continue
                label, external_min, external_max, absolute = budget
                period = budget_period(configuration, clocks, clock, absolute)

                # The arcs count from the clock pin and the budgets from the
                # mean register arrival, which the model's header gives.
                mean = liberty["arrivals"][clock]
                share = period - external_max
                used = value + mean if side == "input" else value - mean
                margin = share - setup_uncertainty - used
                hold_margin = None
                if side == "input" and clock in hold:
                    hold_margin = mean + external_min - hold_uncertainty - hold[clock]
                rows.append({"corner": corner, "port": port, "side": side, "clock": clock, "interface": label,
                             "share": share, "used": used, "margin": margin, "hold_margin": hold_margin})
                if margin < 0:
                    what = "setup" if side == "input" else "clock-to-output"
                    misses.append(f"{corner} {port}: {what} {used:.1f} ps from the mean {clock} arrival, "
                                  f"over its share of {share:.1f} ps less {setup_uncertainty:.0f} ps uncertainty")
                if hold_margin is not None and hold_margin < 0:
                    misses.append(f"{corner} {port}: hold misses by {-hold_margin:.1f} ps against an "
                                  f"external minimum of {external_min:.0f} ps")
    return rows


def check_ports(lef_pins, liberties, configuration, misses):
    signals = {name for name in lef_pins if name not in SUPPLY_PINS}
    for liberty in liberties:
        names = set(liberty["ports"])
        for name in sorted(signals - names):
            misses.append(f"{liberty['name']}: LEF pin {name} has no Liberty port")
        for name in sorted(names - signals):
            misses.append(f"{liberty['name']}: Liberty port {name} has no LEF pin")
    constants = allowed_constants(configuration)
    for liberty in liberties:
        for port, facts in liberty["ports"].items():
            if port in constants or bus_name(port) in constants:
                if facts["arcs"]:
                    misses.append(f"{liberty['name']} {port}: allowed as constant or unread, but has arcs")
                continue
            for side in ("input", "output"):
                if facts["direction"] == side and port_budget(configuration, port, side, 1.0) and not facts["arcs"]:
                    misses.append(f"{liberty['name']} {port}: has a port budget but no arc")


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def summary(rows):
    """Worst figure and margin of each interface, side and corner."""
    worst = {}
    for row in rows:
        key = (row["interface"], row["side"], row["clock"], row["corner"])
        if key not in worst or row["margin"] < worst[key]["margin"]:
            entry = dict(row)
            if key in worst and worst[key]["hold_margin"] is not None:
                entry["hold_margin"] = min(worst[key]["hold_margin"], row["hold_margin"] or 1e9)
            worst[key] = entry
        elif row["hold_margin"] is not None and worst[key]["hold_margin"] is not None:
            worst[key]["hold_margin"] = min(worst[key]["hold_margin"], row["hold_margin"])
    corners = list(dict.fromkeys(row["corner"] for row in rows))
    return [worst[key] for key in sorted(worst, key=lambda key: (*key[:3], corners.index(key[3])))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--config", default="signoff/kv_gather.toml")
    parser.add_argument("--report")
    args = parser.parse_args()

    misses = []
    lines = []
    lef_pins = {}
    if args.lef:
        width, height, lef_pins = read_lef(args.lef)
        placed = place_pins(width, height, lef_pins, misses)
        check_lef(width, height, lef_pins, placed, misses)
        lines.append(f"LEF {args.lef}: {width} x {height} um, {len(lef_pins)} pins")
        lines.append(f"{'pin':24} {'dir':6} {'edge':6} {'layer':5} {'position um':>11}")
        def along_edge(item):
            facts = item[1]
            return (facts["edge"], facts["position"] if facts["edge"] in ("north", "south") else -facts["position"])

        for name, facts in sorted(placed.items(), key=along_edge):
            lines.append(f"{name:24} {facts['direction'] or '':6} {facts['edge']:6} {facts['layer']:5} "
                         f"{facts['position']:11.3f}")
        for name in sorted(SUPPLY_PINS & set(lef_pins)):
            shapes = lef_pins[name]["shapes"]
            centres = ", ".join(f"{(shape[1] + shape[3]) / 2:.2f}" for shape in sorted(shapes, key=lambda s: s[1]))
            lines.append(f"{name:24} {lef_pins[name]['use']:6} straps on {shapes[0][0] if shapes else '-'} at x {centres}")

    configuration = read_configuration(args.config)
    clocks = clock_limits(configuration)
    liberties = [read_liberty(path) for path in args.liberty]
    rows = []
    for liberty in liberties:
        arrivals = ", ".join(f"{clock} {value:.1f} ps" for clock, value in liberty["arrivals"].items())
        lines.append(f"Liberty {liberty['path']}: {liberty['name']}, {liberty['voltage']} V, "
                     f"{liberty['temperature']} C, mean register arrival {arrivals or 'not given'}")
        lines.append(f"{'port':24} {'dir':6} {'cap fF':>7}  arcs (type related rise/fall ps at {PORT_LOAD_FF:.0f} fF)")
        for port, facts in sorted(liberty["ports"].items()):
            arcs = "; ".join(f"{arc['type']} {arc['related']} "
                             + "/".join(f"{value:.1f}" for value in arc["values"].values())
                             for arc in facts["arcs"]) or "none"
            lines.append(f"{port:24} {facts['direction']:6} {facts['capacitance']:7.2f}  {arcs}")
        rows += port_figures(liberty, configuration, clocks, misses)
    if lef_pins and liberties:
        check_ports(lef_pins, liberties, configuration, misses)

    if rows:
        lines.append("Port timing from the mean register arrival against the budgets, worst setup or "
                     "clock-to-output port and worst hold margin of each group")
        lines.append(f"{'interface':28} {'side':6} {'clock':8} {'corner':13} {'worst port':20} "
                     f"{'used ps':>8} {'share ps':>8} {'margin ps':>9} {'hold ps':>8}")
        for row in summary(rows):
            hold = f"{row['hold_margin']:8.1f}" if row["hold_margin"] is not None else f"{'-':>8}"
            lines.append(f"{row['interface']:28} {row['side']:6} {row['clock']:8} {row['corner']:13} "
                         f"{row['port']:20} {row['used']:8.1f} {row['share']:8.1f} {row['margin']:9.1f} {hold}")

    lines += [f"MISS {miss}" for miss in misses]
    lines.append(f"views check: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    text = "\n".join(lines)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
        print("\n".join(line for line in lines if line.startswith(("MISS", "views check", "LEF", "Liberty"))))
    else:
        print(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

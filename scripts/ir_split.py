#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_split.py    static IR drop from bump to cell, by layer
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile

# BLAS stays on one thread, so that place-and-route keeps the cores.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np
import pandas as pd

AGREEMENT = 0.02
CORRELATION = 0.999

# Groups in the order a cell's current climbs to its bump
GROUPS = [
    "M1/M2 rails",
    "M2-M5 stacks",
    "M5",
    "M5-M6 vias",
    "M6",
    "M6-M9 stacks",
    "M8",
    "M8-M9 vias",
    "M9",
]

EDGE_GROUP = {
    ("M1", "M1"): "M1/M2 rails",
    ("M1", "M2"): "M1/M2 rails",
    ("M2", "M2"): "M1/M2 rails",
    ("M2", "M3"): "M2-M5 stacks",
    ("M3", "M3"): "M2-M5 stacks",
    ("M3", "M4"): "M2-M5 stacks",
    ("M4", "M4"): "M2-M5 stacks",
    ("M4", "M5"): "M2-M5 stacks",
    ("M5", "M5"): "M5",
    ("M5", "M6"): "M5-M6 vias",
    ("M6", "M6"): "M6",
    ("M6", "M7"): "M6-M9 stacks",
    ("M7", "M7"): "M6-M9 stacks",
    ("M7", "M8"): "M6-M9 stacks",
    ("M8", "M8"): "M8",
    ("M8", "M9"): "M8-M9 vias",
    ("M9", "M9"): "M9",
}

DECK_SCRIPT = """
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
puts "ir_split: dbu [$block getDbUnitsPerMicron]"
dict for {layer ohms} $layer_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net $net_name -voltage $volts

# The supply pins become plain straps and the feed points become the pin,
# so the network has the same nodes as the one sign-off solved.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_split_feed]
}
set pin [odb::dbBPin_create $port]
foreach source $feeds {
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM

# Without a solved grid write_pg_spice stops at the current sinks, after
# every resistor is written. The sinks are rebuilt from the cell powers.
catch {write_pg_spice -net $net_name $deck}
"""


def fail(message):
    sys.exit(f"IR_SPLIT FAIL {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    return path


def tcl_list(text):
    return re.findall(r'"([^"]*)"', text)


# ------------------------------------------------------------------
# Sign-off inputs
# ------------------------------------------------------------------

def read_script(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set ::so::(\w+) (.*)$", line.rstrip("\n"))
        if match:
            settings[match.group(1)] = match.group(2)
    for key in ("net", "volts", "watts", "ohms", "sources", "odb"):
        if key not in settings:
            fail(f"{path} sets no ::so::{key}")

    words = tcl_list(settings["watts"])
    ohms = tcl_list(settings["ohms"])
    feeds = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', settings["sources"])
    if len(words) % 2 or len(ohms) % 2 or not feeds:
        fail(f"{path} has a malformed power, resistance or source list")
    return {
        "net": tcl_list(settings["net"])[0],
        "volts": float(tcl_list(settings["volts"])[0]),
        "watts": dict(zip(words[0::2], map(float, words[1::2]))),
        "ohms": dict(zip(ohms[0::2], ohms[1::2])),
        "feeds": feeds,
        "odb": tcl_list(settings["odb"])[0],
    }


def read_table(path, columns, types):
    try:
        table = pd.read_csv(path, dtype=str, keep_default_na=False)
    except (pd.errors.ParserError, pd.errors.EmptyDataError) as error:
        fail(f"{path} does not parse: {error}")
    if list(table.columns) != columns:
        fail(f"{path} has columns {list(table.columns)}")
    if table.empty:
        fail(f"{path} has no rows")
    text = table.copy()
    for column, kind in types.items():
        if kind is float:
            values = pd.to_numeric(table[column], errors="coerce")
            bad = values.isna()
            table[column] = values
        else:
            bad = ~table[column].str.fullmatch(r"M\d+")
        if bad.any():
            row = int(np.flatnonzero(bad.to_numpy())[0])
            fail(f"{path} line {row + 2} does not parse: {','.join(text.iloc[row])}")
    return table


def read_voltages(path):
    columns = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    types = {"Layer": str, "X location": float, "Y location": float, "Voltage": float}
    return read_table(path, columns, types)


def read_currents(path):
    columns = ["Node0 Layer", "Node0 X location", "Node0 Y location",
               "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
    types = {"Node0 Layer": str, "Node0 X location": float, "Node0 Y location": float,
             "Node1 Layer": str, "Node1 X location": float, "Node1 Y location": float,
             "Current": float}
    return read_table(path, columns, types)


def read_log(path):
    text = open(path).read()
    match = re.search(r"Worstcase IR drop: *([-+0-9.eE]+) V", text)
    if not match or "SCRIPT FINISHED" not in text:
        fail(f"{path} holds no finished IR report")
    return float(match.group(1))


# ------------------------------------------------------------------
# Resistor network from the database
# ------------------------------------------------------------------

def write_deck(script, work):
    deck = os.path.join(work, f"{script['net']}.sp")
    feeds = " ".join(f'{{{layer} {{{x0} {y0} {x1} {y1}}}}}' for layer, x0, y0, x1, y1 in script["feeds"])
    ohms = " ".join(f"{layer} {value}" for layer, value in script["ohms"].items())
    header = "\n".join([
        f"set odb {{{script['odb']}}}",
        f"set net_name {script['net']}",
        f"set volts {script['volts']}",
        f"set layer_ohms {{{ohms}}}",
        f"set feeds {{{feeds}}}",
        f"set deck {{{deck}}}",
    ])
    tcl = os.path.join(work, f"{script['net']}_deck.tcl")
    with open(tcl, "w") as handle:
        handle.write(header + "\n" + DECK_SCRIPT)

    run = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", tcl],
                         capture_output=True, text=True)
    match = re.search(r"ir_split: dbu (\d+)", run.stdout)
    if run.returncode != 0 or not match or not os.path.isfile(deck):
        fail(f"openroad wrote no deck for {script['net']}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    with open(deck) as handle:
        if "* Sinks" not in handle.read():
            fail(f"{deck} ends before its last resistor")
    return deck, int(match.group(1))


def read_deck(deck):
    table = pd.read_csv(deck, sep=" ", header=None, names=["name", "node0", "node1", "value"],
                        comment="*", skip_blank_lines=True, dtype=str)
    table = table[table["name"].str.startswith("R")]
    ohms = pd.to_numeric(table["value"].str.removeprefix("R="), errors="coerce")
    if ohms.isna().any() or (ohms <= 0).any():
        fail(f"{deck} has a resistor without a positive value")
    return table["node0"].to_numpy(), table["node1"].to_numpy(), ohms.to_numpy()


def split_names(names):
    parts = pd.Series(names).str.extract(r"^(\w+?)_(M\d+)_(-?\d+)_(-?\d+)$")
    if parts.isna().any().any():
        fail("deck node name does not parse")
    return parts[0].to_numpy(), parts[1].to_numpy(), parts[2].astype(int).to_numpy(), parts[3].astype(int).to_numpy()


# ------------------------------------------------------------------
# Solver
# ------------------------------------------------------------------

def pair_up(first, second, conductance, count, rounds=6):
    random = np.random.default_rng(1)
    group = -np.ones(count, dtype=np.int64)
    weight = conductance * (1 + 1e-3 * random.random(len(conductance)))
    groups = 0
    for _ in range(rounds):
        open_edge = (group[first] < 0) & (group[second] < 0)
        if not open_edge.any():
            break
        tails = np.concatenate([first[open_edge], second[open_edge]])
        heads = np.concatenate([second[open_edge], first[open_edge]])
        order = np.lexsort((-np.concatenate([weight[open_edge]] * 2), tails))
        tails, heads = tails[order], heads[order]
        leading = np.ones(len(tails), bool)
        leading[1:] = tails[1:] != tails[:-1]
        strongest = -np.ones(count, dtype=np.int64)
        strongest[tails[leading]] = heads[leading]
        nodes = np.flatnonzero(strongest >= 0)
        mutual = nodes[(strongest[strongest[nodes]] == nodes) & (nodes < strongest[nodes])]
        group[mutual] = groups + np.arange(len(mutual))
        group[strongest[mutual]] = group[mutual]
        groups += len(mutual)
    single = np.flatnonzero(group < 0)
    group[single] = groups + np.arange(len(single))
    return group, groups + len(single)


def coarsen(first, second, conductance, extra, aggregate, count):
    low, high = aggregate[first], aggregate[second]
    keep = low != high
    low, high = np.minimum(low, high)[keep], np.maximum(low, high)[keep]
    pairs, index = np.unique(low * count + high, return_inverse=True)
    return pairs // count, pairs % count, np.bincount(index.ravel(), conductance[keep]), np.bincount(aggregate, extra, count)


def hierarchy(first, second, conductance, extra, coarsest=2500):
    levels = []
    while True:
        count = len(extra)
        diagonal = extra + np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
        level = {"first": first, "second": second, "g": conductance, "diagonal": diagonal, "count": count}
        levels.append(level)
        if count <= coarsest:
            dense = np.diag(diagonal)
            np.add.at(dense, (first, second), -conductance)
            np.add.at(dense, (second, first), -conductance)
            level["inverse"] = np.linalg.inv(dense)
            return levels
        group, pairs = pair_up(first, second, conductance, count)
        coarse = coarsen(first, second, conductance, extra, group, pairs)
        quads, total = pair_up(coarse[0], coarse[1], coarse[2], pairs)
        level["aggregate"] = quads[group]
        first, second, conductance, extra = coarsen(first, second, conductance, extra, level["aggregate"], total)


def product(level, x):
    return level["diagonal"] * x - np.bincount(level["first"], level["g"] * x[level["second"]], level["count"]) \
        - np.bincount(level["second"], level["g"] * x[level["first"]], level["count"])


def cycle(levels, depth, rhs, omega=0.7):
    level = levels[depth]
    if "inverse" in level:
        return level["inverse"] @ rhs
    scale = omega / level["diagonal"]
    x = scale * rhs
    residual = rhs - product(level, x)
    below = levels[depth + 1]
    x += cycle(levels, depth + 1, np.bincount(level["aggregate"], residual, below["count"]))[level["aggregate"]]
    x += scale * (rhs - product(level, x))
    return x


# Conjugate gradient with an aggregation multigrid preconditioner. Plain
# Jacobi needs tens of thousands of steps on this grid, because the rails
# and the via arrays differ in conductance by five orders.
def solve(first, second, conductance, sinks, fixed, tolerance=1e-10, limit=5000):
    free = np.flatnonzero(~fixed)
    index = -np.ones(len(fixed), dtype=np.int64)
    index[free] = np.arange(len(free))
    inner = ~fixed[first] & ~fixed[second]
    tied = np.where(fixed[first], second, first)[~inner & ~(fixed[first] & fixed[second])]
    tied_g = conductance[~inner & ~(fixed[first] & fixed[second])]
    levels = hierarchy(index[first[inner]], index[second[inner]], conductance[inner],
                       np.bincount(index[tied], tied_g, len(free)))

    rhs = sinks[free]
    x = np.zeros(len(free))
    residual = rhs.copy()
    norm = np.linalg.norm(rhs)
    step = cycle(levels, 0, residual)
    direction = step.copy()
    rho = residual @ step
    for iteration in range(limit):
        image = product(levels[0], direction)
        alpha = rho / (direction @ image)
        x += alpha * direction
        residual -= alpha * image
        if np.linalg.norm(residual) < tolerance * norm:
            drop = np.zeros(len(fixed))
            drop[free] = x
            return drop, iteration + 1
        step = cycle(levels, 0, residual)
        rho, previous = residual @ step, rho
        direction = step + (rho / previous) * direction
    fail(f"solver did not converge in {limit} iterations")


# ------------------------------------------------------------------
# Path from cell to bump
# ------------------------------------------------------------------

def climb(start, drop, first, second, conductance, sources):
    order = np.argsort(np.concatenate([first, second]), kind="stable")
    ends = np.concatenate([second, first])[order]
    edges = np.concatenate([np.arange(len(first))] * 2)[order]
    offsets = np.searchsorted(np.concatenate([first, second])[order], np.arange(len(drop) + 1))

    path = []
    node = start
    while not sources[node]:
        neighbours = ends[offsets[node]:offsets[node + 1]]
        links = edges[offsets[node]:offsets[node + 1]]
        inflow = (drop[node] - drop[neighbours]) * conductance[links]
        best = int(np.argmax(inflow))
        if inflow[best] <= 0:
            fail(f"path stops at a local minimum of the drop (node {node})")
        path.append((int(links[best]), drop[node] - drop[neighbours[best]]))
        node = int(neighbours[best])
    return path


def group_path(path, kinds, layers, first, second, xs, ys, dbu):
    totals = dict.fromkeys(GROUPS, 0.0)
    labels = []
    for edge, delta in path:
        pair = tuple(sorted((layers[first[edge]], layers[second[edge]]), key=lambda name: int(name[1:])))
        if "ITermNode" in (kinds[first[edge]], kinds[second[edge]]):
            labels.append("M1/M2 rails")
        elif pair in EDGE_GROUP:
            labels.append(EDGE_GROUP[pair])
        else:
            fail(f"no layer group for a resistor from {pair[0]} to {pair[1]}")

    # An M6-M9 stack lands on M9 through V8 itself. Its M8 landing is short,
    # so an M8 run below a V8 that never leaves it belongs to the stack.
    index = 0
    while index < len(path):
        if labels[index] != "M8":
            index += 1
            continue
        end = index
        while end < len(path) and labels[end] == "M8":
            end += 1
        length = sum(np.hypot(xs[first[e]] - xs[second[e]], ys[first[e]] - ys[second[e]]) for e, _ in path[index:end]) / dbu
        below = index > 0 and labels[index - 1] == "M6-M9 stacks"
        above = end < len(path) and labels[end] == "M8-M9 vias"
        if below and above and length < 1.6:
            for position in range(index, end + 1):
                labels[position] = "M6-M9 stacks"
        index = end
    for position in range(1, len(path)):
        if labels[position] == "M8-M9 vias" and labels[position - 1] == "M6-M9 stacks":
            labels[position] = "M6-M9 stacks"

    for (edge, delta), label in zip(path, labels):
        totals[label] += delta
    return totals


# ------------------------------------------------------------------
# One net
# ------------------------------------------------------------------

def analyse(folder, net, work, cells):
    script = read_script(need(os.path.join(folder, f"{net}.tcl")))
    voltages = read_voltages(need(os.path.join(folder, f"{net}.voltage.csv")))
    currents = read_currents(need(os.path.join(folder, f"{net}.current.csv")))
    reported = read_log(need(os.path.join(folder, f"{net}.log")))
    need(script["odb"])
    volts = script["volts"]
    ground = script["net"] == "VSS"

    deck, dbu = write_deck(script, work)
    names0, names1, ohms = read_deck(deck)
    names, inverse = np.unique(np.concatenate([names0, names1]), return_inverse=True)
    first, second = inverse[:len(ohms)], inverse[len(ohms):]
    kinds, layers, xs, ys = split_names(names)
    conductance = 1.0 / ohms

    # Cell sinks and bump sources
    voltages["node"] = ("ITermNode_" + voltages["Layer"] + "_"
                        + (voltages["X location"] * dbu).round().astype(int).astype(str) + "_"
                        + (voltages["Y location"] * dbu).round().astype(int).astype(str))
    voltages["amperes"] = voltages["Instance"].map(script["watts"]).fillna(0.0) / volts
    position = np.searchsorted(names, voltages["node"].to_numpy())
    position[position >= len(names)] = 0
    if (names[position] != voltages["node"].to_numpy()).any():
        fail(f"{net}: a cell terminal of the voltage file is not in the deck")
    voltages["index"] = position
    sinks = np.bincount(position, voltages["amperes"].to_numpy(), len(names))

    # Sign-off holds every node under a feed pad at the rail, not only the
    # pad's own terminal node.
    sources = kinds == "BPinNode"
    for layer, x0, y0, x1, y1 in script["feeds"]:
        sources |= (layers == layer) & (xs >= int(x0)) & (xs <= int(x1)) & (ys >= int(y0)) & (ys <= int(y1))

    drop, iterations = solve(first, second, conductance, sinks, sources)

    # Agreement with sign-off
    signoff_drop = voltages["Voltage"].to_numpy() if ground else volts - voltages["Voltage"].to_numpy()
    own_drop = drop[position]
    correlation = np.corrcoef(signoff_drop, own_drop)[0, 1]
    worst_signoff = signoff_drop.max()
    worst_own = own_drop.max()
    difference = abs(worst_own - worst_signoff) / worst_signoff

    keys = lambda layer, x, y: layer + "_" + (x * dbu).round().astype(int).astype(str) + "_" + (y * dbu).round().astype(int).astype(str)
    measured = pd.Series(currents["Current"].to_numpy(),
                         index=keys(currents["Node0 Layer"], currents["Node0 X location"], currents["Node0 Y location"]) + "|"
                         + keys(currents["Node1 Layer"], currents["Node1 X location"], currents["Node1 Y location"]))
    plain = (kinds[first] == "Node") & (kinds[second] == "Node")
    own_current = pd.Series(np.abs(drop[first] - drop[second])[plain] * conductance[plain],
                            index=pd.Series(names[first][plain]).str.removeprefix("Node_")
                            + "|" + pd.Series(names[second][plain]).str.removeprefix("Node_"))
    matched = own_current.index.isin(measured.index)
    if len(measured) != plain.sum() or not matched.all():
        fail(f"{net}: the current file has {len(measured)} resistors, the deck {plain.sum()} "
             f"({(~matched).sum()} of the deck's not in the file)")
    current_correlation = np.corrcoef(measured.reindex(own_current.index).to_numpy(), own_current.to_numpy())[0, 1]

    summary = {
        "net": net, "iterations": iterations, "worst_signoff": worst_signoff, "worst_own": worst_own,
        "reported": reported, "difference": difference, "correlation": correlation,
        "current_correlation": current_correlation,
        "largest_error": np.abs(own_drop - signoff_drop).max(),
    }
    if difference > AGREEMENT:
        fail(f"{net}: solved worst drop {worst_own * 1e3:.3f} mV against sign-off's "
             f"{worst_signoff * 1e3:.3f} mV ({difference:.1%}, limit {AGREEMENT:.0%})")
    if correlation < CORRELATION:
        fail(f"{net}: solved drops correlate with sign-off's at only {correlation:.5f}")

    # Worst cell, a median cell and any named ones
    powered = voltages[voltages["amperes"] > 0].assign(drop=signoff_drop[voltages["amperes"].to_numpy() > 0])
    worst = powered.loc[powered["drop"].idxmax()]
    median = powered.iloc[(powered["drop"] - powered["drop"].median()).abs().argsort().iloc[0]]
    points = [("worst", worst), ("median", median)]
    for cell in cells:
        rows = voltages[voltages["Instance"] == cell]
        if rows.empty:
            fail(f"{net}: no terminal of {cell} in the voltage file")
        points.append((cell, rows.iloc[0]))

    splits = []
    for label, row in points:
        path = climb(int(row["index"]), drop, first, second, conductance, sources)
        totals = group_path(path, kinds, layers, first, second, xs, ys, dbu)
        splits.append({
            "label": label, "cell": row["Instance"], "x": row["X location"], "y": row["Y location"],
            "signoff": row["Voltage"] if ground else volts - row["Voltage"],
            "solved": drop[int(row["index"])], "totals": totals, "steps": len(path),
        })
    return summary, splits, volts


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def report(folder, results):
    lines = [f"Drop split for {folder}", ""]
    for summary, splits, volts in results:
        lines.append(f"{summary['net']}: worst drop solved {summary['worst_own'] * 1e3:.3f} mV, sign-off "
                     f"{summary['worst_signoff'] * 1e3:.3f} mV at a cell terminal ({summary['reported'] * 1e3:.2f} mV in "
                     f"its log), {summary['difference']:.3%} apart; correlation over every terminal "
                     f"{summary['correlation']:.6f}, largest difference {summary['largest_error'] * 1e6:.1f} uV; "
                     f"resistor currents correlate at {summary['current_correlation']:.6f}; "
                     f"{summary['iterations']} solver iterations")
    lines.append("")

    columns = []
    for summary, splits, volts in results:
        for split in splits:
            columns.append((summary["net"], split, volts))
    lines.append("| Layer group | " + " | ".join(f"{net} {split['label']} mV | %" for net, split, _ in columns) + " |")
    lines.append("|---|" + "---:|---:|" * len(columns))
    for group in GROUPS:
        cells = [f"{split['totals'][group] * 1e3:.2f} | {split['totals'][group] / volts:.2%}" for _, split, volts in columns]
        lines.append(f"| {group} | " + " | ".join(cells) + " |")
    cells = [f"**{sum(split['totals'].values()) * 1e3:.2f}** | **{sum(split['totals'].values()) / volts:.2%}**"
             for _, split, volts in columns]
    lines.append("| Total | " + " | ".join(cells) + " |")
    cells = [f"{split['signoff'] * 1e3:.2f} | {split['signoff'] / volts:.2%}" for _, split, volts in columns]
    lines.append("| Sign-off at the cell | " + " | ".join(cells) + " |")
    lines.append("")
    for net, split, _ in columns:
        lines.append(f"- {net} {split['label']}: {split['cell']} at ({split['x']:.3f}, {split['y']:.3f}) um, "
                     f"{split['steps']} resistors to the bump")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's static IR drop by layer along the path from bump to cell.")
    parser.add_argument("folder", help="sign-off's ir/ folder with NET.tcl, NET.log, NET.voltage.csv and NET.current.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--cell", action="append", default=[], help="another instance to split")
    parser.add_argument("--work", help="folder for the decks (a temporary one by default)")
    arguments = parser.parse_args()

    if not os.path.isdir(arguments.folder):
        fail(f"{arguments.folder} is not a folder")
    for net in arguments.nets:
        for suffix in ("tcl", "log", "voltage.csv", "current.csv"):
            need(os.path.join(arguments.folder, f"{net}.{suffix}"))

    results = []
    with tempfile.TemporaryDirectory() as scratch:
        work = arguments.work or scratch
        os.makedirs(work, exist_ok=True)
        for net in arguments.nets:
            results.append(analyse(arguments.folder, net, work, arguments.cell))
    report(arguments.folder, results)


if __name__ == "__main__":
    main()

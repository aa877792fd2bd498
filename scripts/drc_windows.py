#!/usr/bin/env python3
# ------------------------------------------------------------------
# drc_windows.py    which of the die's windows sign-off's drc judged
# ------------------------------------------------------------------
"""Usage: drc_windows.py WIDTH_UM HEIGHT_UM [--size UM] [--macros DEF LEF,LEF...] DRC_FOLDER...

Sign-off's drc check on ASAP7 runs the deck on a draw of the die's
windows, writing each window's clip as drc/windowN.gds in its output
folder, and prints how many it ran ("the deck ran on 104 of the die's 520
windows"). The die is split into ceil(WIDTH / size) columns and
ceil(HEIGHT / size) rows of equal windows (size 10 um). For each clip,
each layer whose shapes some window's box, grown by the halo, holds
counts them for every such window (a layer that the clip keeps whole,
past every window's halo, is left out), and the clip covers the window
that holds the most counted shapes, at least half of them, and more than
any other. A clip without such a window fails the script, as does a folder
without clips, a folder
whose report.json does not show its drc check passed (an unfinished or
failed run), and a report whose count of windows differs from the clips.
Prints for each folder the windows it covered, then
the union and every window not covered, with its box in um.
With --macros, each window not judged also gets the share of its area
that the DEF's instances of the LEFs' macros cover.
Run it with the Python that has the klayout module ($PYTHON_EXE).
"""

import glob
import json
import math
import os
import re
import sys

import klayout.db as db

# A clip reaches this far (um) past its window: 0.606 to 0.618 on run 20's clips
HALO = 0.63


def finished_run(folder, columns, rows):
    """The number of windows that the folder's passed drc run judged, by its report."""
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"drc_windows: {path}: {error}")
    check = report.get("checks", {}).get("drc")
    if not check or check.get("status") != "pass":
        sys.exit(f"drc_windows: {folder}: its drc check did not pass or did not run")
    for note in check.get("notes", []):
        found = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if found:
            if int(found.group(2)) != columns * rows:
                sys.exit(f"drc_windows: {folder}: the report counts {found.group(2)} windows, "
                         f"not {columns * rows}")
            return int(found.group(1))
    sys.exit(f"drc_windows: {folder}: its report gives no count of windows")


def windows_of(folder, columns, rows, width, height):
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not clips:
        sys.exit(f"drc_windows: no window clips in {folder}/drc")
    step_x, step_y = width / columns, height / rows
    covered = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cells()
        if len(top) != 1:
            sys.exit(f"drc_windows: {clip} has {len(top)} top cells")
        # Each layer lies in the windows whose box, grown by the halo,
        # holds its shapes' box, and counts its shapes for each of them.
        # The clip's window is the one that holds the most counted shapes,
        # at least half of them, and more than any other window does
        # (a clip over a macro may hold one row of cells on a window's
        # edge, which its other layers place).
        votes = {}
        total = 0
        for index in layout.layer_indexes():
            region = db.Region(top[0].begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if box.width() > step_x + 2 * HALO or box.height() > step_y + 2 * HALO:
                continue
            holders = set()
            first_column, first_row = int(box.left // step_x), int(box.bottom // step_y)
            for column in range(max(0, first_column - 1), min(columns, first_column + 2)):
                for row in range(max(0, first_row - 1), min(rows, first_row + 2)):
                    window = db.DBox(column * step_x - HALO, row * step_y - HALO,
                                     (column + 1) * step_x + HALO, (row + 1) * step_y + HALO)
                    if window.contains(box.p1) and window.contains(box.p2):
                        holders.add((column, row))
            if not holders:
                continue  # kept whole by the clip: its shapes reach past every window's halo
            total += region.count()
            for holder in holders:
                votes[holder] = votes.get(holder, 0) + region.count()
        if not votes:
            sys.exit(f"drc_windows: {clip}: no layer lies in one window and its halo")
        ranked = sorted(votes.items(), key=lambda item: -item[1])
        place, count = ranked[0]
        if count < 0.5 * total or (len(ranked) > 1 and ranked[1][1] == count):
            sys.exit(f"drc_windows: {clip}: its layers lie in the windows {ranked[:3]} of {total} shapes, "
                     "not in one")
        covered.add(place)
    return len(clips), covered


def macro_boxes(def_path, lef_paths):
    """Boxes (um) of the DEF's instances of the macros that the LEFs define."""
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                               text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    boxes = []
    units = None
    for line in open(def_path):
        if units is None:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            continue
        found = re.match(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if found and found.group(1) in sizes:
            width, height = sizes[found.group(1)]
            if found.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(found.group(2)) / units, int(found.group(3)) / units
            boxes.append((x, y, x + width, y + height))
    if not boxes:
        sys.exit(f"drc_windows: no instance of {', '.join(sorted(sizes)) or 'any macro'} in {def_path}")
    return boxes


def main():
    arguments = sys.argv[1:]
    macros = None
    if "--macros" in arguments:
        where = arguments.index("--macros")
        macros = macro_boxes(arguments[where + 1], arguments[where + 2].split(","))
        del arguments[where:where + 3]
    size = 10.0
    if "--size" in arguments:
        where = arguments.index("--size")
        size = float(arguments[where + 1])
        del arguments[where:where + 2]
    if len(arguments) < 3:
        sys.exit(__doc__)
    width, height = float(arguments[0]), float(arguments[1])
    columns, rows = math.ceil(width / size), math.ceil(height / size)
    step_x, step_y = width / columns, height / rows
    union = set()
    for folder in arguments[2:]:
        judged = finished_run(folder, columns, rows)
        count, covered = windows_of(folder, columns, rows, width, height)
        if count != judged:
            sys.exit(f"drc_windows: {folder}: {count} clips, but its report says {judged} windows")
        if len(covered) != count:
            sys.exit(f"drc_windows: {folder}: {count} clips but {len(covered)} distinct windows")
        new = covered - union
        union |= covered
        print(f"{folder}: {count} windows, {len(new)} not judged before, {len(union)} of {columns * rows} so far")
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - union)
    print(f"windows judged: {len(union)} of {columns * rows} ({columns} columns of {step_x:.3f} um, "
          f"{rows} rows of {step_y:.3f} um); not judged: {len(missing)}")
    for column, row in missing:
        x0, y0, x1, y1 = column * step_x, row * step_y, (column + 1) * step_x, (row + 1) * step_y
        share = ""
        if macros is not None:
            covered_area = sum(max(0.0, min(x1, c) - max(x0, a)) * max(0.0, min(y1, d) - max(y0, b))
                               for a, b, c, d in macros)
            share = f", {100 * covered_area / (step_x * step_y):.0f}% under macros"
        print(f"  not judged: column {column} row {row}, x {x0:.2f} to {x1:.2f}, y {y0:.2f} to {y1:.2f} um{share}")


if __name__ == "__main__":
    main()

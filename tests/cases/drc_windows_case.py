#!/usr/bin/env python3
# ------------------------------------------------------------------
# drc_windows_case.py    cases of scripts/drc_windows.py
# ------------------------------------------------------------------
"""Writes window clips of a 20 x 20 um die (four windows of 10 um) into
OUT/good, OUT/straddling and OUT/unfinished: in good, a clip whose dense
layer fills window (1, 1) with its halo and whose rails span the die; in
straddling, a clip whose only layer is a thin strip across the line
between windows (0, 0) and (1, 0), which no window holds alone; in
unfinished, good's clip without a report. Each but the last gets a
report.json of a passed drc check that ran on one of four windows. Run
with $PYTHON_EXE.

Usage: drc_windows_case.py OUT
"""

import json
import os
import sys

import klayout.db as db


def clip(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    for (layer, box) in boxes:
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(*box))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    layout.write(path)


def report(folder):
    note = "the deck ran on 1 of the die's 4 windows; --seed draws others"
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump({"checks": {"drc": {"status": "pass", "notes": [note]}}}, handle)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    dense = [(18, (10.0 + 0.5 * i, 10.0, 10.2 + 0.5 * i, 20.0)) for i in range(20)]
    clip(os.path.join(out, "good", "drc", "window0.gds"),
         dense + [(20, (0.0, 9.9, 20.0, 10.1)), (235, (0.0, 0.0, 20.0, 20.0))])
    clip(os.path.join(out, "straddling", "drc", "window0.gds"), [(18, (9.8, 2.0, 10.2, 8.0))])
    clip(os.path.join(out, "unfinished", "drc", "window0.gds"), dense)
    report(os.path.join(out, "good"))
    report(os.path.join(out, "straddling"))


if __name__ == "__main__":
    main()

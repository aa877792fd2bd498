#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_image.py    picture of a routed GDS, by layer
# ------------------------------------------------------------------
"""Usage: gds_image.py LAYOUT.gds OUT.png [WIDTH] [--box X0,Y0,X1,Y1]
                    [--mark DEF PREFIX]

Draws the top cell flat, metals M1 to M9 only; the supply straps on M8
and M9 are hatched so that the signal routing below shows. With --box
(um) only that window is drawn, the straps on M6 to M9 left out. With
--mark, the outline of every instance of DEF whose name starts with
PREFIX is drawn in white over the metals, sized by its cell in the GDS.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# The platform's GDS numbers of the metals (its KLayout layer properties)
ROUTING = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0),
           "M6": (60, 0), "M7": (70, 0), "M8": (80, 0), "M9": (90, 0)}
COLOURS = {
    "M1": 0x8080ff, "M2": 0x4060ff, "M3": 0x40c040, "M4": 0xd0a020,
    "M5": 0xe05050, "M6": 0xa050e0, "M7": 0x40c0c0, "M8": 0x808080,
    "M9": 0x606060,
}


def mark_boxes(layout, def_path, prefix):
    """Boxes (um) of the DEF's placed instances whose names start with prefix."""
    boxes = []
    units = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            found = pattern.match(line)
            if not found or not found.group(1).startswith(prefix):
                continue
            cell = layout.cell(found.group(2))
            if cell is None:
                sys.exit(f"gds_image: no cell {found.group(2)} in the GDS")
            size = cell.dbbox()
            x = int(found.group(3)) / units
            y = int(found.group(4)) / units
            boxes.append(db.DBox(x, y, x + size.width(), y + size.height()))
    if units is None or not boxes:
        sys.exit(f"gds_image: no instance named {prefix}* placed in {def_path}")
    return boxes


def main():
    arguments = sys.argv[1:]
    window = None
    if "--box" in arguments:
        where = arguments.index("--box")
        try:
            window = [float(value) for value in arguments[where + 1].split(",")]
        except (IndexError, ValueError):
            sys.exit(__doc__)
        if len(window) != 4 or window[2] <= window[0] or window[3] <= window[1]:
            sys.exit(__doc__)
        del arguments[where:where + 2]
    mark = None
    if "--mark" in arguments:
        where = arguments.index("--mark")
        if len(arguments) < where + 3:
            sys.exit(__doc__)
        mark = (arguments[where + 1], arguments[where + 2])
        del arguments[where:where + 3]
    if len(arguments) not in (2, 3):
        sys.exit(__doc__)
    source, target = arguments[0], arguments[1]
    width = int(arguments[2]) if len(arguments) == 3 else 1600

    view = lay.LayoutView()
    index = view.load_layout(source, True)
    view.clear_layers()
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds_image: no single top cell in {source}")

    for name, (layer, datatype) in ROUTING.items():
        if window is not None and name in ("M6", "M7", "M8", "M9"):
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.name = name
        props.fill_color = COLOURS[name]
        props.frame_color = COLOURS[name]
        props.dither_pattern = 1 if name in ("M8", "M9") else 0
        props.transparent = name in ("M8", "M9")
        view.insert_layer(view.end_layers(), props)

    if mark is not None:
        marks = mark_boxes(layout, *mark)
        marker = layout.layer(db.LayerInfo(1000, 0, "marks"))
        for box in marks:
            top.shapes(marker).insert(box)
        props = lay.LayerPropertiesNode()
        props.source = "1000/0@1"
        props.name = "marks"
        props.frame_color = 0xffffff
        props.fill_color = 0xffffff
        props.dither_pattern = 1
        props.width = 2
        view.insert_layer(view.end_layers(), props)
        print(f"gds_image: {len(marks)} instances of {mark[0]} marked")

    view.max_hier()
    if window is None:
        view.zoom_fit()
        box = top.dbbox()
    else:
        box = db.DBox(*window)
        view.zoom_box(box)
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(target, width, height)
    print(f"gds_image: {top.name} {box.width():.1f} x {box.height():.1f} um -> {target}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------
# layout_image.py    PNG picture from instance boxes
# ------------------------------------------------------------------

import argparse
import collections
import struct
import zlib

WIDTH = 1300
COLOURS = {
    "cell": (150, 170, 215),
    "flop": (60, 140, 90),
    "tap": (200, 200, 200),
    "blockage": (245, 210, 150),
    "macro": (40, 60, 130),
    "pin": (200, 40, 40),
}
ORDER = ["blockage", "tap", "cell", "flop", "macro", "pin"]

# Units by the prefix of a register or net name, the longest match decides.
# Registers that drive a module output carry the parent's net name, so
# the top-level and back-end names are listed with their units.
UNITS = [
    ("Descriptor queue, fetch issue and tracker", (31, 119, 180),
     ["u_fetch", "m_axi_", "page_", "fetch_"]),
    ("Page walker and table cache", (255, 127, 14), ["u_fetch.u_page_walker"]),
    ("Landing buffer", (44, 160, 44),
     ["u_fetch.u_landing_buffer", "land_rd_data", "land_rd_grant", "land_rd_valid"]),
    ("Scale path", (188, 189, 34),
     ["u_fetch.u_scale_path", "scale_rd_data", "scale_rd_grant", "scale_rd_valid"]),
    ("Assembly sequencer and corner-turn", (214, 39, 40),
     ["u_assemble", "land_rd_addr", "land_rd_req", "scale_rd_addr", "scale_rd_req", "slots_free", "assemble_"]),
    ("Lanes", (148, 103, 189), ["u_assemble.u_lanes", "u_assemble.results"]),
    ("Tile buffer and port", (23, 190, 207),
     ["u_assemble.u_buffer", "u_assemble.u_port", "u_assemble.read_", "u_assemble.tile_written",
      "tile_rd_data", "tile_info"]),
    ("Registers, control and resets", (227, 119, 194),
     ["u_lite_regs", "u_lite_reset", "u_core_ctrl", "u_core_reset", "lite_", "s_axil_", "cfg_", "core_",
      "flush", "enable", "data_base", "scale_base", "block_shift", "scale_shift", "err_info",
      "bt_miss_count", "desc_count", "done_count", "err_count", "rstall_count", "tile_count"]),
]
UNATTRIBUTED = ("Not attributed", (190, 190, 190))
MACRO_EDGE = (20, 20, 20)
PIN_MARK = (20, 20, 20)
TEXT = (0, 0, 0)

# Nets with more members are clocks, resets and broadcasts
FANOUT_LIMIT = 40

# Capitals 5 x 7, one row a word
FONT = {
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "####. #...# #...# #...# #...# #...# ####.",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "####. ....# ....# .###. ....# ....# ####.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    "-": "..... ..... ..... ##### ..... ..... .....",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "/": "..... ....# ...#. ..#.. .#... #.... .....",
    "_": "..... ..... ..... ..... ..... ..... #####",
}
TEXT_SCALE = 2


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.palette = [(255, 255, 255)]
        self.pixels = bytearray(width * height)

    def index(self, colour):
        if colour not in self.palette:
            self.palette.append(colour)
        return self.palette.index(colour)

    def fill(self, left, top, right, bottom, colour):
        left, right = max(0, left), min(self.width, right)
        top, bottom = max(0, top), min(self.height, bottom)
        if right <= left:
            return
        run = bytes([self.index(colour)]) * (right - left)
        for row in range(top, bottom):
            start = row * self.width + left
            self.pixels[start:start + right - left] = run

    def outline(self, left, top, right, bottom, colour, thickness):
        self.fill(left, top, right, top + thickness, colour)
        self.fill(left, bottom - thickness, right, bottom, colour)
        self.fill(left, top, left + thickness, bottom, colour)
        self.fill(right - thickness, top, right, bottom, colour)

    def text(self, left, top, words, colour):
        for position, char in enumerate(words.upper()):
            rows = FONT.get(char, "").split()
            x = left + position * 6 * TEXT_SCALE
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.fill(x + column * TEXT_SCALE, top + row * TEXT_SCALE,
                                  x + (column + 1) * TEXT_SCALE, top + (row + 1) * TEXT_SCALE, colour)

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[row * self.width:(row + 1) * self.width])
                       for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)))
            handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in self.palette)))
            handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            handle.write(chunk(b"IEND", b""))


def read_boxes(path):
    shapes = {kind: [] for kind in ORDER}
    die = None
    with open(path) as handle:
        for line in handle:
            kind, *fields = line.split()
            box = [int(v) for v in fields[:4]]
            if kind == "die":
                die = box
                continue
            names = fields[4:6]
            nets = fields[6].split(",") if len(fields) > 6 else []
            shapes[kind].append((box, names, nets))
    return die, shapes


def unit_group(names):
    for name in names:
        best, length = None, 0
        for group, (_, _, prefixes) in enumerate(UNITS):
            for prefix in prefixes:
                if name.startswith(prefix) and len(prefix) > length:
                    best, length = group, len(prefix)
        if best is not None:
            return best
    return None


def attribute(cells):
    # Named cells set their unit, then every other cell takes the unit most
    # common among its neighbours on nets below the fanout limit, in rounds.
    groups = [unit_group(names) for _, names, _ in cells]
    members = collections.defaultdict(list)
    for number, (_, _, nets) in enumerate(cells):
        for net in nets:
            members[net].append(number)
    neighbours = {}
    for number, (_, _, nets) in enumerate(cells):
        if groups[number] is None:
            neighbours[number] = [other for net in nets if len(members[net]) <= FANOUT_LIMIT
                                  for other in members[net] if other != number]

    while True:
        found = {}
        for number, others in neighbours.items():
            if groups[number] is not None:
                continue
            votes = collections.Counter(groups[other] for other in others if groups[other] is not None)
            if votes:
                found[number] = votes.most_common(1)[0][0]
        if not found:
            return groups
        for number, group in found.items():
            groups[number] = group


def draw_kinds(canvas, die, shapes, scale):
    for kind in ORDER:
        for box, _, _ in shapes[kind]:
            canvas.fill(*pixel_box(box, die, scale), COLOURS[kind])


def draw_units(canvas, die, shapes, scale, legend_top):
    cells = shapes["cell"] + shapes["flop"]
    groups = attribute(cells)
    entries = [(name, colour) for name, colour, _ in UNITS] + [UNATTRIBUTED]
    counts = collections.Counter(len(UNITS) if group is None else group for group in groups)
    for (box, _, _), group in zip(cells, groups):
        colour = entries[len(UNITS) if group is None else group][1]
        canvas.fill(*pixel_box(box, die, scale), colour)
    for box, _, _ in shapes["macro"]:
        left, top, right, bottom = pixel_box(box, die, scale)
        canvas.fill(left, top, right, bottom, (255, 255, 255))
        canvas.outline(left, top, right, bottom, MACRO_EDGE, 3)
    for box, _, _ in shapes["pin"]:
        canvas.fill(*pixel_box(box, die, scale), PIN_MARK)

    # Legend, two columns under the die
    entries.append(("SRAM macro (outline)", None))
    rows = legend_rows()
    for position, (name, colour) in enumerate(entries):
        left = 20 + (position // rows) * (WIDTH // 2)
        top = legend_top + 12 + (position % rows) * 26
        if colour is None:
            canvas.outline(left, top, left + 28, top + 16, MACRO_EDGE, 3)
        else:
            canvas.fill(left, top, left + 28, top + 16, colour)
            name = f"{name} {counts[position]:,}"
        canvas.text(left + 40, top + 1, name, TEXT)


def legend_rows():
    return (len(UNITS) + 3) // 2


def pixel_box(box, die, scale):
    x0, y0, x1, y1 = box
    left = int((x0 - die[0]) * scale)
    right = max(left + 1, int((x1 - die[0]) * scale))
    top = int((die[3] - y1) * scale)
    bottom = max(top + 1, int((die[3] - y0) * scale))
    return left, top, right, bottom


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", action="store_true", help="colour cells by unit, with a legend")
    parser.add_argument("boxes")
    parser.add_argument("image")
    options = parser.parse_args()

    die, shapes = read_boxes(options.boxes)
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    if options.units:
        canvas = Canvas(WIDTH, height + 24 + legend_rows() * 26)
        canvas.fill(0, height, WIDTH, height + 1, MACRO_EDGE)
        draw_units(canvas, die, shapes, scale, height)
    else:
        canvas = Canvas(WIDTH, height)
        draw_kinds(canvas, die, shapes, scale)
    canvas.write_png(options.image)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================
# die_map.py  floorplan and congestion pictures of a level
# ==============================================================

import argparse
import re
import struct
import sys
import zlib

import numpy

# ==============================================================
# Colours and sizes
# ==============================================================
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
CONGESTION_DIE = (238, 238, 238)
# Fill and edge
PARTITION = ((205, 222, 250), (20, 60, 170))
SRAM = ((190, 235, 190), (0, 120, 40))
# Overflow 1, 2, 3, and 4 or more
OVERFLOW_COLOURS = ((250, 60, 40), (200, 0, 0), (140, 0, 0), (80, 0, 0))
FULL_BIN_GREY = 80

MARGIN = 4
# Overflow boxes are a fraction of a micron wide, so each is drawn at
# least this many pixels wide to stay visible at a low scale
MIN_BOX = 4

SRAM_MASTER = re.compile(r"^(fakeram|fakeregfile)")
FILL_MASTER = re.compile(r"FILLER|DECAP|TAPCELL")
ORIENTS = ("N", "S", "FN", "FS", "E", "W", "FE", "FW")
TURNED = ("E", "W", "FE", "FW")

# 3x5 glyphs, one octal digit per row, top row first
GLYPHS = dict(zip("0123456789abcdefghijklmnopqrstuvwxyz_.-[]/", (
    "75557 26227 71747 71317 55711 74717 74757 71122 75757 75717 "
    "25755 65656 34443 65556 74647 74644 34553 55755 72227 11152 55655 44447 57755 "
    "65555 25552 65644 25563 65655 34216 72222 55557 55552 55775 55255 55222 71247 "
    "00007 00002 00700 64446 31113 11244").split()))


class MapError(Exception):
    pass


# ==============================================================
# Inputs
# ==============================================================
def read_lefs(paths):
    """master -> [width, height, is a block] in microns"""
    masters = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split() or [""]
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = [None, None, False]
                elif name and words[0] == "SIZE":
                    masters[name][0:2] = float(words[1]), float(words[3])
                elif name and words[0] == "CLASS":
                    masters[name][2] = words[1] == "BLOCK"
                elif words[:2] == ["END", name]:
                    name = None
    return masters


def read_def(path, masters):
    """die box, macros and standard-cell boxes, all in microns"""
    units = die = declared = None
    macros, cells, statement = [], [], []
    count = 0
    # Only the header and the components are read; the nets that follow
    # hold most of a routed DEF
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [float(word) for word in words[1:-1] if word not in ("(", ")")]
                    if words[-1] != ";" or len(die) < 4:
                        raise MapError(f"{path}: unparsed DIEAREA: {line.strip()}")
                elif words[:1] == ["COMPONENTS"]:
                    for key, value in (("UNITS DISTANCE MICRONS", units), ("DIEAREA", die)):
                        if value is None:
                            raise MapError(f"{path}: no {key} ahead of COMPONENTS")
                    declared = int(words[1])
                continue
            if words[:1] == ["END"] and not statement:
                break
            statement += words
            if statement and statement[-1] == ";":
                count += 1
                component(statement, units, masters, macros, cells)
                statement = []

    if declared is None:
        raise MapError(f"{path}: no COMPONENTS section")
    if count != declared:
        raise MapError(f"{path}: {count} components read, {declared} declared")
    die = numpy.array((min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))) / units
    return die, macros, numpy.array(cells, dtype=float).reshape(-1, 4)


def component(words, units, masters, macros, cells):
    if words[0] != "-" or len(words) < 4:
        raise MapError(f"unparsed component: {' '.join(words)}")
    name, master = words[1], words[2]
    if name.startswith("FILLER") or FILL_MASTER.search(master):
        return
    for index in range(3, len(words) - 5):
        if words[index] in ("PLACED", "FIXED", "COVER") and words[index + 1:index + 5:3] == ["(", ")"]:
            break
    else:
        raise MapError(f"component {name} is not placed")
    x, y, orient = float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5]
    if orient not in ORIENTS:
        raise MapError(f"component {name}: unknown orientation {orient}")
    size = masters.get(master)
    if size is None or size[0] is None:
        raise MapError(f"master {master} of {name} has no SIZE in the LEF files")
    width, height = (size[1], size[0]) if orient in TURNED else (size[0], size[1])
    box = (x, y, x + width, y + height)
    if size[2]:
        macros.append((name.replace("\\", ""), master, box))
    else:
        cells.append(box)


def read_congestion(path):
    """(box, overflow) of every violation of a global-route report"""
    number = r"(-?[\d.]+)"
    header = re.compile(r"violation type: \S.*")
    sources = re.compile(r"\s+srcs:.*")
    comment = re.compile(r"\s+comment: capacity:(\d+) usage:(\d+) congestion:-?\d+")
    bbox = re.compile(rf"\s+bbox = \({number}, {number}\) - \({number}, {number}\) on Layer \S+")
    boxes, inside, overflow = [], False, None
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if not text.strip() or inside and overflow is None and sources.fullmatch(text):
                continue
            if not inside and header.fullmatch(text):
                inside, overflow = True, None
            elif inside and overflow is None and comment.fullmatch(text):
                capacity, usage = comment.fullmatch(text).groups()
                overflow = int(usage) - int(capacity)
            elif inside and overflow is not None and bbox.fullmatch(text):
                boxes.append(([float(value) for value in bbox.fullmatch(text).groups()], overflow))
                inside = False
            else:
                raise MapError(f"{path}:{line_number}: unparsed line: {text!r}")
    if inside:
        raise MapError(f"{path}: last violation has no bbox")
    return boxes


# ==============================================================
# Drawing
# ==============================================================
class Picture:
    def __init__(self, die, scale):
        self.die, self.scale = die, scale
        width = round((die[2] - die[0]) * scale) + 2 * MARGIN
        height = round((die[3] - die[1]) * scale) + 2 * MARGIN
        self.pixels = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)

    def span(self, box, least=1):
        """pixel rows and columns of a box, north up"""
        spans = []
        for low, high in ((self.die[3] - box[3], self.die[3] - box[1]), (box[0] - self.die[0], box[2] - self.die[0])):
            low, high = MARGIN + low * self.scale, MARGIN + high * self.scale
            if high - low < least:
                low, high = (low + high - least) / 2, (low + high + least) / 2
            spans.append((max(round(low), 0), max(round(high), round(low) + 1)))
        return spans

    def fill(self, box, colour, least=1):
        (top, bottom), (left, right) = self.span(box, least)
        self.pixels[top:bottom, left:right] = colour

    def outline(self, box, colour, thickness):
        (top, bottom), (left, right) = self.span(box)
        inner = self.pixels[top + thickness:bottom - thickness, left + thickness:right - thickness].copy()
        self.pixels[top:bottom, left:right] = colour
        self.pixels[top + thickness:bottom - thickness, left + thickness:right - thickness] = inner

    def label(self, box, text):
        (top, bottom), (left, right) = self.span(box)
        unit = min(4, int(0.85 * (right - left) / (4 * len(text))), int(0.4 * (bottom - top) / 5))
        if unit < 1:
            return
        row = (top + bottom - 5 * unit) // 2
        column = (left + right - (4 * len(text) - 1) * unit) // 2
        for char in text.lower():
            for line, digit in enumerate(GLYPHS.get(char, "77777")):
                for bit in range(3):
                    if int(digit) & (4 >> bit):
                        y, x = row + line * unit, column + bit * unit
                        self.pixels[y:y + unit, x:x + unit] = INK
            column += 4 * unit

    def density(self, cells, bin_size):
        """grey level by the standard-cell share of each bin"""
        width, height = self.die[2] - self.die[0], self.die[3] - self.die[1]
        columns, rows = int(numpy.ceil(width / bin_size)), int(numpy.ceil(height / bin_size))
        low, high = (cells[:, :2] - self.die[:2]) / bin_size, (cells[:, 2:] - self.die[:2]) / bin_size
        first = numpy.floor(low).astype(int)
        reach = numpy.ceil(numpy.max(high - first, axis=0, initial=0)).astype(int)
        area = numpy.zeros(rows * columns)
        # Cells that cross a bin edge are shared out by overlap
        for step_x in range(reach[0]):
            for step_y in range(reach[1]):
                corner = first + (step_x, step_y)
                overlap = numpy.clip(numpy.minimum(high, corner + 1) - numpy.maximum(low, corner), 0, None)
                share = overlap[:, 0] * overlap[:, 1]
                keep = (share > 0) & (corner[:, 0] < columns) & (corner[:, 1] < rows)
                index = corner[keep, 1] * columns + corner[keep, 0]
                area += numpy.bincount(index, share[keep], minlength=rows * columns)
        bin_width = numpy.minimum(1, width / bin_size - numpy.arange(columns))
        bin_height = numpy.minimum(1, height / bin_size - numpy.arange(rows))
        share = numpy.clip(area.reshape(rows, columns) / numpy.outer(bin_height, bin_width), 0, 1)
        grey = (255 - share * (255 - FULL_BIN_GREY)).astype(numpy.uint8)

        (top, bottom), (left, right) = self.span(self.die)
        bin_x = (numpy.arange(left, right) + 0.5 - MARGIN) / self.scale / bin_size
        bin_y = (height * self.scale + MARGIN - 0.5 - numpy.arange(top, bottom)) / self.scale / bin_size
        bin_x = numpy.clip(bin_x.astype(int), 0, columns - 1)
        bin_y = numpy.clip(bin_y.astype(int), 0, rows - 1)
        self.pixels[top:bottom, left:right] = grey[bin_y[:, None], bin_x[None, :], None]

    def macros(self, macros):
        for name, master, box in macros:
            sram = SRAM_MASTER.match(master)
            self.fill(box, (SRAM if sram else PARTITION)[0])
            self.outline(box, (SRAM if sram else PARTITION)[1], 1 if sram else 2)
            if not sram:
                self.label(box, name)
        self.outline(self.die, INK, 2)

    def write(self, path):
        height, width, _ = self.pixels.shape
        rows = numpy.insert(self.pixels.reshape(height, -1), 0, 0, axis=1)
        chunks = ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                  (b"IDAT", zlib.compress(rows.tobytes())), (b"IEND", b""))
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            for kind, data in chunks:
                stream.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data)))
        return f"{width}x{height} px"


# ==============================================================
# Main
# ==============================================================
def main():
    parser = argparse.ArgumentParser(
        description="draw a level's floorplan with cell density, and its global-route congestion",
        epilog="Partitions are blue with their names, SRAMs green, cell density grey (darker is denser). "
               "Overflow boxes are red, darker for more overflow (1, 2, 3, 4 or more).")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--congestion", help="global-route congestion report")
    parser.add_argument("--out-floorplan", required=True, help="floorplan PNG")
    parser.add_argument("--out-congestion", help="congestion PNG")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron (default 2)")
    parser.add_argument("--bin", type=float, default=2.0, help="density bin in microns (default 2)")
    args = parser.parse_args()
    if (args.congestion is None) != (args.out_congestion is None):
        parser.error("--congestion and --out-congestion go together")

    try:
        boxes = read_congestion(args.congestion) if args.congestion else None
        die, macros, cells = read_def(args.def_file, read_lefs(args.lef))
        partitions = sum(1 for _, master, _ in macros if not SRAM_MASTER.match(master))
        counts = f"{len(macros)} macros ({partitions} partitions, {len(macros) - partitions} SRAMs)"

        floorplan = Picture(die, args.scale)
        floorplan.density(cells, args.bin)
        floorplan.macros(macros)
        size = floorplan.write(args.out_floorplan)
        print(f"floorplan {args.out_floorplan}: {size}, {counts}, {len(cells)} cells in {args.bin:g} um bins")

        if boxes is not None:
            congestion = Picture(die, args.scale)
            congestion.fill(die, CONGESTION_DIE)
            congestion.macros(macros)
            for box, overflow in boxes:
                congestion.fill(box, OVERFLOW_COLOURS[min(max(overflow, 1), 4) - 1], MIN_BOX)
            size = congestion.write(args.out_congestion)
            worst = max((overflow for _, overflow in boxes), default=0)
            print(f"congestion {args.out_congestion}: {size}, {counts}, {len(boxes)} boxes, worst overflow {worst}")
    except (MapError, OSError) as error:
        sys.exit(f"die_map: {error}")


if __name__ == "__main__":
    main()

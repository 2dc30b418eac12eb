#!/usr/bin/env python3
# ==============================================================
# check_floorplan.py  placed level against floorplan and scan targets
# ==============================================================

import argparse
import os
import re
import sys
from collections import defaultdict

# ==============================================================
# Targets
# ==============================================================
LEVELS = ("mrt_chan", "mrt_top")
PARTITION = "mrt_chan"

UTILIZATION_PLAN = 58.0
# The routed partition must stand within a point of the plan. A placed one
# must leave room for the growth that the flow settings expect from the
# clock tree and hold repair, and stand no more than 3 points below what
# that growth leaves.
UTILIZATION_TOLERANCE_ROUTED = 1.0
UTILIZATION_TOLERANCE_PLACED = 3.0
TOP_LAYER = {"mrt_chan": "M6", "mrt_top": "M7"}
CHAINS_PLAN = {"mrt_chan": 2, "mrt_top": 16}
PIN_TRACKS = 2

# Partition edges
PARTITION_WEST_PREFIXES = ("dsp_", "wd_", "rd_", "cpl_", "err_", "scan_")
PARTITION_WEST_NAMES = ("div_run", "rst_core_sync_n", "rst_ch_n", "clk_core")
PARTITION_WEST_LAYERS = ("M4", "M6")
PARTITION_EAST_PREFIXES = ("mc_",)

# Top edges and partition column
PARTITION_COUNT = 8
PARTITION_NAME = "u_chan_{}"
# Orientations that keep the partition's west pins on its west edge
PARTITION_ORIENTS = ("N", "FS")
CHANNEL_LIMIT = 10.0
CHANNEL_PLAN = 5.0
LINK_PREFIXES = ("m2s_", "s2m_")
LINK_SPAN = 300.0
CLOCK_PORTS = ("clk_core", "clk_scan")
CLOCK_OFFSET_LIMIT = 3.0
NORTH_PREFIXES = ("mgmt_", "rst_", "scan_")
EAST_PORT = re.compile(r"^mc(\d+)_")
PORT_BUFFER = re.compile(r"^(BUF|HB)")
SRAM_MASTER = re.compile(r"^(fakeregfile|fakeram7)")

# Kit views, read in place
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")

# Cells left out of the utilization: taps and end caps, fill and decap
PHYSICAL_CLASSES = ("WELLTAP", "SPACER", "ENDCAP")

# Lockup latches pass the chain from D to Q
LATCH_MASTER = re.compile(r"^(DHL|DLL)")


class ReadError(Exception):
    pass


# ==============================================================
# Flow settings (Tcl)
# ==============================================================
def tcl_words(text):
    words = []
    index = 0
    length = len(text)
    while index < length:
        while index < length and text[index].isspace():
            index += 1
        if index >= length:
            break
        if text[index] == "{":
            depth = 0
            start = index + 1
            while index < length:
                if text[index] == "\\":
                    index += 2
                    continue
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth != 0:
                raise ReadError(f"unbalanced braces in '{text.strip()[:60]}'")
            words.append(text[start:index])
            index += 1
        elif text[index] == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise ReadError(f"unbalanced quote in '{text.strip()[:60]}'")
            words.append(text[index + 1:end])
            index = end + 1
        else:
            start = index
            while index < length and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def tcl_commands(text):
    command = []
    depth = 0
    line = 1
    start_line = 1
    at_start = True
    index = 0
    while index < len(text):
        char = text[index]
        if at_start and depth == 0:
            if char in " \t":
                index += 1
                continue
            if char == "#":
                while index < len(text) and text[index] != "\n":
                    index += 1
                continue
            if char == "\n":
                line += 1
                index += 1
                continue
            at_start = False
            start_line = line
        if char == "\\" and index + 1 < len(text):
            if text[index + 1] == "\n":
                line += 1
                command.append(" ")
            else:
                command.append(text[index:index + 2])
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if depth == 0 and char in "\n;":
            yield start_line, "".join(command)
            command = []
            at_start = True
        else:
            command.append(char)
        if char == "\n":
            line += 1
        index += 1
    if depth != 0:
        raise ReadError("unbalanced braces at the end of the file")
    if "".join(command).strip():
        yield start_line, "".join(command)


def read_settings(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path} not found")
    with open(path) as handle:
        text = handle.read()
    settings = {}
    for line, command in tcl_commands(text):
        words = tcl_words(command)
        if len(words) != 3 or words[0] != "set":
            raise ReadError(f"{path}:{line}: not a plain 'set NAME VALUE': {command.strip()[:60]}")
        settings[words[1]] = words[2]
    return settings


def leaf_words(value):
    found = []
    for word in tcl_words(value):
        if re.search(r"[\s{}]", word):
            found += leaf_words(word)
        else:
            found.append(word)
    return found


# ==============================================================
# LEF
# ==============================================================
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\S+')


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.subclass = ""
        self.width = None
        self.height = None
        self.pins = {}


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.routing_layers = []

    def read(self, path):
        if not os.path.isfile(path):
            raise ReadError(f"LEF {path} not found")
        with open(path) as handle:
            tokens = [t for t in LEF_TOKEN.findall(handle.read()) if not t.startswith("#")]
        self.path = path
        self.tokens = tokens
        self.index = 0
        while self.index < len(tokens):
            word = tokens[self.index]
            if word == "MACRO":
                self.read_macro()
            elif word == "SITE":
                self.read_site()
            elif word == "LAYER":
                self.read_layer()
            elif word in ("VIA", "VIARULE", "NONDEFAULTRULE"):
                self.skip_block(tokens[self.index + 1])
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                self.skip_block(word)
            elif word == "BEGINEXT":
                while self.index < len(tokens) and tokens[self.index] != "ENDEXT":
                    self.index += 1
                self.index += 1
            elif word == "END" and self.peek(1) == "LIBRARY":
                return
            else:
                self.statement()
        del self.tokens

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def statement(self):
        start = self.index
        while self.index < len(self.tokens) and self.tokens[self.index] != ";":
            self.index += 1
        if self.index >= len(self.tokens):
            raise ReadError(f"{self.path}: statement without ';' from '{' '.join(self.tokens[start:start + 6])}'")
        self.index += 1
        return self.tokens[start:self.index - 1]

    def skip_block(self, name):
        self.index += 1
        while self.index < len(self.tokens):
            if self.tokens[self.index] == "END" and self.peek(1) == name:
                self.index += 2
                return
            self.index += 1
        raise ReadError(f"{self.path}: block {name} has no END")

    def read_site(self):
        name = self.tokens[self.index + 1]
        self.index += 2
        while self.peek() != "END":
            words = self.statement()
            if words[0] == "SIZE":
                self.sites[name] = (float(words[1]), float(words[3]))
        self.index += 2

    def read_layer(self):
        name = self.tokens[self.index + 1]
        start = self.index
        self.skip_block(name)
        body = self.tokens[start:self.index]
        for position, word in enumerate(body):
            if word == "TYPE" and body[position + 1] == "ROUTING":
                self.routing_layers.append(name)
                break

    def read_macro(self):
        name = self.tokens[self.index + 1]
        macro = Macro(name)
        self.index += 2
        while True:
            word = self.peek()
            if word is None:
                raise ReadError(f"{self.path}: macro {name} has no END")
            if word == "END" and self.peek(1) == name:
                self.index += 2
                break
            if word == "PIN":
                self.read_pin(macro)
            elif word == "OBS":
                self.index += 1
                while self.peek() != "END":
                    self.statement()
                self.index += 1
            else:
                words = self.statement()
                if words[0] == "CLASS":
                    macro.kind = words[1]
                    macro.subclass = words[2] if len(words) > 2 else ""
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
        if macro.width is None:
            raise ReadError(f"{self.path}: macro {name} has no SIZE")
        self.macros[name] = macro

    def read_pin(self, macro):
        name = self.tokens[self.index + 1]
        pin = {"direction": "", "use": "SIGNAL", "shapes": []}
        self.index += 2
        while True:
            word = self.peek()
            if word is None:
                raise ReadError(f"{self.path}: pin {name} of {macro.name} has no END")
            if word == "END":
                self.index += 2
                break
            if word == "PORT":
                self.index += 1
                layer = None
                while self.peek() != "END":
                    words = self.statement()
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        values = [float(v) for v in words[1:] if v != "MASK"][-4:]
                        pin["shapes"].append((layer, tuple(values)))
                self.index += 1
            else:
                words = self.statement()
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
        macro.pins[name] = pin


# ==============================================================
# DEF
# ==============================================================
DEF_TOKEN = re.compile(r'"[^"]*"|\S+')
SKIPPED_SECTIONS = ("VIAS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS",
                    "NONDEFAULTRULES", "FILLS", "STYLES", "PINPROPERTIES")
HEADER_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS",
                     "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE", "GCELLGRID",
                     "COMPONENTMASKSHIFT")
NET_OPTIONS = ("USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "PROPERTY",
               "NONDEFAULTRULE", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "PATTERN", "ESTCAP",
               "ORIGINAL", "FIXEDBUMP", "FREQUENCY")


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "halo")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "N"
        self.halo = None


class Design:
    def __init__(self, path):
        self.path = path
        self.name = ""
        self.dbu = None
        self.die = None
        self.die_points = []
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.scanchains = None
        self.sections = set()
        self.site_sizes = {}
        self.read()

    def site_size(self, site):
        if site not in self.site_sizes:
            raise ReadError(f"site {site} has no LEF definition")
        return self.site_sizes[site]

    def fail(self, line, text):
        raise ReadError(f"{self.path}:{line}: {text}")

    def statements(self, handle):
        # END lines and the bare PROPERTYDEFINITIONS keyword have no ';',
        # so each is a statement of its own
        tokens = []
        start = 0
        for number, text in enumerate(handle, 1):
            if "#" in text:
                text = re.sub(r'(^|\s)#.*$', "", text)
            for token in DEF_TOKEN.findall(text):
                if not tokens:
                    start = number
                    if token == "PROPERTYDEFINITIONS":
                        yield number, [token]
                        continue
                if token == ";":
                    yield start, tokens
                    tokens = []
                    continue
                if token.endswith(";") and not token.startswith('"'):
                    tokens.append(token[:-1])
                    yield start, tokens
                    tokens = []
                    continue
                tokens.append(token)
                if tokens[0] == "END" and len(tokens) == 2:
                    yield start, tokens
                    tokens = []
        if tokens:
            self.fail(start, f"statement without ';': {' '.join(tokens[:6])}")

    def read(self):
        if not os.path.isfile(self.path):
            raise ReadError(f"DEF {self.path} not found, so the level is not placed yet")
        section = None
        declared = 0
        counted = 0
        ended = False
        with open(self.path) as handle:
            for line, words in self.statements(handle):
                if ended:
                    self.fail(line, "text after END DESIGN")
                head = words[0]
                if section:
                    if head == "END":
                        if words[1] != section:
                            self.fail(line, f"END {words[1]} inside {section}")
                        if declared is not None and counted != declared:
                            self.fail(line, f"{section} declares {declared} items and holds {counted}")
                        section = None
                        continue
                    if section == "PROPERTYDEFINITIONS":
                        continue
                    if head != "-":
                        self.fail(line, f"unparsed line in {section}: {' '.join(words[:6])}")
                    counted += 1
                    if section == "COMPONENTS":
                        self.read_component(line, words)
                    elif section == "PINS":
                        self.read_pin(line, words)
                    elif section == "NETS":
                        self.read_net(line, words)
                    elif section == "SCANCHAINS":
                        self.read_scanchain(line, words)
                    continue
                if head == "END":
                    if words[1] != "DESIGN":
                        self.fail(line, f"END {words[1]} outside its section")
                    ended = True
                elif head in HEADER_STATEMENTS:
                    if head == "DESIGN":
                        self.name = words[1]
                    elif head == "UNITS":
                        self.dbu = int(words[3])
                elif head == "DIEAREA":
                    self.read_diearea(line, words)
                elif head == "ROW":
                    self.read_row(line, words)
                elif head == "TRACKS":
                    self.read_tracks(line, words)
                elif head == "PROPERTYDEFINITIONS":
                    section, declared, counted = head, None, 0
                    self.sections.add(head)
                elif head in ("COMPONENTS", "PINS", "NETS", "SCANCHAINS") + SKIPPED_SECTIONS:
                    if len(words) != 2 or not words[1].isdigit():
                        self.fail(line, f"unparsed section start: {' '.join(words)}")
                    section, declared, counted = head, int(words[1]), 0
                    self.sections.add(head)
                    if head == "SCANCHAINS":
                        self.scanchains = {}
                else:
                    self.fail(line, f"unparsed statement: {' '.join(words[:6])}")
        if section:
            raise ReadError(f"{self.path}: section {section} has no END")
        if not ended:
            raise ReadError(f"{self.path}: no END DESIGN, the file is cut short")
        if self.dbu is None or self.die is None:
            raise ReadError(f"{self.path}: no UNITS or DIEAREA")
        for needed in ("COMPONENTS", "PINS", "NETS"):
            if needed not in self.sections:
                raise ReadError(f"{self.path}: no {needed} section")

    def points(self, line, words):
        values = []
        position = 0
        while position < len(words):
            if words[position] != "(":
                self.fail(line, f"expected a point at '{words[position]}'")
            values.append((int(words[position + 1]), int(words[position + 2])))
            if words[position + 3] != ")":
                self.fail(line, "unclosed point")
            position += 4
        return values

    def read_diearea(self, line, words):
        self.die_points = self.points(line, words[1:])
        xs = [p[0] for p in self.die_points]
        ys = [p[1] for p in self.die_points]
        self.die = (min(xs), min(ys), max(xs), max(ys))

    def read_row(self, line, words):
        try:
            row = {"site": words[2], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
                   "count_x": 1, "count_y": 1, "step_x": 0, "step_y": 0}
            position = 6
            while position < len(words):
                if words[position] == "DO":
                    row["count_x"] = int(words[position + 1])
                    row["count_y"] = int(words[position + 3])
                    position += 4
                elif words[position] == "STEP":
                    row["step_x"] = int(words[position + 1])
                    row["step_y"] = int(words[position + 2])
                    position += 3
                elif words[position] == "+":
                    break
                else:
                    self.fail(line, f"unparsed ROW field '{words[position]}'")
        except (IndexError, ValueError):
            self.fail(line, "unparsed ROW")
        self.rows.append(row)

    def read_tracks(self, line, words):
        try:
            axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
            layers = words[words.index("LAYER") + 1:]
        except (IndexError, ValueError):
            self.fail(line, "unparsed TRACKS")
        for layer in layers:
            self.tracks.append({"axis": axis, "start": start, "count": count, "step": step,
                                "layer": layer})

    def read_component(self, line, words):
        if len(words) < 3:
            self.fail(line, "component without a master")
        component = Component(words[1], words[2])
        position = 3
        while position < len(words):
            if words[position] != "+":
                self.fail(line, f"unparsed component field '{words[position]}'")
            key = words[position + 1]
            position += 2
            if key in ("PLACED", "FIXED", "COVER"):
                if words[position] != "(" or words[position + 3] != ")":
                    self.fail(line, "unparsed component location")
                component.status = key
                component.x = int(words[position + 1])
                component.y = int(words[position + 2])
                component.orient = words[position + 4]
                position += 5
            elif key == "UNPLACED":
                component.status = key
            elif key == "HALO":
                if words[position] == "SOFT":
                    position += 1
                component.halo = tuple(int(v) for v in words[position:position + 4])
                position += 4
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "ROUTEHALO", "PROPERTY"):
                while position < len(words) and words[position] != "+":
                    position += 1
            else:
                self.fail(line, f"unparsed component option '+ {key}'")
        self.components[component.name] = component

    def read_pin(self, line, words):
        pin = {"name": words[1], "net": None, "direction": "", "use": "SIGNAL", "special": False,
               "ports": [{"shapes": [], "place": None}]}
        port = pin["ports"][0]
        position = 2
        while position < len(words):
            if words[position] != "+":
                self.fail(line, f"unparsed pin field '{words[position]}'")
            key = words[position + 1]
            position += 2
            if key == "NET":
                pin["net"] = words[position]
                position += 1
            elif key == "SPECIAL":
                pin["special"] = True
            elif key == "DIRECTION":
                pin["direction"] = words[position]
                position += 1
            elif key == "USE":
                pin["use"] = words[position]
                position += 1
            elif key == "PORT":
                if port["shapes"] or port["place"]:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
            elif key == "LAYER":
                layer = words[position]
                position += 1
                while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                (x0, y0), (x1, y1) = self.points(line, words[position:position + 8])
                port["shapes"].append((layer, (x0, y0, x1, y1)))
                position += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                if words[position] != "(" or words[position + 3] != ")":
                    self.fail(line, "unparsed pin location")
                port["place"] = (int(words[position + 1]), int(words[position + 2]), words[position + 4])
                position += 5
            elif key in ("POLYGON", "VIA", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") \
                    or key.startswith("ANTENNA"):
                while position < len(words) and words[position] != "+":
                    position += 1
            else:
                self.fail(line, f"unparsed pin option '+ {key}'")
        self.pins[pin["name"]] = pin

    def read_net(self, line, words):
        name = words[1]
        connections = []
        position = 2
        while position < len(words) and words[position] == "(":
            end = words.index(")", position)
            item = words[position + 1:end]
            if len(item) < 2:
                self.fail(line, f"unparsed connection in net {name}")
            connections.append((item[0], item[1]))
            position = end + 1
        if position < len(words) and words[position] == "MUSTJOIN":
            self.fail(line, f"MUSTJOIN in net {name} is not read")
        use = "SIGNAL"
        while position < len(words):
            if words[position] != "+" or words[position + 1] not in NET_OPTIONS:
                self.fail(line, f"unparsed net field '{' '.join(words[position:position + 2])}'")
            key = words[position + 1]
            if key == "USE":
                use = words[position + 2]
            position += 2
            while position < len(words) and words[position] != "+":
                position += 1
        self.nets[name] = {"connections": connections, "use": use}

    def read_scanchain(self, line, words):
        name = words[1]
        members = []
        position = 2
        listing = False
        while position < len(words):
            word = words[position]
            if word == "+":
                listing = words[position + 1] in ("FLOATING", "ORDERED")
                position += 2
                continue
            if word == "(":
                position = words.index(")", position) + 1
                continue
            if listing:
                members.append(word)
            position += 1
        self.scanchains[name] = members

    def um(self, value):
        return value / self.dbu


# ==============================================================
# Geometry
# ==============================================================
def transform(point, orient):
    x, y = point
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def placed_box(x, y, width, height, orient):
    if orient in ("N", "S", "FN", "FS"):
        return (x, y, x + width, y + height)
    return (x, y, x + height, y + width)


def placed_rects(rects, width, height, orient, x, y):
    # DEF turns the master about its origin, then moves its outline's
    # lower left corner to (x, y)
    corners = [transform(p, orient) for p in ((0, 0), (width, height))]
    shift_x = x - min(c[0] for c in corners)
    shift_y = y - min(c[1] for c in corners)
    placed = []
    for x0, y0, x1, y1 in rects:
        a = transform((x0, y0), orient)
        b = transform((x1, y1), orient)
        placed.append((min(a[0], b[0]) + shift_x, min(a[1], b[1]) + shift_y,
                       max(a[0], b[0]) + shift_x, max(a[1], b[1]) + shift_y))
    return placed


def edges_touched(rect, box, tolerance):
    sides = []
    if abs(rect[0] - box[0]) <= tolerance:
        sides.append("west")
    if abs(rect[2] - box[2]) <= tolerance:
        sides.append("east")
    if abs(rect[1] - box[1]) <= tolerance:
        sides.append("south")
    if abs(rect[3] - box[3]) <= tolerance:
        sides.append("north")
    return sides


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def base_name(port):
    return port.split("[", 1)[0]


def layer_index(library, layer):
    if layer not in library.routing_layers:
        raise ReadError(f"layer {layer} is not a routing layer of the technology LEF")
    return library.routing_layers.index(layer)


# ==============================================================
# Report
# ==============================================================
class Report:
    def __init__(self):
        self.lines = []

    def add(self, passed, name, figure):
        self.lines.append(("PASS" if passed else "FAIL", name, figure))
        print(f"{'PASS' if passed else 'FAIL'}  {name:30s} {figure}", flush=True)

    def failed(self):
        return sum(1 for line in self.lines if line[0] == "FAIL")

    def summary(self, level):
        failed = self.failed()
        print(f"summary {level}: {len(self.lines) - failed} PASS, {failed} FAIL")


def examples(names, count=4):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


# ==============================================================
# Ports and pins
# ==============================================================
class PinPlace:
    def __init__(self, design):
        self.design = design
        self.signal = {}
        box = design.die
        for name, pin in design.pins.items():
            if pin["special"] or pin["use"] in ("POWER", "GROUND"):
                continue
            shapes = []
            for port in pin["ports"]:
                if port["place"] is None:
                    continue
                px, py, orient = port["place"]
                for layer, (x0, y0, x1, y1) in port["shapes"]:
                    a = transform((x0, y0), orient)
                    b = transform((x1, y1), orient)
                    shapes.append((layer, (min(a[0], b[0]) + px, min(a[1], b[1]) + py,
                                           max(a[0], b[0]) + px, max(a[1], b[1]) + py)))
            sides = set()
            for layer, rect in shapes:
                touched = edges_touched(rect, box, 0)
                sides.add(touched[0] if len(touched) == 1 else "corner" if touched else "inside")
            self.signal[name] = {
                "shapes": shapes,
                "side": sides.pop() if len(sides) == 1 else ("unplaced" if not sides else "split"),
                "layers": sorted({layer for layer, _ in shapes}),
            }

    def centre(self, name):
        rects = [rect for _, rect in self.signal[name]["shapes"]]
        return ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)


def check_sides(report, pins, title, names, side, layers=None):
    wrong_side = [n for n in names if pins.signal[n]["side"] != side]
    wrong_layer = []
    if layers:
        wrong_layer = [n for n in names if any(l not in layers for l in pins.signal[n]["layers"])]
    counts = defaultdict(int)
    for name in names:
        for layer in pins.signal[name]["layers"]:
            counts[layer] += 1
    per_layer = ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))
    figure = f"{len(names) - len(wrong_side)} of {len(names)} on the {side} edge ({per_layer})"
    if layers:
        figure += f", layers {'/'.join(layers)}"
    if wrong_side:
        figure += f"; off the edge: {examples(wrong_side)}"
    if wrong_layer:
        figure += f"; on another layer: {examples(wrong_layer)}"
    report.add(bool(names) and not wrong_side and not wrong_layer, title, figure)


def check_unplanned(report, pins, planned):
    unplanned = [n for n in pins.signal if n not in planned]
    figure = f"{len(pins.signal) - len(unplanned)} of {len(pins.signal)} signal ports have a planned edge"
    if unplanned:
        figure += f"; none for {examples(unplanned)}"
    report.add(not unplanned, "ports with a planned edge", figure)


def check_pin_spacing(report, design, pins):
    groups = defaultdict(list)
    for name, info in pins.signal.items():
        if info["side"] not in ("west", "east", "north", "south") or len(info["layers"]) != 1:
            continue
        x, y = pins.centre(name)
        along = y if info["side"] in ("west", "east") else x
        groups[(info["side"], info["layers"][0])].append((along, name))
    if not groups:
        report.add(False, "pin spacing", "no pin on an edge")
        return
    for (side, layer), placed in sorted(groups.items()):
        axis = "Y" if side in ("west", "east") else "X"
        steps = [t["step"] for t in design.tracks if t["layer"] == layer and t["axis"] == axis]
        if not steps:
            report.add(False, f"pin spacing {side} {layer}", f"no {axis} tracks on {layer} in the DEF")
            continue
        pitch = min(steps)
        placed.sort()
        if len(placed) < 2:
            report.add(True, f"pin spacing {side} {layer}", "1 pin")
            continue
        gap, first, second = min((b[0] - a[0], a[1], b[1]) for a, b in zip(placed, placed[1:]))
        tracks = gap / pitch
        figure = (f"{len(placed)} pins, closest {design.um(gap):.3f} um = {tracks:.2f} tracks of "
                  f"{design.um(pitch):.3f} um (at least {PIN_TRACKS})")
        if tracks < PIN_TRACKS - 1e-6:
            figure += f", {first} and {second}"
        report.add(tracks >= PIN_TRACKS - 1e-6, f"pin spacing {side} {layer}", figure)


# ==============================================================
# Settings checks
# ==============================================================
def check_layers(report, level, settings, library, config):
    limit = TOP_LAYER[level]
    named = {}
    for key, value in settings.items():
        for word in leaf_words(value):
            match = re.fullmatch(r"(M\d+)(?:-(M\d+))?", word)
            if match:
                for layer in match.groups():
                    if layer:
                        named.setdefault(layer, set()).add(key)
    routing = settings.get("place(routing_layers)")
    if routing is None or not named:
        report.add(False, "routing layers", f"{config} sets no place(routing_layers)")
        return
    highest = max(named, key=lambda layer: layer_index(library, layer))
    above = sorted(l for l in named if layer_index(library, l) > layer_index(library, limit))
    figure = (f"highest {highest} (limit {limit}), signal {routing}, "
              f"clock {settings.get('place(clock_layers)', 'not set')}")
    if above:
        figure += "; above the limit: " + ", ".join(f"{l} in {', '.join(sorted(named[l]))}" for l in above)
    report.add(not above, "routing layers", figure)


def macro_halos(settings, config):
    # Halos of the power grid's macro grids, um, in the order left, bottom, right, top
    value = settings.get("pdn(macro_grids)")
    if value is None:
        raise ReadError(f"{config} sets no pdn(macro_grids)")
    words = tcl_words(value)
    if len(words) % 3:
        raise ReadError(f"{config}: pdn(macro_grids) is not a list of name, options, connections")
    halos = {}
    for position in range(0, len(words), 3):
        options = tcl_words(words[position + 1])
        # A grid takes its macros by cell name, or by instance names as
        # regular expressions, which are keyed here as "instances REGEX"
        if "-cells" in options:
            cells = tcl_words(options[options.index("-cells") + 1])
        elif "-instances" in options:
            cells = [f"instances {pattern}" for pattern in tcl_words(options[options.index("-instances") + 1])]
        else:
            raise ReadError(f"{config}: grid {words[position]} names no -cells or -instances")
        halo = (0.0, 0.0, 0.0, 0.0)
        if "-halo" in options:
            values = [float(v) for v in tcl_words(options[options.index("-halo") + 1])]
            if len(values) == 1:
                values *= 4
            elif len(values) == 2:
                values *= 2
            halo = tuple(values)
        for cell in cells:
            halos[cell] = halo
    return halos


# ==============================================================
# Cells and macros
# ==============================================================
def master_of(library, design, component):
    macro = library.macros.get(component.master)
    if macro is None:
        raise ReadError(f"no LEF view of {component.master} ({component.name})")
    return macro


def component_box(library, design, component):
    macro = master_of(library, design, component)
    return placed_box(component.x, component.y, round(macro.width * design.dbu),
                      round(macro.height * design.dbu), component.orient)


def row_box(design, row):
    site_width, site_height = design.site_size(row["site"])
    width = (row["count_x"] - 1) * row["step_x"] + site_width if row["count_x"] > 1 else site_width
    height = (row["count_y"] - 1) * row["step_y"] + site_height if row["count_y"] > 1 else site_height
    return (row["x"], row["y"], row["x"] + width, row["y"] + height)


def check_unplaced(report, design):
    loose = [c.name for c in design.components.values() if c.status not in ("PLACED", "FIXED", "COVER")]
    figure = f"{len(design.components) - len(loose)} of {len(design.components)} placed"
    if loose:
        figure += f"; unplaced: {examples(loose)}"
    report.add(not loose, "components placed", figure)


def check_utilization(report, design, library, settings):
    cell_area = 0
    physical = 0
    fillers = 0
    for component in design.components.values():
        macro = master_of(library, design, component)
        if macro.kind != "CORE":
            continue
        if macro.subclass in PHYSICAL_CLASSES:
            physical += 1
            if macro.subclass == "SPACER":
                fillers += 1
            continue
        cell_area += round(macro.width * design.dbu) * round(macro.height * design.dbu)
    core_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in (row_box(design, r) for r in design.rows))
    if not core_area:
        report.add(False, "utilization", "the DEF has no rows")
        return
    percent = 100.0 * cell_area / core_area
    if fillers:
        stage = "routed"
        plan = UTILIZATION_PLAN
        tolerance = UTILIZATION_TOLERANCE_ROUTED
    else:
        growth = settings.get("floorplan(layout_growth)")
        if growth is None:
            report.add(False, "utilization", "floorplan(layout_growth) is not set in the flow settings")
            return
        stage = f"placed, growth {float(growth):.3f} to come"
        plan = UTILIZATION_PLAN / float(growth)
        tolerance = UTILIZATION_TOLERANCE_PLACED
    low = plan - tolerance
    high = UTILIZATION_PLAN if not fillers else plan + tolerance
    figure = (f"{percent:.1f}% ({cell_area / design.dbu ** 2:.1f} of {core_area / design.dbu ** 2:.1f} um2 "
              f"of rows, {physical} taps and fill left out; {stage}; plan {plan:.1f}%, "
              f"accepted {low:.1f}% to {high:.1f}%)")
    report.add(low <= percent <= high, "utilization", figure)


def check_square(report, design, title, width, height, tolerance):
    difference = abs(width - height)
    figure = (f"{design.um(width):.3f} x {design.um(height):.3f} um, difference "
              f"{design.um(difference):.3f} um (at most {design.um(tolerance):.3f}, one row)")
    report.add(difference <= tolerance, title, figure)


def pin_sides(rects, box, tolerance):
    sides = set()
    for rect in rects:
        touched = edges_touched(rect, box, tolerance)
        sides.add(touched[0] if len(touched) == 1 else "none")
    return sides


def signal_rects(macro):
    return [rect for pin in macro.pins.values() if pin["use"] not in ("POWER", "GROUND")
            for _, rect in pin["shapes"]]


def check_sram_orientation(report, design, library, srams):
    facing = defaultdict(list)
    lef_edges = {}
    problems = set()
    for component in srams:
        macro = master_of(library, design, component)
        rects = signal_rects(macro)
        sides = pin_sides(rects, (0.0, 0.0, macro.width, macro.height), 1e-4)
        lef_edges[macro.name] = "/".join(sorted(sides))
        if len(sides) != 1 or "none" in sides:
            problems.add(f"{macro.name} has its pins on {lef_edges[macro.name]}, not on one edge")
            continue
        placed = placed_rects([tuple(v * design.dbu for v in r) for r in rects],
                              macro.width * design.dbu, macro.height * design.dbu,
                              component.orient, component.x, component.y)
        sides = pin_sides(placed, component_box(library, design, component), 1)
        side = sides.pop() if len(sides) == 1 else "several edges"
        facing[side].append(f"{component.name} ({component.orient}, {side})")
    wrong = [name for side, names in facing.items() if side != "west" for name in names]
    figure = (f"{len(facing.get('west', []))} of {len(srams)} with their pin edge facing west "
              f"(LEF pin edge: {', '.join(f'{m} {e}' for m, e in sorted(lef_edges.items()))})")
    if wrong:
        figure += f"; facing elsewhere: {examples(wrong)}"
    if problems:
        figure += "; " + "; ".join(sorted(problems))
    report.add(bool(srams) and not wrong and not problems, "SRAM pin edges", figure)


def macro_halo(halos, component):
    # A grid that names the instance comes before one that names its cell
    for key, halo in halos.items():
        if key.startswith("instances ") and re.match(key[len("instances "):], component.name):
            return halo
    return halos.get(component.master, (0, 0, 0, 0))


def check_macros_and_halos(report, design, library, halos):
    die = design.die
    blocks = [c for c in design.components.values()
              if master_of(library, design, c).kind in ("BLOCK", "RING", "PAD")]
    outside = []
    halo_outside = []
    ringed = {}
    for component in blocks:
        box = component_box(library, design, component)
        if not inside(box, die):
            outside.append(component.name)
        left, bottom, right, top = (round(v * design.dbu) for v in macro_halo(halos, component))
        if component.halo:
            left, bottom, right, top = (max(a, b) for a, b in
                                        zip((left, bottom, right, top), component.halo))
        ring = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
        ringed[component.name] = (box, ring)
        if not inside(ring, die):
            halo_outside.append(component.name)
    report.add(bool(blocks) and not outside, "macros inside the die",
               f"{len(blocks) - len(outside)} of {len(blocks)} inside"
               + (f"; outside: {examples(outside)}" if outside else ""))
    given = ", ".join(f"{m} {'/'.join(f'{v:g}' for v in h)}" for m, h in sorted(halos.items()))
    report.add(not halo_outside, "keep-outs inside the die",
               f"{len(ringed) - len(halo_outside)} of {len(ringed)} (pdn(macro_grids) keep-outs, um "
               f"left/bottom/right/top: {given})"
               + (f"; outside: {examples(halo_outside)}" if halo_outside else ""))

    # A keep-out holds rows and their rails away from a macro, not other
    # macros, so between macros only the outlines must stay apart
    names = sorted(ringed)
    overlapping = []
    in_halo = 0
    gaps = []
    for position, name in enumerate(names):
        box, ring = ringed[name]
        for other in names[position + 1:]:
            other_box, other_ring = ringed[other]
            if overlaps(box, other_box):
                overlapping.append(f"{name} on {other}")
                continue
            if overlaps(ring, other_box) or overlaps(other_ring, box):
                in_halo += 1
            gaps.append(max(other_box[0] - box[2], box[0] - other_box[2],
                            other_box[1] - box[3], box[1] - other_box[3]))
    figure = f"{len(overlapping)} overlapping pairs"
    if gaps:
        figure += f", closest {design.um(min(gaps)):.3f} um apart"
    figure += f"; {in_halo} pairs in each other's keep-out, which holds off cells alone"
    if overlapping:
        figure += f"; {examples(overlapping, 2)}"
    report.add(bool(blocks) and not overlapping, "macros apart", figure)

    # Standard cells against every macro and its keep-out
    cell_boxes = [(c.name, component_box(library, design, c)) for c in design.components.values()
                  if master_of(library, design, c).kind == "CORE"]
    on_macro = defaultdict(list)
    in_keepout = defaultdict(list)
    for name, (box, ring) in ringed.items():
        for cell, cell_box in cell_boxes:
            if overlaps(cell_box, box):
                on_macro[name].append(cell)
            elif overlaps(cell_box, ring):
                in_keepout[name].append(cell)
    figure = (f"{sum(len(v) for v in on_macro.values())} standard cells on a macro, "
              f"{sum(len(v) for v in in_keepout.values())} in a macro keep-out")
    for title, found in (("on", on_macro), ("in the keep-out of", in_keepout)):
        worst = sorted(found.items(), key=lambda item: -len(item[1]))[:2]
        if worst:
            figure += "; " + ", ".join(f"{examples(cells, 1)} {title} {name}" for name, cells in worst)
    report.add(not on_macro and not in_keepout, "cells clear of macros", figure)


# ==============================================================
# Scan chains
# ==============================================================
class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.pin_net = {}
        self.net_sinks = defaultdict(list)
        self.port_net = {}
        for net_name, net in design.nets.items():
            for owner, pin in net["connections"]:
                if owner == "PIN":
                    self.port_net[pin] = net_name
                    self.net_sinks[net_name].append(("PIN", pin))
                    continue
                self.pin_net[(owner, pin)] = net_name
                component = design.components.get(owner)
                if component is None:
                    raise ReadError(f"net {net_name} names component {owner}, which the DEF lacks")
                direction = self.library.macros[component.master].pins.get(pin, {}).get("direction", "")
                if direction != "OUTPUT":
                    self.net_sinks[net_name].append((owner, pin))

    def macro(self, owner):
        return self.library.macros[self.design.components[owner].master]

    def is_scan_flop(self, owner):
        pins = self.macro(owner).pins
        return "SI" in pins and "SE" in pins

    def outputs(self, owner):
        return [p for p, info in self.macro(owner).pins.items()
                if info["direction"] == "OUTPUT" and info["use"] not in ("POWER", "GROUND")]

    def pass_through(self, owner, pin):
        # Buffers, inverters and lockup latches carry the chain on
        macro = self.macro(owner)
        if macro.kind != "CORE":
            return None
        signal_inputs = [p for p, info in macro.pins.items()
                         if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND", "CLOCK")]
        outputs = self.outputs(owner)
        if LATCH_MASTER.match(macro.name) and pin == "D" and len(outputs) == 1:
            return self.pin_net.get((owner, outputs[0]))
        if len(signal_inputs) == 1 and len(outputs) == 1 and "SI" not in macro.pins:
            return self.pin_net.get((owner, outputs[0]))
        return None

    def scan_steps(self, net, depth=500):
        found = []
        frontier = [net]
        seen = {net}
        for _ in range(depth):
            following = []
            for current in frontier:
                for owner, pin in self.net_sinks.get(current, []):
                    if owner == "PIN":
                        if base_name(pin) == "scan_out":
                            found.append(("out", pin))
                        continue
                    macro = self.macro(owner)
                    if pin == "SI" and self.is_scan_flop(owner):
                        found.append(("flop", owner))
                    elif macro.kind == "BLOCK" and base_name(pin) == "scan_in":
                        found.append(("block", owner, pin))
                    else:
                        after = self.pass_through(owner, pin)
                        if after and after not in seen:
                            seen.add(after)
                            following.append(after)
            frontier = following
            if not frontier:
                break
        return found

    def trace(self, port):
        flops = []
        segments = []
        net = self.port_net.get(port)
        visited = set()
        while True:
            if net is None:
                return flops, segments, f"{port}: the chain stops at an unconnected pin"
            steps = self.scan_steps(net)
            if not steps:
                return flops, segments, f"{port}: net {net} reaches no scan input or scan output"
            if len(steps) > 1:
                return flops, segments, f"{port}: net {net} reaches {len(steps)} scan inputs"
            step = steps[0]
            if step[0] == "out":
                return flops, segments, step[1]
            if step[0] == "block":
                owner, pin = step[1], step[2]
                segments.append(f"{owner}/{pin}")
                net = self.pin_net.get((owner, pin.replace("scan_in", "scan_out", 1)))
                continue
            owner = step[1]
            if owner in visited:
                return flops, segments, f"{port}: the chain loops at {owner}"
            visited.add(owner)
            flops.append(owner)
            outputs = self.outputs(owner)
            net = self.pin_net.get((owner, outputs[0])) if len(outputs) == 1 else None


def check_scan(report, level, design, library, settings, config):
    planned = CHAINS_PLAN[level]
    value = settings.get("scan(inputs)")
    if value is None:
        report.add(False, "scan chain setting", f"{config} sets no scan(inputs) (plan {planned})")
    else:
        count = len(leaf_words(value))
        report.add(count == planned, "scan chain setting",
                   f"scan(inputs) names {count} chain inputs (plan {planned})")

    pins = design.pins
    inputs = sorted((p for p in pins if base_name(p) == "scan_in"), key=lambda p: int(re.sub(r"\D", "", p) or 0))
    outputs = [p for p in pins if base_name(p) == "scan_out"]
    report.add(len(inputs) == planned and len(outputs) == planned, "scan ports",
               f"{len(inputs)} scan_in, {len(outputs)} scan_out (plan {planned})")

    netlist = Netlist(design, library)
    scan_flops = [c.name for c in design.components.values() if netlist.is_scan_flop(c.name)]
    joined = sum(1 for f in scan_flops if netlist.pin_net.get((f, "SI")) is not None
                 and netlist.pin_net.get((f, "SI")) == netlist.pin_net.get((f, "D")))
    complete = 0
    on_chain = set()
    segments = []
    faults = []
    lengths = []
    for port in inputs:
        flops, blocks, end = netlist.trace(port)
        on_chain.update(flops)
        segments += blocks
        if base_name(end) == "scan_out" and end in pins:
            complete += 1
            lengths.append(len(flops))
        else:
            faults.append(end)
    figure = f"{complete} of {len(inputs)} chains run from scan_in to scan_out (plan {planned})"
    if lengths:
        figure += f", {min(lengths)} to {max(lengths)} flops each"
    if faults:
        figure += f"; {faults[0]}"
    report.add(complete == planned, "scan chains traced", figure)

    block_pins = sorted(f"{c.name}/{p}" for c in design.components.values()
                        if library.macros[c.master].kind == "BLOCK"
                        for p in library.macros[c.master].pins if base_name(p) == "scan_in")
    figure = (f"{len(on_chain)} of {len(scan_flops)} on a chain; scan input joined to the data "
              f"input on {joined}")
    if block_pins:
        figure += f"; {len(set(segments))} of {len(block_pins)} partition chains joined"
    if design.scanchains is not None:
        listed = {m for members in design.scanchains.values() for m in members}
        figure += (f"; SCANCHAINS section: {len(design.scanchains)} chains, "
                   f"{len(listed & set(scan_flops))} scan flops listed")
    complete_segments = set(segments) == set(block_pins)
    listed_ok = True
    if design.scanchains is not None:
        listed_ok = len(design.scanchains) == planned and set(scan_flops) <= listed
    report.add(bool(scan_flops) and len(on_chain) == len(scan_flops) and complete_segments and listed_ok,
               "scan flops on a chain", figure)


# ==============================================================
# Levels
# ==============================================================
def check_partition(report, design, library, settings, config):
    _, row_height = design.site_size(design.rows[0]["site"]) if design.rows else (0, 0)
    if not row_height:
        raise ReadError(f"{design.path}: no rows")
    die = design.die
    check_square(report, design, "die square", die[2] - die[0], die[3] - die[1], row_height)
    check_unplaced(report, design)
    check_utilization(report, design, library, settings)
    check_layers(report, PARTITION, settings, library, config)

    pins = PinPlace(design)
    west = [n for n in pins.signal
            if base_name(n) in PARTITION_WEST_NAMES or n.startswith(PARTITION_WEST_PREFIXES)]
    east = [n for n in pins.signal if n.startswith(PARTITION_EAST_PREFIXES)]
    check_sides(report, pins, "west-edge ports", west, "west", PARTITION_WEST_LAYERS)
    check_sides(report, pins, "east-edge ports", east, "east")
    check_unplanned(report, pins, set(west) | set(east))
    check_pin_spacing(report, design, pins)
    check_scan(report, PARTITION, design, library, settings, config)


def check_port_strip(report, design, library, east, column_east):
    """Each controller port's net meets one buffer of the top, placed in
    the strip between the partition column and the die's east edge."""
    if "NETS" not in design.sections:
        report.add(False, "east port buffers in the strip", "the DEF has no NETS section")
        return
    port_nets = {}
    for net_name, net in design.nets.items():
        for instance, pin in net["connections"]:
            if instance == "PIN" and pin in east:
                port_nets[pin] = net_name
    unbuffered = []
    outside = []
    for name in east:
        net_name = port_nets.get(name)
        connections = design.nets[net_name]["connections"] if net_name in design.nets else []
        cells = [instance for instance, _ in connections if instance != "PIN"]
        buffers = [c for c in cells if c in design.components
                   and PORT_BUFFER.match(design.components[c].master)]
        if net_name is None or len(cells) != 1 or len(buffers) != 1:
            unbuffered.append(name)
            continue
        box = component_box(library, design, design.components[buffers[0]])
        if box[0] < column_east:
            outside.append(name)
    figure = (f"{len(east) - len(unbuffered) - len(outside)} of {len(east)} mcN_ ports meet one buffer "
              f"east of the column at {design.um(column_east):.3f} um")
    if unbuffered:
        figure += f"; without one buffer alone: {examples(unbuffered)}"
    if outside:
        figure += f"; buffer west of the strip: {examples(outside)}"
    report.add(bool(east) and not unbuffered and not outside, "east port buffers in the strip", figure)


def check_clock_port_buffers(report, design):
    """Each clock port's net meets one cell, a buffer, which drives the
    clock muxes behind it, as every other switching port meets one."""
    name = "clock port buffers"
    if "NETS" not in design.sections:
        report.add(False, name, "the DEF has no NETS section")
        return
    port_nets = {}
    for net_name, net in design.nets.items():
        for instance, pin in net["connections"]:
            if instance == "PIN" and pin in CLOCK_PORTS:
                port_nets[pin] = net_name
    found = []
    bare = []
    for port in CLOCK_PORTS:
        net_name = port_nets.get(port)
        connections = design.nets[net_name]["connections"] if net_name in design.nets else []
        cells = [instance for instance, _ in connections if instance != "PIN"]
        buffers = [c for c in cells if c in design.components
                   and PORT_BUFFER.match(design.components[c].master)]
        if net_name is None or len(cells) != 1 or len(buffers) != 1:
            loads = ", ".join(f"{c} ({design.components[c].master})" if c in design.components else c
                              for c in cells[:3])
            bare.append(f"{port} meets {len(cells)} cells" + (f": {loads}" if loads else ""))
            continue
        found.append(f"{port} {design.components[buffers[0]].master}")
    figure = ", ".join(found) if found else "none buffered"
    if bare:
        figure += "; without one buffer alone: " + "; ".join(bare)
    report.add(not bare, name, figure)


def check_top(report, design, library, settings, config):
    die = design.die
    _, row_height = design.site_size(design.rows[0]["site"]) if design.rows else (0, 0)
    if not row_height:
        raise ReadError(f"{design.path}: no rows")
    points = design.die_points
    rectangle = len(points) == 2 or (len(points) == 4 and len({p[0] for p in points}) == 2
                                     and len({p[1] for p in points}) == 2)
    report.add(rectangle, "rectangular outline",
               f"{design.um(die[2] - die[0]):.3f} x {design.um(die[3] - die[1]):.3f} um, "
               f"{len(points) if len(points) > 2 else 4} corners")
    check_unplaced(report, design)
    check_layers(report, "mrt_top", settings, library, config)

    # Partition column
    parts = []
    missing = []
    for index in range(PARTITION_COUNT):
        component = design.components.get(PARTITION_NAME.format(index))
        if component is None or component.master != PARTITION:
            missing.append(PARTITION_NAME.format(index))
        else:
            parts.append((component, component_box(library, design, component)))
    others = [c.name for c in design.components.values()
              if c.master == PARTITION and c.name not in {p[0].name for p in parts}]
    if missing or others:
        report.add(False, "partition column", f"missing {examples(missing)}; others {examples(others)}")
        return
    lefts = {box[0] for _, box in parts}
    rights = {box[2] for _, box in parts}
    strip_text = settings.get("floorplan(east_strip)")
    if strip_text is None:
        report.add(False, "partition column", "floorplan(east_strip) is not set")
        return
    column_east = die[2] - round(float(strip_text) * design.dbu)
    ordered = [c.name for c, _ in sorted(parts, key=lambda p: p[1][1])]
    figure = (f"{PARTITION_COUNT} partitions, west sides at "
              f"{', '.join(f'{design.um(x):.3f}' for x in sorted(lefts))} um, east sides at "
              f"{', '.join(f'{design.um(x):.3f}' for x in sorted(rights))} um (die east {design.um(die[2]):.3f}"
              f" less the port strip, {design.um(column_east):.3f}), "
              f"south to north {', '.join(name.rsplit('_', 1)[1] for name in ordered)}, "
              f"orientations {', '.join(sorted({c.orient for c, _ in parts}))}")
    in_order = ordered == [PARTITION_NAME.format(i) for i in range(PARTITION_COUNT)]
    upright = all(c.orient in PARTITION_ORIENTS for c, _ in parts)
    report.add(len(lefts) == 1 and rights == {column_east} and in_order and upright, "partition column", figure)

    squares = [abs((box[2] - box[0]) - (box[3] - box[1])) for _, box in parts]
    width = parts[0][1][2] - parts[0][1][0]
    height = parts[0][1][3] - parts[0][1][1]
    report.add(max(squares) <= row_height, "partitions square",
               f"{design.um(width):.3f} x {design.um(height):.3f} um, largest difference "
               f"{design.um(max(squares)):.3f} um (at most {design.um(row_height):.3f}, one row)")

    boxes = [box for _, box in sorted(parts, key=lambda p: p[1][1])]
    gaps = [design.um(b[1] - a[3]) for a, b in zip(boxes, boxes[1:])]
    tolerance = design.um(row_height)
    passed = all(gap <= CHANNEL_LIMIT and abs(gap - CHANNEL_PLAN) <= tolerance for gap in gaps)
    report.add(passed, "channels between partitions",
               f"{min(gaps):.3f} to {max(gaps):.3f} um (at most {CHANNEL_LIMIT:g}, plan {CHANNEL_PLAN:g} "
               f"+- {tolerance:.2f}, one row)")

    # Ports
    pins = PinPlace(design)
    centre = (die[1] + die[3]) / 2
    planned = set()
    link = [n for n in pins.signal if n.startswith(LINK_PREFIXES)]
    planned.update(link)
    check_sides(report, pins, "link ports west", link, "west")
    low = centre - LINK_SPAN / 2 * design.dbu
    high = centre + LINK_SPAN / 2 * design.dbu
    spread = [r for n in link for _, r in pins.signal[n]["shapes"]]
    outside = [n for n in link if any(r[1] < low or r[3] > high for _, r in pins.signal[n]["shapes"])]
    figure = (f"{len(link) - len(outside)} of {len(link)} within {LINK_SPAN:g} um about the centre line "
              f"at {design.um(centre):.3f} um")
    if spread:
        figure += (f", span {design.um(min(r[1] for r in spread)):.3f} to "
                   f"{design.um(max(r[3] for r in spread)):.3f} um")
    if outside:
        figure += f"; outside: {examples(outside)}"
    report.add(bool(link) and not outside, "link ports middle span", figure)

    clocks = [n for n in CLOCK_PORTS if n in pins.signal]
    planned.update(clocks)
    lost = [n for n in CLOCK_PORTS if n not in pins.signal]
    offsets = {n: design.um(pins.centre(n)[1] - centre) for n in clocks}
    wrong = [n for n in clocks if pins.signal[n]["side"] != "west" or abs(offsets[n]) > CLOCK_OFFSET_LIMIT]
    figure = ", ".join(f"{n} {pins.signal[n]['side']} {offsets[n]:+.3f} um" for n in clocks)
    figure += f" from the centre line (at most {CLOCK_OFFSET_LIMIT:g} um)"
    if lost:
        figure += f"; missing: {', '.join(lost)}"
    report.add(not lost and not wrong, "clock ports", figure)

    north = [n for n in pins.signal if n.startswith(NORTH_PREFIXES)]
    planned.update(north)
    check_sides(report, pins, "north-edge ports", north, "north")

    east = [n for n in pins.signal if EAST_PORT.match(n)]
    planned.update(east)
    check_sides(report, pins, "east-edge ports", east, "east")
    by_channel = {c.name: box for c, box in parts}
    astray = []
    for name in east:
        box = by_channel.get(PARTITION_NAME.format(EAST_PORT.match(name).group(1)))
        y = pins.centre(name)[1]
        if box is None or not box[1] <= y <= box[3]:
            astray.append(name)
    report.add(bool(east) and not astray, "east ports by their partition",
               f"{len(east) - len(astray)} of {len(east)} mcN_ pins within u_chan_N's height"
               + (f"; elsewhere: {examples(astray)}" if astray else ""))
    check_port_strip(report, design, library, east, column_east)
    check_clock_port_buffers(report, design)
    check_unplanned(report, pins, planned)
    check_pin_spacing(report, design, pins)

    # Macros
    srams = [c for c in design.components.values() if SRAM_MASTER.match(c.master)]
    check_sram_orientation(report, design, library, srams)
    check_macros_and_halos(report, design, library, macro_halos(settings, config))
    check_scan(report, "mrt_top", design, library, settings, config)


# ==============================================================
# Main
# ==============================================================
def load_library(design, build):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ReadError("FLOW_HOME is not set, so the kit's LEF files cannot be found")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    library = Library()
    library.read(os.path.join(lef_dir, TECH_LEF))
    for name in CELL_LEFS:
        library.read(os.path.join(lef_dir, name))
    for master in sorted({c.master for c in design.components.values()} - set(library.macros)):
        candidates = [os.path.join(lef_dir, f"{master}.lef"),
                      os.path.join(build, master, "views", f"{master}.lef")]
        found = [path for path in candidates if os.path.isfile(path)]
        if not found:
            raise ReadError(f"no LEF for master {master} (looked for {', '.join(candidates)})")
        library.read(found[0])
        if master not in library.macros:
            raise ReadError(f"{found[0]} does not define {master}")
    return library


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--config", help="flow settings, default flow/LEVEL.cfg.tcl")
    args = parser.parse_args()

    def_path = args.def_path or os.path.join(args.build, args.level, "5_dplace.def")
    config = args.config or os.path.join("flow", f"{args.level}.cfg.tcl")
    report = Report()
    print(f"check_floorplan {args.level}: {def_path}, {config}")
    try:
        settings = read_settings(config)
        design = Design(def_path)
        if design.name != args.level:
            raise ReadError(f"{def_path} holds design {design.name}, not {args.level}")
        library = load_library(design, args.build)
        design.site_sizes = {site: tuple(round(v * design.dbu) for v in size)
                             for site, size in library.sites.items()}
        if args.level == PARTITION:
            check_partition(report, design, library, settings, config)
        else:
            check_top(report, design, library, settings, config)
    except ReadError as error:
        report.add(False, "read", str(error))
    except (ValueError, IndexError, KeyError) as error:
        report.add(False, "read", f"could not parse the inputs: {type(error).__name__} {error}")
    report.summary(args.level)
    return 1 if report.failed() else 0


if __name__ == "__main__":
    sys.exit(main())

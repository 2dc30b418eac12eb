# ==============================================================
# layout_facts.py  shared reading and grid helpers of the scripts
# ==============================================================

import json
import math
import re

# ==============================================================
# Kit grids
# ==============================================================
# Routing tracks as the kit's track script lays them (offset, pitch), um
TRACKS = {
    "M2": {"y": (0.045, 0.036)},
    "M3": {"x": (0.009, 0.036)},
    "M4": {"y": (0.012, 0.048)},
    "M5": {"x": (0.012, 0.048)},
    "M6": {"y": (0.016, 0.064)},
    "M7": {"x": (0.016, 0.064)},
}

# Least spacing on the pin layers, um
SPACING = {"M4": 0.040, "M5": 0.040, "M6": 0.040, "M7": 0.040}

# Least width of the pin layers, um
WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}

MANUFACTURING_GRID = 0.001


def read_json(path):
    with open(path) as handle:
        return json.load(handle)


def write_json(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle, indent=2, sort_keys=True)
        handle.write("\n")


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def on_grid(value):
    return round(round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID, 3)


# ==============================================================
# Ports
# ==============================================================
BIT = re.compile(r"^(?P<bus>.+?)\[(?P<index>\d+)\]$")


def port_key(name):
    """Sorts bus bits from the highest down, as a bus is drawn."""
    match = BIT.match(name)
    if match:
        return (match.group("bus"), -int(match.group("index")))
    return (name, 0)


def ports_matching(ports, patterns, taken):
    """Ports whose names start with one of the prefixes, in the order given."""
    chosen = []
    for pattern in patterns:
        regex = re.compile("^" + pattern.replace("*", ".*") + "$")
        group = [p for p in ports if p["name"] not in taken and regex.match(p["name"])]
        group.sort(key=lambda p: port_key(p["name"]))
        for port in group:
            taken.add(port["name"])
        chosen.extend(group)
    return chosen


# ==============================================================
# Track slots along an edge
# ==============================================================
def track_slots(layer, low, high, step, blocked):
    """Tracks of a layer between low and high, every step-th one, clear of
    the blocked intervals."""
    axis = "y" if "y" in TRACKS[layer] else "x"
    offset, pitch = TRACKS[layer][axis]
    first = math.ceil((low - offset) / pitch)
    last = math.floor((high - offset) / pitch)
    slots = []
    previous = None
    for index in range(first, last + 1):
        position = offset + index * pitch
        if any(start <= position <= end for start, end in blocked):
            continue
        if previous is not None and index - previous < step:
            continue
        slots.append(round(position, 4))
        previous = index
    return slots


def strap_blockages(low, high, width, spacing, pitch, offset, origin, clearance):
    """Intervals taken by a pair of supply straps (power, then ground) of
    each pitch, widened by the clearance a pin needs."""
    blocked = []
    start = origin + offset
    while start - pitch > low:
        start -= pitch
    while start < high:
        blocked.append((start - clearance, start + 2 * width + spacing + clearance))
        start += pitch
    return blocked


def spread(slots, count):
    """count slots chosen evenly out of the list."""
    if count > len(slots):
        raise SystemExit(f"pins: {count} pins for {len(slots)} slots")
    if count == 0:
        return []
    if count == 1:
        return [slots[len(slots) // 2]]
    step = (len(slots) - 1) / (count - 1)
    return [slots[round(i * step)] for i in range(count)]

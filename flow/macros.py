#!/usr/bin/env python3
# ==============================================================
# macros.py  partition column and SRAM columns of the top
# ==============================================================

import argparse
import re

import layout_facts as facts_lib

PARTITION = "mrt_chan"

# Channel between partitions, about 5 um. Partitions stand on the common
# grid of the M4 and M6 tracks, so that each edge pin meets a track of the
# top at the same height: the channel is the rest of a pitch of whole grid
# steps.
CHANNEL = 5.0
PIN_GRID = 0.192

# SRAM columns from west to east, each found by its master
TAG_MASTER = "fakeram7_128x64"
WLINE_MASTER = "fakeregfile_64x64"
ROB_MASTER = "fakeregfile_128x64"
COLUMNS = [TAG_MASTER, WLINE_MASTER, ROB_MASTER]

# Widths across the top region, um: link port logic at the west edge,
# a routing channel west of each column for its pins, and the spine
# between the last column and the partitions. The link port's 1,600 nets
# pass the tag column through the port strip, and each column's pins
# turn into its channel; at 14 and 6 um both overflowed global routing.
# The link port strip gave up 3.24 um to the controller port strip.
PORT_STRIP = 16.76
PIN_CHANNEL = 9.0
# The spine keeps every row of the partition column under three quarters
# of the tracks it can reach (the specification's wire count asks 12.3 um)
SPINE = 13.0

# Vertical gap between macros of one column, um (four rows)
MACRO_GAP = 1.08

# The SRAMs' pins stand on M4 at the west edge, on the kit's M4 and M5
# track grid when the macro's origin is; the router finds no way into
# them otherwise
SRAM_GRID = 0.048


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def by_master(facts, master):
    found = [m for m in facts["macros"] if m["master"] == master]
    return sorted(found, key=lambda m: natural_key(m["name"]))


def partition_pitch(part):
    return facts_lib.snap_up(part["height"] + CHANNEL, PIN_GRID)


def partition_column(facts):
    parts = by_master(facts, PARTITION)
    if not parts:
        raise SystemExit("macros: no partition instance found")
    width = parts[0]["width"]
    height = (len(parts) - 1) * partition_pitch(parts[0]) + parts[0]["height"] + PIN_GRID
    return {"width": width, "height": height, "count": len(parts)}


def column_width(facts, master):
    found = by_master(facts, master)
    return max((m["width"] for m in found), default=0.0)


def top_region_width(facts):
    widths = [column_width(facts, master) for master in COLUMNS]
    return PORT_STRIP + sum(widths) + PIN_CHANNEL * (len(COLUMNS) - 1) + SPINE


def snap(value, origin, step):
    return origin + round((value - origin) / step) * step


def place_top(facts, size, east_strip):
    die_x0, die_y0, die_x1, die_y1 = size["die"]
    core_x0, core_y0, core_x1, core_y1 = size["core"]
    placed = []

    # Partition column beside the east strip, channel 0 at the south
    parts = by_master(facts, PARTITION)
    pitch = partition_pitch(parts[0])
    first = facts_lib.snap_up(core_y0, PIN_GRID)
    if first + (len(parts) - 1) * pitch + parts[0]["height"] > core_y1:
        raise SystemExit("macros: the partition column does not fit the core")
    for index, part in enumerate(sorted(parts, key=lambda m: natural_key(m["name"]))):
        x = die_x1 - east_strip - part["width"]
        y = first + index * pitch
        placed.append({"name": part["name"], "master": part["master"], "x": x, "y": y,
                       "width": part["width"], "height": part["height"], "orient": "R0"})

    # SRAM columns centred on the horizontal centre line, pins facing west
    centre = (core_y0 + core_y1) / 2
    x = core_x0 + PORT_STRIP
    for master in COLUMNS:
        column = by_master(facts, master)
        if not column:
            continue
        pitch = facts_lib.snap_up(column[0]["height"] + MACRO_GAP, SRAM_GRID)
        height = pitch * (len(column) - 1) + column[0]["height"]
        y = snap(centre - height / 2, 0.0, SRAM_GRID)
        for macro in column:
            placed.append({"name": macro["name"], "master": master,
                           "x": snap(x, 0.0, SRAM_GRID), "y": y,
                           "width": macro["width"], "height": macro["height"], "orient": "R0"})
            y += pitch
        x += column_width(facts, master) + PIN_CHANNEL
    return placed


# Routing blockages, um. A partition's abstract leaves a band along its
# north and south edges open on M5 and M6, where the top's supply straps
# would run beside its own and break the via spacing. The SRAM pins take
# no via from M3 or M5, whose landing would come too close to the
# macro's own supply pins, and are reached along M4 from the west.
PARTITION_EDGE_BAND = 1.0
PARTITION_BAND_LAYERS = ("M5", "M6")
SRAM_PIN_STRIP = 0.3
SRAM_STRIP_LAYERS = ("M3", "M5")


def blockages(placed):
    found = []
    for macro in placed:
        x0, y0 = macro["x"], macro["y"]
        x1, y1 = x0 + macro["width"], y0 + macro["height"]
        if macro["master"] == PARTITION:
            for layer in PARTITION_BAND_LAYERS:
                found.append((layer, (x0, y0, x1, y0 + PARTITION_EDGE_BAND)))
                found.append((layer, (x0, y1 - PARTITION_EDGE_BAND, x1, y1)))
        else:
            for layer in SRAM_STRIP_LAYERS:
                found.append((layer, (x0, y0, x0 + SRAM_PIN_STRIP, y1)))
    return found


def main():
    parser = argparse.ArgumentParser(description="macro placement")
    parser.add_argument("facts")
    parser.add_argument("size")
    parser.add_argument("script")
    parser.add_argument("--level", required=True)
    parser.add_argument("--east-strip", type=float, default=0.0)
    args = parser.parse_args()

    facts = facts_lib.read_json(args.facts)
    size = facts_lib.read_json(args.size)
    placed = place_top(facts, size, args.east_strip) if args.level != PARTITION else []
    facts_lib.write_json(args.script.replace(".tcl", "_placed.json"), placed)

    with open(args.script, "w") as out:
        out.write("# generated by flow/macros.py from the macros of the netlist\n")
        for macro in placed:
            out.write(f"place_macro -macro_name {{{macro['name']}}} "
                      f"-location {{{facts_lib.on_grid(macro['x']):.3f} {facts_lib.on_grid(macro['y']):.3f}}} "
                      f"-orientation {macro['orient']} -exact\n")
        for layer, box in blockages(placed):
            out.write(f"routing_blockage {layer} {' '.join(f'{facts_lib.on_grid(v):.3f}' for v in box)}\n")


if __name__ == "__main__":
    main()

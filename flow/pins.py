#!/usr/bin/env python3
# ==============================================================
# pins.py  port placement of either level by name pattern
# ==============================================================

import argparse
import math
import re

import layout_facts as facts_lib
import macros as macro_lib

# ==============================================================
# Edge plans, north or east first along each edge
# ==============================================================
# Partition west edge: write data to the north, read data to the south,
# control and clock between them. East edge: requests to the north,
# the forwarded clock, responses to the south.
PARTITION_WEST = ["wd_*", "dsp_*", "clk_core", "div_run", "rst_*", "scan_*",
                  "cpl_*", "err_*", "rd_*"]
PARTITION_EAST = ["mc_req_*", "mc_clk", "mc_rsp_*"]

# Top west edge: link port in the middle 300 um, requests north of the
# clocks and responses south of them.
TOP_WEST_NORTH = ["m2s_req_*", "m2s_rwd_*"]
TOP_WEST_CLOCKS = ["clk_core", "clk_scan"]
TOP_WEST_SOUTH = ["s2m_ndr_*", "s2m_drs_*"]
TOP_WEST_SPAN = 300.0
TOP_NORTH = ["rst_core_n", "rst_mgmt_n", "rst_ch_n*", "mgmt_*", "scan_*"]

# Room between the clocks and the link port groups, um
CLOCK_GAP = 1.0


class Edge:
    """One side of the die with its pin layers and blocked tracks."""

    def __init__(self, side, size, args, straps):
        self.side = side
        self.horizontal_pins = side in ("west", "east")
        self.layers = args.layers if self.horizontal_pins else args.vertical_layers
        self.step = args.track_step
        self.share = args.upper_share
        self.straps = straps
        self.origin = size["core"][1] if self.horizontal_pins else size["core"][0]

    def slots(self, layer, low, high):
        blocked = []
        for strap in self.straps.get(layer, []):
            width, spacing, pitch, offset = strap
            clearance = facts_lib.SPACING[layer] + 0.5 * width
            blocked += facts_lib.strap_blockages(low, high, width, spacing, pitch, offset,
                                                 self.origin, clearance)
        return facts_lib.track_slots(layer, low, high, self.step, blocked)

    def place(self, ports, low, high):
        """Spread the ports over [low, high], the first at the high end,
        sharing them between the lower and the upper layer."""
        lower, upper = self.layers
        upper_count = round(len(ports) * self.share)
        lower_slots = self.slots(lower, low, high)
        upper_slots = self.slots(upper, low, high)
        upper_count = min(upper_count, len(upper_slots))
        chosen = [(p, lower) for p in facts_lib.spread(lower_slots, len(ports) - upper_count)]
        chosen += [(p, upper) for p in facts_lib.spread(upper_slots, upper_count)]
        chosen.sort(key=lambda item: -item[0])
        return [(port["name"], layer, position) for port, (position, layer) in zip(ports, chosen)]


def take(ports, patterns, taken):
    found = facts_lib.ports_matching(ports, patterns, taken)
    if not found:
        raise SystemExit(f"pins: nothing matches {patterns}")
    return found


def partition_pins(facts, size, args, straps):
    ports = facts["ports"]
    taken = set()
    core = size["core"]
    low = core[1] + args.edge_margin
    high = core[3] - args.edge_margin
    placed = []
    placed += [("west",) + p for p in Edge("west", size, args, straps)
               .place(take(ports, PARTITION_WEST, taken), low, high)]
    placed += [("east",) + p for p in Edge("east", size, args, straps)
               .place(take(ports, PARTITION_EAST, taken), low, high)]
    return placed, taken


def top_pins(facts, size, args, straps, macros):
    ports = facts["ports"]
    taken = set()
    core = size["core"]
    centre = (core[1] + core[3]) / 2
    placed = []

    # West: link port around the centre line, clocks on it
    west = Edge("west", size, args, straps)
    clocks = take(ports, TOP_WEST_CLOCKS, taken)
    placed += [("west",) + p for p in west.place(clocks, centre - CLOCK_GAP, centre + CLOCK_GAP)]
    north = take(ports, TOP_WEST_NORTH, taken)
    placed += [("west",) + p for p in west.place(north, centre + 2 * CLOCK_GAP, centre + TOP_WEST_SPAN / 2)]
    south = take(ports, TOP_WEST_SOUTH, taken)
    placed += [("west",) + p for p in west.place(south, centre - TOP_WEST_SPAN / 2, centre - 2 * CLOCK_GAP)]

    # North: management, resets and test over the top region
    region_end = min(m["x"] for m in macros if m["master"] == macro_lib.PARTITION)
    north_edge = Edge("north", size, args, straps)
    management = take(ports, TOP_NORTH, taken)
    placed += [("north",) + p for p in north_edge.place(management, core[0] + args.edge_margin,
                                                        region_end - args.edge_margin)]

    # East: each controller port at the height and on the layer of its
    # partition's pin, across the port strip
    shapes = facts["macro_pins"].get(macro_lib.PARTITION, [])
    for macro in macros:
        if macro["master"] != macro_lib.PARTITION:
            continue
        channel = re.findall(r"\d+", macro["name"])[-1]
        for shape in shapes:
            if not shape["name"].startswith("mc_"):
                continue
            name = "mc" + channel + shape["name"][2:]
            if not any(p["name"] == name for p in ports):
                raise SystemExit(f"pins: the top has no port {name}")
            taken.add(name)
            y = macro["y"] + (shape["y0"] + shape["y1"]) / 2
            placed.append(("east", name, shape["layer"], round(y, 4)))
    return placed, taken


# ==============================================================
# Pin bands
# ==============================================================
def band_blockages(placed, die, setback, layers):
    """Blockages that keep the level's own wires out of the band along
    its west and east edges: whole layers, and on the pin layers each
    track that carries no pin. A track's blockage is one wire wide, since
    a wider shape would want the wide-metal spacing from the pins."""
    found = []
    for side, x0 in (("west", die[0]), ("east", die[2] - setback)):
        x1 = x0 + setback
        for layer in layers:
            pin_tracks = {round(y, 4) for s, _, l, y in placed if s == side and l == layer}
            if not pin_tracks or "y" not in facts_lib.TRACKS[layer]:
                found.append((layer, (x0, die[1], x1, die[3])))
                continue
            offset, pitch = facts_lib.TRACKS[layer]["y"]
            half = facts_lib.WIDTH[layer] / 2
            index = math.ceil((die[1] + half - offset) / pitch)
            while offset + index * pitch + half <= die[3]:
                y = round(offset + index * pitch, 4)
                if y not in pin_tracks:
                    found.append((layer, (x0, y - half, x1, y + half)))
                index += 1
    return found


def main():
    parser = argparse.ArgumentParser(description="pin placement")
    parser.add_argument("facts")
    parser.add_argument("size")
    parser.add_argument("script")
    parser.add_argument("--level", required=True)
    parser.add_argument("--layers", nargs=2, required=True)
    parser.add_argument("--vertical-layers", nargs=2, default=["M5", "M7"])
    parser.add_argument("--upper-share", type=float, required=True)
    parser.add_argument("--track-step", type=int, required=True)
    parser.add_argument("--edge-margin", type=float, required=True)
    parser.add_argument("--strap", nargs=5, action="append", default=[],
                        metavar=("LAYER", "WIDTH", "SPACING", "PITCH", "OFFSET"))
    parser.add_argument("--macros")
    parser.add_argument("--pin-length", type=float, default=0.0)
    parser.add_argument("--setback", type=float, default=0.0)
    parser.add_argument("--setback-layers", nargs="+", default=[])
    args = parser.parse_args()

    facts = facts_lib.read_json(args.facts)
    size = facts_lib.read_json(args.size)
    straps = {}
    for layer, *values in args.strap:
        straps.setdefault(layer, []).append(tuple(float(v) for v in values))

    if args.level == macro_lib.PARTITION:
        placed, taken = partition_pins(facts, size, args, straps)
    else:
        macros = facts_lib.read_json(args.macros)
        placed, taken = top_pins(facts, size, args, straps, macros)

    missing = [p["name"] for p in facts["ports"] if p["name"] not in taken]
    if missing:
        raise SystemExit(f"pins: no edge for {len(missing)} ports, such as {missing[:5]}")

    die = size["die"]
    fixed = {"west": die[0], "east": die[2], "south": die[1], "north": die[3]}
    with open(args.script, "w") as out:
        out.write("# generated by flow/pins.py from the ports of the netlist\n")
        counts = {}
        for side, name, layer, position in placed:
            counts[(side, layer)] = counts.get((side, layer), 0) + 1
            if side in ("west", "east"):
                x, y = fixed[side], position
            else:
                x, y = position, fixed[side]
            size = ""
            if args.pin_length and side in ("west", "east"):
                size = f"-pin_size {{{args.pin_length:.3f} {facts_lib.WIDTH[layer]:.3f}}} "
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} "
                      f"-location {{{x:.4f} {y:.4f}}} {size}-force_to_die_boundary\n")
        if args.setback:
            for layer, box in band_blockages(placed, die, args.setback, args.setback_layers):
                out.write(f"routing_blockage {layer} {' '.join(f'{facts_lib.on_grid(v):.3f}' for v in box)}\n")
        for (side, layer), count in sorted(counts.items()):
            out.write(f"# {side:5s} {layer}: {count} pins\n")


if __name__ == "__main__":
    main()

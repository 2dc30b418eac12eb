#!/usr/bin/env python3
# ==============================================================
# abstract.py  partition abstract with open pin bands
# ==============================================================

import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")


TOLERANCE = 0.002


def on_pin(box, pins):
    """The box against the pins of its layer: (None, None) when it lies
    wholly on a pin, (None, (pin, part)) when it runs on from a pin along
    the pin's own track, with the part beyond the pin, else (box, None)."""
    for pin in pins:
        same_track = abs(box[1] - pin[1]) <= TOLERANCE and abs(box[3] - pin[3]) <= TOLERANCE
        inside = (box[0] >= pin[0] - TOLERANCE and box[1] >= pin[1] - TOLERANCE
                  and box[2] <= pin[2] + TOLERANCE and box[3] <= pin[3] + TOLERANCE)
        if inside:
            return None, None
        if same_track and box[0] < pin[2] and box[2] > pin[0]:
            if box[0] >= pin[0] - TOLERANCE:
                return None, (pin, (pin[2], box[1], box[2], box[3]))
            if box[2] <= pin[2] + TOLERANCE:
                return None, (pin, (box[0], box[1], pin[0], box[3]))
    return box, None


def continue_pins(lines, parts):
    """The lines with each pin's continuation added as a second shape
    after the pin's own, which stays first for the top's pin placement."""
    out = []
    in_pin = False
    layer = None
    for line in lines:
        if re.match(r"^\s*PIN\s", line):
            in_pin = True
        elif re.match(r"^\s*OBS\s*$", line):
            in_pin = False
        out.append(line)
        if not in_pin:
            continue
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
        rect = RECT.match(line)
        if rect:
            indent = line[:len(line) - len(line.lstrip())]
            for part in parts.pop((layer, tuple(float(v) for v in rect.groups())), []):
                out.append(f"{indent}RECT  {part[0]:g} {part[1]:g} {part[2]:g} {part[3]:g} ;")
    return out


def read_pins(lines):
    """Pin rectangles by layer, and the block's width."""
    pins = {}
    width = None
    in_pin = False
    layer = None
    for line in lines:
        size = SIZE.match(line)
        if size:
            width = float(size.group(1))
        if re.match(r"^\s*PIN\s", line):
            in_pin = True
        elif re.match(r"^\s*END\s", line) and in_pin and not re.match(r"^\s*END\s*$", line):
            if not re.match(r"^\s*END\s+(PORT)?\s*$", line):
                in_pin = False
        if not in_pin:
            continue
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
        rect = RECT.match(line)
        if rect:
            pins.setdefault(layer, []).append(tuple(float(v) for v in rect.groups()))
    return pins, width


def read_cuts(path):
    """Cut boxes by layer from lines of a layer name and four microns."""
    cuts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                box = tuple(float(v) for v in words[1:])
            except ValueError:
                box = ()
            if len(box) != 4:
                sys.exit(f"abstract: {path}:{number}: not a layer and four numbers: {line.strip()}")
            cuts.setdefault(words[0], []).append(box)
    return cuts


def main():
    parser = argparse.ArgumentParser(description="open the pin bands of a block abstract")
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--setback", type=float, required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--cuts", help="the block's own cut boxes near its outline")
    args = parser.parse_args()

    with open(args.lef_in) as handle:
        lines = handle.read().splitlines()
    pins, width = read_pins(lines)
    if width is None:
        sys.exit(f"abstract: no SIZE in {args.lef_in}")

    # Obstructions that are the pins' own metal go, and any other shape in
    # a band is a fault of the block's layout. A wire that runs on from a
    # pin along its track is the pin's own net, so it joins the pin: as an
    # obstruction it would stand against the pin's inner end, inside the
    # end-of-line keep-out that the kit sets around the end of a narrow wire.
    kept = []
    dropped = 0
    parts = {}
    faults = []
    in_obs = False
    layer = None
    cuts = read_cuts(args.cuts) if args.cuts else {}
    if args.cuts and not cuts:
        sys.exit(f"abstract: no cut in {args.cuts}")
    cuts_added = False
    for line in lines:
        if re.match(r"^\s*OBS\s*$", line):
            in_obs = True
        elif in_obs and re.match(r"^\s*END\s*$", line):
            in_obs = False

            # The block's own cuts, which the top's router must keep its
            # cut spacing from; a cut in a band is a fault of the layout
            for cut_layer, boxes in sorted(cuts.items()):
                kept.append(f"    LAYER {cut_layer} ;")
                for box in boxes:
                    kept.append(f"     RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;")
                    if box[0] < args.setback or box[2] > width - args.setback:
                        faults.append(f"{cut_layer} {box}")
            cuts_added = True
        if in_obs:
            found = LAYER.match(line)
            if found:
                layer = found.group(1)
            rect = RECT.match(line)
            if rect:
                box, part = on_pin(tuple(float(v) for v in rect.groups()), pins.get(layer, []))
                if part:
                    parts.setdefault((layer, part[0]), []).append(part[1])
                    continue
                if box is None:
                    dropped += 1
                    continue
                line = f"     RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;"
                in_band = box[0] < args.setback or box[2] > width - args.setback
                if layer in args.layers and in_band:
                    faults.append(f"{layer} {box}")
        kept.append(line)

    if cuts and not cuts_added:
        sys.exit(f"abstract: no OBS section in {args.lef_in} to take the cuts")

    if faults:
        for fault in faults[:20]:
            print(f"abstract: shape in the pin band: {fault}", file=sys.stderr)
        sys.exit(f"abstract: {len(faults)} shapes in the {args.setback} um pin bands")

    continued = sum(len(found) for found in parts.values())
    kept = continue_pins(kept, parts)
    if parts:
        sys.exit(f"abstract: {len(parts)} pin shapes not found for their continuations")

    with open(args.lef_out, "w") as out:
        out.write("\n".join(kept) + "\n")
    print(f"abstract: {dropped} pin shapes taken out of the obstructions, {continued} wires "
          f"along a pin's track joined to the pin, pin bands of {args.setback} um open on "
          f"{' '.join(args.layers)}")
    if cuts:
        counts = ", ".join(f"{len(boxes)} on {name}" for name, boxes in sorted(cuts.items()))
        print(f"abstract: the block's own cuts added, {counts}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================
# views_readback.py  hand-off GDS read back
# ==============================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="read a hand-off GDS back")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the die")
    args = parser.parse_args()

    with open(args.def_file) as stream:
        text = stream.read(1 << 16)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        print(f"FAIL readback: no units or die area in {args.def_file}")
        return 1
    scale = int(units.group(1))
    die_width = (int(die.group(3)) - int(die.group(1))) / scale
    die_height = (int(die.group(4)) - int(die.group(2))) / scale

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL readback: {args.gds}: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL readback: {args.gds} has top cells {tops}, not {args.top}")
        return 1
    box = layout.top_cell().dbbox()
    width, height = box.width(), box.height()
    print(f"gds {args.top}: {width:.3f} x {height:.3f} um, {layout.cells()} cells")
    if abs(width - die_width) > 0.01 or abs(height - die_height) > 0.01:
        print(f"FAIL readback: the layout is not the die's {die_width} x {die_height} um")
        return 1
    print("PASS readback")
    return 0


if __name__ == "__main__":
    sys.exit(main())

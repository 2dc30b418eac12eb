#!/usr/bin/env python3
# ==============================================================
# stream.py  GDS of a routed level from its DEF
# ==============================================================

import argparse
import re
import sys

import klayout.db as db


def layer_map(tech_file):
    """The platform's LEF/DEF layer map, from its KLayout technology."""
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    return options, tech.dbu


def merge_block(layout, gds):
    """Fills a hardened block's cell from its own GDS. Cells that the
    layout already holds with the same name and extent, the kit's cells
    and vias, are shared; any other is copied under the block's name."""
    block = db.Layout()
    block.read(gds)
    tops = block.top_cells()
    if len(tops) != 1:
        sys.exit(f"stream: {gds} has {len(tops)} top cells")
    block_top = tops[0]
    target = layout.cell(block_top.name)
    if target is None:
        sys.exit(f"stream: the design has no cell {block_top.name} for {gds}")
    if layout.dbu != block.dbu:
        sys.exit(f"stream: {gds} has another database unit")

    copies = {}

    def copy_into(source, destination):
        for layer in block.layer_indexes():
            info = block.get_info(layer)
            destination.shapes(layout.layer(info)).insert(source.shapes(layer))
        for instance in source.each_inst():
            child = instance.cell
            array = instance.cell_inst.dup()
            array.cell_index = cell_for(child).cell_index()
            destination.insert(array)

    def cell_for(source):
        if source.cell_index() in copies:
            return copies[source.cell_index()]
        found = layout.cell(source.name)
        if found is not None and not found.is_empty() and found.bbox() == source.bbox():
            copies[source.cell_index()] = found
            return found
        copy = layout.create_cell(f"{block_top.name}_{source.name}")
        copies[source.cell_index()] = copy
        copy_into(source, copy)
        return copy

    copy_into(block_top, target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without layout")
    parser.add_argument("--blocks", nargs="+", default=[], help="GDS files of hardened blocks")
    args = parser.parse_args()

    # DEF with the technology's vias; the LEF paths are given in full, since
    # the technology file counts them from the DEF's folder
    options, dbu = layer_map(args.tech)
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.dbu = dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: {args.def_file} has no cell {args.top}")

    # Cells keep only their names: the abstract shapes go, the layouts
    # come from the cell libraries. Vias of the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.cells:
        layout.read(gds)
    for gds in args.blocks:
        merge_block(layout, gds)

    # Only the design's own tree goes into the stream
    stream = db.Layout()
    stream.dbu = layout.dbu
    stream_top = stream.create_cell(args.top)
    stream_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in stream.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"stream: cell {cell.name} has no layout", file=sys.stderr)
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream: cell {cell.name} is not placed in {args.top}", file=sys.stderr)
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} faults, no GDS written")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    stream.write(args.gds_file, options)
    print(f"stream: {args.gds_file}, {sum(1 for _ in stream.each_cell())} cells")


if __name__ == "__main__":
    main()

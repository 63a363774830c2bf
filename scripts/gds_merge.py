#!/usr/bin/env python3
# ============================================================================
# gds_merge.py : stream a routed DEF with its cells' layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks' GDS")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # Routed layout
    # ------------------------------------------------------------------------

    # The LEF files are named with their full paths, since the technology's
    # own list counts from the DEF's folder and loses the vias elsewhere.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")

    # ------------------------------------------------------------------------
    # Cell layouts
    # ------------------------------------------------------------------------

    # Cells from LEF carry only pins and obstructions, so each is emptied and
    # filled again from its layout. Vias drawn by the DEF stay.
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.name.lower().startswith("via"):
            continue
        masters.add(cell.name)
        cell.clear()

    for path in args.gds:
        layout.read(path)

    # A block's layout holds kit cells too, which are the same as the kit's.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.blocks:
        layout.read(path, block_options)

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty() and cell.child_cells() == 0:
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        print(f"gds_merge: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")
        sys.exit(1)

    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    merged.write(args.out, save_options)
    print(f"gds_merge: wrote {args.out}, {merged.cells()} cells, {len(masters)} masters from layouts")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# gds_merge.py : stream a routed DEF with its cells' layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


ORIENTATIONS = {
    "N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135,
}


def block_places(def_file, masters):
    """DEF locations and orientations of each hardened block's instances."""
    places = {master: [] for master in masters}
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(def_file) as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = pattern.match(line)
            if match and match.group(2) in places:
                places[match.group(2)].append(
                    (int(match.group(3)) / units, int(match.group(4)) / units, match.group(5)))
    return places


def block_size(lef_file, name):
    """SIZE of a macro in a LEF file, in um."""
    inside = False
    with open(lef_file) as source:
        for line in source:
            words = line.split()
            if words[:2] == ["MACRO", name]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    return None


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
    # Hardened blocks
    # ------------------------------------------------------------------------

    # The DEF reader turns a mirrored block about its abstract's shapes, not
    # its outline, so each block instance is placed again from the DEF: its
    # oriented outline has the DEF location as its lower-left corner.
    block_names = [db.Layout() for _ in args.blocks]
    for reader, path in zip(block_names, args.blocks):
        reader.read(path)
    block_names = [reader.top_cell().name for reader in block_names]
    sizes = {}
    for name in block_names:
        for path in args.lef:
            size = block_size(path, name)
            if size:
                sizes[name] = size
        if name not in sizes:
            sys.exit(f"gds_merge: no LEF gives the size of {name}")
    places = block_places(args.def_file, block_names)
    moved = 0
    for instance in list(top.each_inst()):
        name = instance.cell.name
        if name not in sizes:
            continue
        width, height = sizes[name]
        box = instance.dbbox()
        nearest = min(places[name], key=lambda place: abs(place[0] - box.left) + abs(place[1] - box.bottom)
                      if True else 0)
        x, y, orientation = nearest
        rotation = db.DTrans(ORIENTATIONS[orientation], 0.0, 0.0)
        outline = db.DBox(0, 0, width, height).transformed(rotation)
        placed = db.DTrans(ORIENTATIONS[orientation], x - outline.left, y - outline.bottom)
        if placed != instance.dcplx_trans.s_trans() if hasattr(instance.dcplx_trans, "s_trans") else True:
            instance.dcplx_trans = db.DCplxTrans(placed)
            moved += 1
        places[name].remove(nearest)
    for name, left in places.items():
        if left:
            sys.exit(f"gds_merge: {len(left)} instances of {name} in the DEF have no place in the layout")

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
    save_options.gds2_write_timestamps = False
    merged.write(args.out, save_options)
    print(f"gds_merge: wrote {args.out}, {merged.cells()} cells, {len(masters)} masters from layouts")


if __name__ == "__main__":
    main()

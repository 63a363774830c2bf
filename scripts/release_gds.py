#!/usr/bin/env python3
# ============================================================================
# release_gds.py : cell hierarchy of a GDS against the withdrawn shape
# ============================================================================

import argparse
import collections
import pathlib
import sys

try:
    import klayout.db as db
except ImportError as error:
    print(f"release_gds: FAIL, cannot run: {error}")
    sys.exit(2)


def read(path):
    if not pathlib.Path(path).is_file():
        raise RuntimeError(f"{path} is missing")
    layout = db.Layout()
    layout.read(str(path))
    if layout.cells() == 0:
        raise RuntimeError(f"{path} holds no cell")
    return layout


# Every cell with the number of times it is placed and the cells that place
# it. A cell that is referenced but not defined in the file (a ghost cell, such
# as a macro without a layout) is listed too, since its name is all that
# stands for it.
def hierarchy(layout):
    references = collections.Counter()
    parents = collections.defaultdict(set)
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            child = instance.cell_index
            copies = instance.na * instance.nb if instance.is_regular_array() else 1
            references[child] += copies
            parents[child].add(cell.name)
    return references, parents


def labels(layout, withdrawn):
    found = []
    for cell in layout.each_cell():
        for layer in layout.layer_indexes():
            for shape in cell.shapes(layer).each(db.Shapes.STexts):
                if withdrawn.lower() in shape.text_string.lower():
                    found.append((cell.name, shape.text_string))
    return found


def check(path, args, lines):
    layout = read(path)
    references, parents = hierarchy(layout)
    tops = [cell.name for cell in layout.top_cells()]
    lines.append(f"gds {path}")
    lines.append(f"  top cells {' '.join(tops)}, {layout.cells()} cells")
    lines.append(f"  {'cell':48s} {'kind':7s} {'references':>10s}  referenced from")
    for cell in sorted(layout.each_cell(), key=lambda item: item.name):
        kind = "ghost" if cell.is_ghost_cell() else "defined"
        owners = sorted(parents[cell.cell_index()])
        shown = " ".join(owners[:3]) + (f" and {len(owners) - 3} more" if len(owners) > 3 else "")
        lines.append(f"  {cell.name:48s} {kind:7s} {references[cell.cell_index()]:10d}  {shown}")

    misses = []
    needle = args.withdrawn.lower()
    for cell in layout.each_cell():
        if needle in cell.name.lower():
            misses.append(f"cell {cell.name}, referenced {references[cell.cell_index()]} times")
    for owner, text in labels(layout, args.withdrawn):
        misses.append(f"label '{text}' in {owner}")
    if args.top and tops != [args.top]:
        misses.append(f"top cells are {' '.join(tops)}, not {args.top} alone")
    names = {cell.name: cell.cell_index() for cell in layout.each_cell()}
    for name in args.require:
        if references[names.get(name, -1)] == 0:
            misses.append(f"{name} is never referenced")
    return misses


def main():
    parser = argparse.ArgumentParser(description="cell hierarchy of a GDS against the withdrawn shape")
    parser.add_argument("gds", nargs="*")
    parser.add_argument("--files-from", metavar="LIST", help="a file naming one GDS a line")
    parser.add_argument("--withdrawn", default="fakeram_256x128")
    parser.add_argument("--top", help="the one top cell that each file must have")
    parser.add_argument("--require", action="append", default=[], metavar="CELL",
                        help="a cell that each file must reference")
    args = parser.parse_args()
    if args.files_from:
        with open(args.files_from) as stream:
            args.gds += [line.rstrip("\n") for line in stream if line.strip()]
    if not args.gds:
        print("release_gds: FAIL, no GDS named")
        return 2

    lines = []
    status = 0
    for path in args.gds:
        try:
            misses = check(path, args, lines)
        except Exception as error:
            lines.append(f"release_gds: FAIL, cannot read {path}: {error}")
            status = 2
            continue
        for miss in misses:
            lines.append(f"release_gds: FAIL, {path}: {miss}")
        if misses:
            status = max(status, 1)
        else:
            lines.append(f"release_gds: PASS, {path}: no cell, reference or label of {args.withdrawn}")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())

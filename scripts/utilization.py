#!/usr/bin/env python3
# ============================================================================
# utilization.py : core utilization of a level's layout
# ============================================================================

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout_reader  # noqa: E402


def core_margin(setup):
    with layout_reader.open_text(setup) as stream:
        match = re.search(r"^\s*set\s+core_margin\s+(\S+)", stream.read(), re.M)
    if not match:
        raise layout_reader.Unreadable(f"{setup}: no core_margin")
    return float(match.group(1))


# ============================================================================
# Areas
# ============================================================================

# Cells, taps and macros over the core, with the core taken as the box of the
# rows, as the flow counts it. Fill and decap cells are left out.
def measure(design, masters, sites):
    areas = {"logic": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = dict.fromkeys(areas, 0)
    blocks = collections.Counter()
    for name, cell in design.components:
        master = masters.get(cell)
        if master is None:
            raise layout_reader.Unreadable(f"{name}: cell {cell} is in no LEF")
        if master.is_block:
            group = "macros"
            blocks[cell] += 1
        elif master.kind in layout_reader.SPACER_CLASSES:
            group = "fill"
        elif master.is_physical:
            group = "taps"
        elif master.is_standard:
            group = "logic"
        else:
            raise layout_reader.Unreadable(f"{name}: cell {cell} has class {master.kind}")
        areas[group] += master.area
        counts[group] += 1

    x0, y0, x1, y1 = layout_reader.row_box(design, sites)
    core = (x1 - x0) * (y1 - y0) / design.units ** 2
    return areas, counts, blocks, core, (x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser(description="core utilization of a level's layout")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="extend", nargs="+", required=True)
    parser.add_argument("--setup", help="the level's setup.tcl, for its core margin")
    parser.add_argument("--max", type=float, help="utilization limit in percent")
    parser.add_argument("--target", type=float, help="starting utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--max-free-density", type=float,
                        help="limit in percent on cells and taps over the core that macros leave free")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"utilization : {args.level}", "",
             "definition  cells, taps and macros over the core (box of the rows), without fill and decap",
             f"def         {args.def_file}", ""]
    verdicts = []
    status = 0

    try:
        masters, sites = layout_reader.read_lefs(args.lef)
        design = layout_reader.read_def(args.def_file)
        if design.name != args.level:
            raise layout_reader.Unreadable(f"design {design.name}, not {args.level}")
        areas, counts, blocks, core, box = measure(design, masters, sites)
        units = design.units

        lines.append(f"{'group':20s} {'count':>9s} {'area (um2)':>14s}")
        for group, label in [("logic", "cells"), ("taps", "taps"), ("macros", "macros"),
                             ("fill", "fill, decap")]:
            lines.append(f"{label:20s} {counts[group]:9d} {areas[group]:14.1f}")
            if group == "macros":
                for block, number in sorted(blocks.items()):
                    area = number * masters[block].area
                    lines.append(f"  {block:18s} {number:9d} {area:14.1f}")
        lines.append("")
        lines.append(f"core (rows)  {box[0] / units:.3f} {box[1] / units:.3f} "
                     f"{box[2] / units:.3f} {box[3] / units:.3f} um, {core:.1f} um2")

        if args.setup:
            margin = core_margin(args.setup) * units
            die = design.die
            expected = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
            lines.append(f"core (die)   {expected[0] / units:.3f} {expected[1] / units:.3f} "
                         f"{expected[2] / units:.3f} {expected[3] / units:.3f} um, "
                         f"die less the core margin of {margin / units:.3f} um")
            # One site of slack, since rows are whole sites.
            slack = max(max(size) for size in sites.values()) * units
            same = all(abs(a - b) <= slack for a, b in zip(box, expected))
            verdicts.append(("core", same, "the rows span the die less the core margin"
                             if same else "the rows do not span the die less the core margin"))

        used = areas["logic"] + areas["taps"] + areas["macros"]
        utilization = 100.0 * used / core
        free = core - areas["macros"]
        density = 100.0 * (areas["logic"] + areas["taps"]) / free if free > 0 else float("inf")
        lines.append("")
        lines.append(f"utilization        {utilization:.1f}%")
        lines.append(f"free-area density  {density:.1f}% (cells and taps over the core less macros)")
        lines.append("")

        verdicts.append(("core capacity", 0.0 < utilization <= 100.0,
                         f"{utilization:.1f}%, at most 100%"))
        if args.target is not None:
            verdicts.append(("start", abs(utilization - args.target) <= args.tolerance,
                             f"{utilization:.1f}% against {args.target:.0f}% +- {args.tolerance:g}"))
        if args.max is not None:
            verdicts.append(("utilization", utilization <= args.max,
                             f"{utilization:.1f}%, at most {args.max:.0f}%"))
        if args.max_free_density is not None:
            verdicts.append(("free-area density", density <= args.max_free_density,
                             f"{density:.1f}%, at most {args.max_free_density:.0f}%"))

    except Exception as error:
        lines.append(f"FAIL   cannot run: {error}")
        verdicts = []
        status = 2

    for rule, ok, detail in verdicts:
        lines.append(f"{'PASS' if ok else 'FAIL':6s} {rule:20s} {detail}")
        if not ok:
            status = max(status, 1)

    lines.append("")
    lines.append(f"utilization: {'PASS' if status == 0 else 'FAIL'}")
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())

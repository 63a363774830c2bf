#!/usr/bin/env python3
# ============================================================================
# vt_share.py : SLVT share of a level's standard cells
# ============================================================================

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout_reader  # noqa: E402

FLAVOURS = [("RVT", "_ASAP7_75t_R"), ("LVT", "_ASAP7_75t_L"), ("SLVT", "_ASAP7_75t_SL")]


def flavour_of(cell):
    for flavour, suffix in FLAVOURS:
        if cell.endswith(suffix):
            return flavour
    return None


# ============================================================================
# Counting
# ============================================================================

class Count:
    def __init__(self):
        self.logic = collections.Counter()
        self.physical = collections.Counter()
        self.blocks = collections.Counter()

    def add(self, other, times=1):
        for flavour, number in other.logic.items():
            self.logic[flavour] += times * number
        for flavour, number in other.physical.items():
            self.physical[flavour] += times * number

    def share(self, counter):
        total = sum(counter.values())
        return 100.0 * counter["SLVT"] / total if total else None


def count_cells(cells, masters, source):
    count = Count()
    for cell in cells:
        master = masters.get(cell)
        if master is None:
            raise layout_reader.Unreadable(f"{source}: cell {cell} is in no LEF")
        if master.is_block:
            count.blocks[cell] += 1
            continue
        if not master.is_standard:
            raise layout_reader.Unreadable(f"{source}: cell {cell} has class {master.kind}")
        flavour = flavour_of(cell)
        if flavour is None:
            raise layout_reader.Unreadable(f"{source}: standard cell {cell} has no Vt flavour")
        if master.is_physical:
            count.physical[flavour] += 1
        else:
            count.logic[flavour] += 1
    if not count.logic:
        raise layout_reader.Unreadable(f"{source}: no logic cells")
    return count


def def_cells(path, design_name):
    design = layout_reader.read_def(path)
    if design.name != design_name:
        raise layout_reader.Unreadable(f"{path}: design {design.name}, not {design_name}")
    return [master for _, master in design.components]


def netlist_cells(path, module):
    modules, instances = layout_reader.read_netlist(path)
    if module not in modules:
        raise layout_reader.Unreadable(f"{path}: no module {module}")
    return [cell for cell, _ in instances]


# ============================================================================
# Report
# ============================================================================

def table(count):
    lines = [f"  {'flavour':8s} {'logic':>9s} {'share':>7s} {'physical':>9s} {'all':>9s} {'share':>7s}"]
    every = count.logic + count.physical
    for flavour, _ in FLAVOURS:
        logic = count.logic[flavour]
        total = every[flavour]
        lines.append(f"  {flavour:8s} {logic:9d} {percent(logic, count.logic):>7s} "
                     f"{count.physical[flavour]:9d} {total:9d} {percent(total, every):>7s}")
    lines.append(f"  {'total':8s} {sum(count.logic.values()):9d} {'':7s} "
                 f"{sum(count.physical.values()):9d} {sum(every.values()):9d}")
    for block, number in sorted(count.blocks.items()):
        lines.append(f"  {'macro':8s} {number:9d} {block}")
    return lines


def percent(part, counter):
    total = sum(counter.values())
    return f"{100.0 * part / total:.1f}%" if total else "-"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a level's standard cells")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--lef", action="extend", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="a hardened block's DEF, counted once for each instance of MASTER")
    parser.add_argument("--limit", type=float, default=28.0, help="SLVT share limit in percent")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"vt_share : {args.level}", ""]
    lines.append(f"limit    SLVT at most {args.limit:.1f}% of logic cells")
    lines.append("counted  every standard cell except fill, decap, tap and endcap cells")
    lines.append("")
    verdicts = []
    status = 0

    try:
        if not args.def_file and not args.netlist:
            raise layout_reader.Unreadable("neither a DEF nor a netlist was given")
        masters, _ = layout_reader.read_lefs(args.lef)

        sources = []
        if args.def_file:
            sources.append(("def", args.def_file, def_cells(args.def_file, args.level)))
        if args.netlist:
            sources.append(("netlist", args.netlist, netlist_cells(args.netlist, args.level)))

        for kind, path, cells in sources:
            count = count_cells(cells, masters, path)
            lines.append(f"{kind} {path}")
            lines.extend(table(count))
            lines.append("")
            verdicts.append((f"{args.level} {kind}", count.share(count.logic), count))

            if kind == "def" and args.block:
                design = Count()
                design.add(count)
                for entry in args.block:
                    master, _, block_def = entry.partition("=")
                    if not block_def:
                        raise layout_reader.Unreadable(f"--block {entry} is not MASTER=DEF")
                    instances = count.blocks[master]
                    if instances == 0:
                        raise layout_reader.Unreadable(f"{path}: no instance of {master}")
                    block = count_cells(def_cells(block_def, master), masters, block_def)
                    design.add(block, instances)
                    lines.append(f"block {master} x {instances}: {block_def}")
                lines.append(f"design, {args.level} with its blocks")
                lines.extend(table(design))
                lines.append("")
                verdicts.append((f"{args.level} design", design.share(design.logic), design))

    except Exception as error:
        lines.append(f"FAIL   cannot run: {error}")
        verdicts = []
        status = 2

    for name, share, count in verdicts:
        ok = share <= args.limit
        every = count.logic + count.physical
        lines.append(f"{'PASS' if ok else 'FAIL':6s} {name:28s} SLVT {share:.1f}% of "
                     f"{sum(count.logic.values())} logic cells, at most {args.limit:.1f}% "
                     f"(with fill, decap and taps {count.share(every):.1f}%)")
        if not ok:
            status = max(status, 1)

    lines.append("")
    lines.append(f"vt_share: {'PASS' if status == 0 else 'FAIL'}")
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())

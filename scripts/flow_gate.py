#!/usr/bin/env python3
# ============================================================================
# flow_gate.py : holds flow results to zero slack and DRC
# ============================================================================

import pathlib
import re
import sys

STAGES = ["6_final", "5_repair", "5_route", "4_clock", "3_place", "2_pdn", "1_floorplan"]
ROUTED = ("5_route", "5_repair", "6_final")
HANDOFF = [".gds", ".lef", "_slow.lib", "_typical.lib", "_fast.lib", ".v", ".spef"]


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            text = line.strip()
            if text and not text.startswith("#"):
                keys.add(text.split()[0])
    return keys


def figures(report):
    values = {}
    for line in report.read_text().splitlines():
        match = re.match(r"(.+?)\s{2,}(\S+)$", line.strip())
        if match:
            values[match.group(1).strip()] = match.group(2)
    return values


def number(values, name, report):
    if name not in values:
        raise SystemExit(f"FAIL {report}: no line '{name}'")
    try:
        return float(values[name])
    except ValueError:
        raise SystemExit(f"FAIL {report}: unreadable '{name}' value '{values[name]}'")


def drc_markers(report):
    if not report.exists():
        raise SystemExit(f"FAIL {report}: missing")
    return sum(1 for line in report.read_text().splitlines() if re.match(r"\s*violation type", line, re.I))


def main():
    build = pathlib.Path(sys.argv[1])
    levels = sys.argv[2:]
    pending = pending_keys(pathlib.Path("signoff/pending"))
    misses = []

    for level in levels:
        reports = build / level / "reports"
        reached = next((stage for stage in STAGES if (reports / f"{stage}.txt").exists()), None)
        if reached is None:
            raise SystemExit(f"FAIL {level}: no stage report under {reports}")
        report = reports / f"{reached}.txt"
        values = figures(report)
        results = []
        if reached != "2_pdn":
            results.append(("setup", number(values, "setup WNS (ps)", report)))
            results.append(("setup_tns", number(values, "setup TNS (ps)", report)))
        if reached == "4_clock" or reached in ROUTED:
            results.append(("hold", number(values, "hold WNS (ps)", report)))
        if reached in ROUTED:
            drc_report = "6_final_drc.rpt" if reached == "6_final" else "5_route_drc.rpt"
            results.append(("drc", -drc_markers(reports / drc_report)))
        if reached == "6_final":
            wiring = figures(reports / "6_final_wiring.txt") if (reports / "6_final_wiring.txt").exists() else {}
            results.append(("wiring", -number(wiring, "wiring faults", reports / "6_final_wiring.txt")))

        print(f"{level}: reached {reached}")
        if reached not in ROUTED:
            key = f"flow_{level}_route"
            state = "pending" if key in pending else "FAIL"
            if state == "FAIL":
                misses.append(key)
            print(f"  {state:8s} {key:32s} not reached")
        for name, value in results:
            key = f"flow_{level}_{name}"
            state = "pass"
            if value < 0:
                state = "pending" if key in pending else "FAIL"
                if state == "FAIL":
                    misses.append(key)
            shown = -value if name in ("drc", "wiring") else value
            print(f"  {state:8s} {key:32s} {shown}")

        # Hand-off views, which no pending row can excuse
        key = f"flow_{level}_handoff"
        views = [build / level / "final" / f"{level}{suffix}" for suffix in HANDOFF]
        absent = [view.name for view in views if not view.is_file() or view.stat().st_size == 0]
        if absent:
            misses.append(key)
            print(f"  {'FAIL':8s} {key:32s} missing or empty: {' '.join(absent)}")
        else:
            print(f"  {'pass':8s} {key:32s} {len(HANDOFF)} views")

    if misses:
        print(f"FAIL: {len(misses)} misses that signoff/pending does not pass: {' '.join(misses)}")
        return 1
    print("flow gate: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of the top in every mode and corner
# ============================================================================

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

TOP = "moguer_huf"
BLOCK = "huf_partition"
MODES = ["func", "shift"]
CORNERS = ["slow", "typical", "fast"]
CORNER_LIBS = {"slow": "SLOW_LIBS", "typical": "TYPICAL_LIBS", "fast": "FAST_LIBS"}
DERATE = {"early": 0.95, "late": 1.05}
TYPICAL_ONLY_DERATE = {"early": 0.90, "late": 1.10}


# ============================================================================
# Arguments
# ============================================================================

def parse_arguments():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its partitions linked in.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-spef")
    parser.add_argument("--instance-spef", action="append", default=[], metavar="INSTANCE=FILE",
                        help="parasitics for one partition copy in place of --block-spef")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--work", help="folder of the session reports")
    parser.add_argument("--make", default="make", help="make command that knows flat-timing-session")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--judge-ports", action="store_true",
                        help="let port paths decide the verdict too")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a session")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    arguments.top_netlist = Path(arguments.top_netlist or build / TOP / "final" / f"{TOP}.v")
    arguments.top_spef = Path(arguments.top_spef or build / TOP / "final" / f"{TOP}.spef")
    arguments.block_netlist = Path(arguments.block_netlist or build / BLOCK / "final" / f"{BLOCK}.v")
    arguments.block_spef = Path(arguments.block_spef or build / BLOCK / "final" / f"{BLOCK}.spef")
    arguments.out = Path(arguments.out or build / TOP / "checks" / "flat_timing.txt")
    arguments.work = Path(arguments.work or build / TOP / "checks" / "flat_timing")
    arguments.modes = arguments.modes.split(",")
    arguments.corners = arguments.corners.split(",")
    return arguments


# ============================================================================
# Inputs
# ============================================================================

def check_inputs(arguments):
    problems = []
    instance_spefs = {}
    for item in arguments.instance_spef:
        name, _, path = item.partition("=")
        if not name or not path:
            problems.append(f"--instance-spef {item}: not INSTANCE=FILE")
            continue
        instance_spefs[name] = Path(path)

    files = {
        "top netlist": arguments.top_netlist,
        "top SPEF": arguments.top_spef,
        "partition netlist": arguments.block_netlist,
        "partition SPEF": arguments.block_spef,
    }
    files.update({f"SPEF of {name}": path for name, path in instance_spefs.items()})
    for mode in arguments.modes:
        for level in (TOP, BLOCK):
            files[f"{level} {mode} constraints"] = Path("constraints") / f"{level}.{mode}.sdc"
    for level in (TOP, BLOCK):
        files[f"{level} macro list"] = Path(arguments.build) / level / "macros.tcl"
    for label, path in files.items():
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"missing {label}: {path}")

    for mode in arguments.modes:
        if mode not in MODES:
            problems.append(f"unknown mode {mode}")
    for corner in arguments.corners:
        if corner not in CORNERS:
            problems.append(f"unknown corner {corner}")
        elif not os.environ.get(CORNER_LIBS[corner], "").split():
            problems.append(f"{CORNER_LIBS[corner]} is not set (run through make)")
    return problems, instance_spefs


# The copies of the partition as the top netlist instantiates them
def netlist_instances(path):
    pattern = re.compile(rf"^\s*{BLOCK}\s+(\S+)\s*\(", re.MULTILINE)
    return sorted(pattern.findall(path.read_text(errors="replace")))


# ============================================================================
# Sessions
# ============================================================================

def run_session(arguments, level, mode, corner, instance_spefs):
    reports = arguments.work / f"{level}.{mode}.{corner}"
    reports.mkdir(parents=True, exist_ok=True)
    summary_path = reports / "summary.txt"
    if summary_path.exists():
        summary_path.unlink()

    # Variables given on an outer make's command line would override these.
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MAKEOVERRIDES", "MFLAGS")}
    environment.update({
        "FLAT_LEVEL": level,
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_BUILD": str(arguments.build),
        "FLAT_REPORTS": str(reports),
        "FLAT_TOP_NETLIST": str(arguments.top_netlist),
        "FLAT_TOP_SPEF": str(arguments.top_spef),
        "FLAT_BLOCK_NETLIST": str(arguments.block_netlist),
        "FLAT_BLOCK_SPEF": str(arguments.block_spef),
        "FLAT_INSTANCE_SPEFS": " ".join(f"{name} {path}" for name, path in instance_spefs.items()),
    })
    command = shlex.split(arguments.make) + ["--no-print-directory", "-s", "flat-timing-session"]
    session = {"level": level, "mode": mode, "corner": corner, "reports": reports, "errors": []}
    begin = time.monotonic()
    # The session runs in a process group of its own, so that a time-out ends
    # the layout tool under make as well.
    process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=arguments.timeout)
        if process.returncode != 0:
            tail = output.strip().splitlines()[-3:]
            session["errors"].append(f"session exited {process.returncode}: {' | '.join(tail)}")
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        session["errors"].append(f"session timed out after {arguments.timeout} s")
    session["wall_s"] = time.monotonic() - begin

    session["values"], session["classes"] = read_summary(summary_path, session["errors"])
    return session


def read_summary(path, errors):
    values = {}
    classes = {}
    if not path.is_file():
        errors.append(f"no summary in {path.parent}")
        return values, classes
    for line in path.read_text().splitlines():
        words = tcl_words(line)
        if not words:
            continue
        key, rest = words[0], words[1:]
        if key == "class":
            name, slack, total, count = rest[:4]
            start, end, group = (tcl_words(rest[4]) + ["", "", ""])[:3] if len(rest) > 4 else ("", "", "")
            classes[name] = {
                "wns": None if slack == "none" else float(slack),
                "tns": float(total),
                "count": int(count),
                "start": start,
                "end": end,
                "group": group,
            }
        elif key in ("spef", "clock", "port_reference", "instances", "error"):
            values.setdefault(key, []).append(rest)
        else:
            values[key] = rest[0] if len(rest) == 1 else rest
    if values.get("complete") != "1":
        errors.append(f"session did not finish ({path})")
    return values, classes


# Tcl list words of one summary line: braces group, backslashes don't occur
def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 1
            end = index + 1
            while end < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


# ============================================================================
# Judgement
# ============================================================================

def check_derates(session, block_macros, errors):
    path = session["reports"] / "constraints.sdc"
    if not path.is_file():
        errors.append("no constraints written by the session")
        return
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set_timing_derate\s+(.*)", line)
        if not match:
            continue
        words = match.group(1).split()
        side = "early" if "-early" in words else "late"
        value = float(words[words.index(f"-{side}") + 1])
        objects = re.search(r"get_lib_cells \{(\S+)\}", line)
        kinds = [kind for kind in ("cell_delay", "net_delay") if f"-{kind}" in words] or ["cell_delay", "net_delay"]
        for kind in kinds:
            target = objects.group(1).split("/")[-1] if objects else "design"
            found[(target, kind, side)] = value
    for side, value in DERATE.items():
        for kind in ("cell_delay", "net_delay"):
            if found.get(("design", kind, side)) != value:
                errors.append(f"{kind} {side} derate is {found.get(('design', kind, side))}, not {value}")
    for name in block_macros:
        for side, value in TYPICAL_ONLY_DERATE.items():
            if found.get((name, "cell_delay", side)) != value:
                errors.append(f"{name} {side} derate is {found.get((name, 'cell_delay', side))}, not {value}")


def macro_names(build, level):
    text = (Path(build) / level / "macros.tcl").read_text()
    match = re.search(r"^set macro_names (.*)$", text, re.MULTILINE)
    return match.group(1).strip("{} ").split() if match else []


def judge(session, expected_instances, block_macros, judge_ports):
    errors = session["errors"]
    values = session["values"]
    classes = session["classes"]
    for words in values.get("error", []):
        errors.append(" ".join(words))
    if "complete" not in values:
        return "FAIL"
    if int(values.get("unannotated", 0)):
        errors.append(f"{values['unannotated']} driven nets unannotated (list in unannotated.txt)")
    if int(values.get("partially_unannotated", 0)):
        errors.append(f"{values['partially_unannotated']} driven nets partly unannotated")
    if session["level"] == TOP:
        found = sorted(values.get("instances", [[]])[0])
        if found != expected_instances:
            errors.append(f"partitions timed {found}, netlist has {expected_instances}")
    for words in values.get("clock", []):
        if words[2] != "1":
            errors.append(f"clock {words[0]} was ideal after the constraints")
    check_derates(session, block_macros if session["level"] == TOP else [], errors)

    judged = ["setup_registers", "hold_registers"] + (["setup_ports", "hold_ports"] if judge_ports else [])
    for name in judged:
        if name not in classes:
            errors.append(f"no result for {name}")
        elif classes[name]["wns"] is not None and classes[name]["wns"] < 0:
            session.setdefault("misses", []).append(name)
    if errors:
        return "FAIL"
    return "FAIL" if session.get("misses") else "PASS"


# ============================================================================
# Report
# ============================================================================

def figure(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def class_cells(classes, name):
    entry = classes.get(name)
    if not entry:
        return ["n/a", "n/a"]
    return [figure(entry["wns"]), figure(entry["tns"])]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def write_report(arguments, flat, alone, problems, verdict, expected_instances):
    lines = ["flat_timing: moguer_huf with its partitions linked in, one session a mode and corner", ""]
    lines.append("Inputs")
    for label, path in (("top netlist", arguments.top_netlist), ("top SPEF", arguments.top_spef),
                        ("partition netlist", arguments.block_netlist),
                        ("partition SPEF", arguments.block_spef)):
        lines.append(f"  {label:18} {path}")
    for item in arguments.instance_spef:
        lines.append(f"  {'instance SPEF':18} {item}")
    lines.append(f"  {'partitions':18} {' '.join(expected_instances) or '-'}")
    lines.append("")

    lines.append("Register paths (ps; judged), with port paths beside them"
                 + (" (judged)" if arguments.judge_ports else " (not judged)"))
    rows = []
    for session in flat:
        classes = session["classes"]
        rows.append([session["mode"], session["corner"]]
                    + class_cells(classes, "setup_registers") + class_cells(classes, "hold_registers")
                    + class_cells(classes, "setup_ports") + class_cells(classes, "hold_ports")
                    + [session["verdict"]])
    lines += table(["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
                    "port setup WNS", "port setup TNS", "port hold WNS", "port hold TNS", "result"], rows)
    lines.append("")

    lines.append("All endpoints as read (ps)")
    rows = []
    for session in flat:
        values = session["values"]
        rows.append([session["mode"], session["corner"]]
                    + [values.get(key, "n/a") for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")])
    lines += table(["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS"], rows)
    lines.append("")

    lines.append("Port budget reference registers")
    inside = False
    for session in flat:
        for words in session["values"].get("port_reference", []):
            lines.append(f"  {session['mode']:6} {session['corner']:8} {words[0]:8} {words[1]}")
            inside = inside or any(words[1].startswith(f"{name}/") for name in expected_instances)
    if inside:
        lines.append("  A reference lies inside a partition, where the top's sign-off never takes it, so")
        lines.append("  the port figures here are not the top's port budgets.")
    lines.append("")

    lines.append("Register paths across the partition edge, worst slack (ps) and violating endpoints")
    rows = []
    for session in flat:
        for instance in expected_instances:
            row = [session["mode"], session["corner"], instance]
            for check in ("setup", "hold"):
                for direction in ("into", "out_of"):
                    entry = session["classes"].get(f"{check}_{direction}_{instance}")
                    row.append("n/a" if not entry else f"{figure(entry['wns'])} ({entry['count']})")
            rows.append(row)
    lines += table(["mode", "corner", "partition", "setup in", "setup out", "hold in", "hold out"], rows)
    lines.append("")

    lines.append("Register paths inside a partition: flat copies against the partition alone (ps)")
    alone_by_key = {(session["mode"], session["corner"]): session for session in alone}
    rows = []
    for session in flat:
        other = alone_by_key.get((session["mode"], session["corner"]))
        for check in ("setup", "hold"):
            row = [session["mode"], session["corner"], check]
            for instance in expected_instances:
                entry = session["classes"].get(f"{check}_inside_{instance}")
                row.append(figure(entry["wns"]) if entry else "n/a")
            entry = other["classes"].get(f"{check}_inside") if other else None
            row.append(figure(entry["wns"]) if entry else "n/a")
            rows.append(row)
    lines += table(["mode", "corner", "check"] + expected_instances + ["alone"], rows)
    lines.append("")

    lines.append("Worst register paths")
    for session in flat:
        for name in ["setup_registers", "hold_registers"] + [
                f"{check}_{direction}_{instance}" for instance in expected_instances
                for check in ("setup", "hold") for direction in ("into", "out_of")]:
            entry = session["classes"].get(name)
            if not entry or entry["wns"] is None:
                continue
            if name.endswith("_registers") or entry["wns"] < 0:
                lines.append(f"  {session['mode']:6} {session['corner']:8} {name:26} {figure(entry['wns']):>8}"
                             f"  {entry['start']} -> {entry['end']}")
    lines.append("")

    lines.append("Sessions")
    rows = []
    for session in flat + alone:
        values = session["values"]
        rows.append([session["level"], session["mode"], session["corner"],
                     values.get("runtime_s", "-"), f"{session['wall_s']:.1f}", values.get("peak_mb", "-"),
                     (values.get("cells") or ["-", "-"])[1], values.get("floating_drivers", "-"),
                     values.get("unannotated", "-")])
    lines += table(["level", "mode", "corner", "tool s", "wall s", "peak MB", "cells",
                    "unloaded drivers", "unannotated"], rows)
    lines.append("")

    failures = list(problems)
    for session in flat + alone:
        for error in session["errors"]:
            failures.append(f"{session['level']} {session['mode']} {session['corner']}: {error}")
        for name in session.get("misses", []):
            entry = session["classes"][name]
            failures.append(f"{session['level']} {session['mode']} {session['corner']}: {name} "
                            f"WNS {figure(entry['wns'])} ps, TNS {figure(entry['tns'])} ps")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"flat_timing: {verdict}")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    arguments = parse_arguments()
    problems, instance_spefs = check_inputs(arguments)
    flat = []
    alone = []
    expected_instances = []
    if not problems:
        expected_instances = netlist_instances(arguments.top_netlist)
        if not expected_instances:
            problems.append(f"no {BLOCK} instance in {arguments.top_netlist}")
        for name in instance_spefs:
            if name not in expected_instances:
                problems.append(f"--instance-spef names {name}, which the netlist lacks")
    if not problems:
        block_macros = macro_names(arguments.build, BLOCK)
        for mode in arguments.modes:
            for corner in arguments.corners:
                session = run_session(arguments, TOP, mode, corner, instance_spefs)
                session["verdict"] = judge(session, expected_instances, block_macros, arguments.judge_ports)
                flat.append(session)
                print(f"flat_timing: {mode} {corner} {session['verdict']} ({session['wall_s']:.0f} s)", flush=True)
                session = run_session(arguments, BLOCK, mode, corner, {})
                judge(session, [], [], False)
                session.pop("misses", None)
                alone.append(session)

    passed = not problems and flat and all(session["verdict"] == "PASS" for session in flat) \
        and not any(session["errors"] for session in alone)
    verdict = "PASS" if passed else "FAIL"
    lines = write_report(arguments, flat, alone, problems, verdict, expected_instances)
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

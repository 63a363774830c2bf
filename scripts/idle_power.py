#!/usr/bin/env python3
# ============================================================================
# idle_power.py : idle against full-load standard-cell power
# ============================================================================

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

LIMIT_PCT       = 15.0
ANNOTATED_PCT   = 97.0
IDLE_CYCLES     = 2000
CLK_PERIOD_NS   = 0.952
BENCH_TOP       = "moguer_huf_tb"
WINDOW_TOP      = "idle_power_window"
BENCH_PATH      = (WINDOW_TOP, "bench", "dut")
TOP             = "moguer_huf"
PARTITION       = "huf_partition"
PARTITIONS      = 4
WINDOWS         = ("load", "idle")
GROUPS          = ("Sequential", "Combinational", "Clock", "Macro", "Pad")

# Valids of every port that carries work. Each must toggle in the load
# window and stay still in the idle window.
TRAFFIC         = ("desc_valid", "m_axi_arvalid", "m_axi_rvalid", "lit_valid")


class CheckError(Exception):
    pass


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path


# ============================================================================
# Netlists
# ============================================================================

PORT         = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
WIRE         = re.compile(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
INSTANCE     = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CONNECTION   = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
KEYWORDS     = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def bits(msb, lsb, name):
    if msb is None:
        return [name]
    step = -1 if int(msb) >= int(lsb) else 1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


def read_netlist(path, module):
    """Nets, ports and cell pin connections of one flat module."""
    text = need(path).read_text()
    start = re.search(rf"^\s*module\s+{module}\b", text, re.M)
    if not start:
        raise CheckError(f"{path} holds no module {module}")
    body = text[start.start():text.index("endmodule", start.start())]
    nets = []
    ports = set()
    cells = []
    for statement in body.split(";"):
        line = statement.strip() + ";"
        match = PORT.match(line)
        if match:
            names = bits(match.group(2), match.group(3), match.group(4))
            nets += names
            ports.update(names)
            continue
        match = WIRE.match(line)
        if match:
            nets += bits(match.group(1), match.group(2), match.group(3))
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            pins = []
            for pin, net in CONNECTION.findall(line):
                if net.startswith("{"):
                    members = [item.strip() for item in net.strip("{}").split(",")]
                    width = len(members)
                    pins += [(f"{pin}[{width - 1 - index}]", member) for index, member in enumerate(members)]
                elif net:
                    pins.append((pin, net))
            cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return {"nets": nets, "ports": ports, "cells": cells}


def kit_cell_models(work):
    """The kit's cell models, with copies named for the other two Vt flavours."""
    source = pathlib.Path(os.environ.get("PLATFORM_DIR", "")) / "verilog" / "stdcell"
    files = sorted(source.glob("asap7sc7p5t_*.v"))
    if not files:
        raise CheckError(f"no cell models in {source}")
    target = work / "cells"
    target.mkdir(exist_ok=True)
    models = []
    for path in files:
        text = path.read_text()
        for flavour in ("R", "L", "SL"):
            copy = target / f"{path.stem}_{flavour}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(copy)
    return models


# ============================================================================
# Simulation
# ============================================================================

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$", re.M)


def write_file_list(path, args, entries):
    plusargs = ["+test=workload", f"+cases={args.cases}"]
    path.write_text("\n".join(plusargs + [str(entry) for entry in entries]) + "\n")


def start_simulation(args, work, name, command):
    log = work / f"{name}.log"
    out = open(log, "w")
    process = subprocess.Popen(command, shell=True, stdout=out, stderr=subprocess.STDOUT, cwd=args.repo)
    return {"name": name, "process": process, "log": log, "out": out, "start": time.time()}


def finish_simulation(job, timeout, marker):
    while True:
        done, status, usage = os.wait4(job["process"].pid, os.WNOHANG)
        if done:
            break
        if time.time() > job["start"] + timeout:
            job["process"].kill()
            os.wait4(job["process"].pid, 0)
            raise CheckError(f"simulation {job['name']} ran past {timeout} s")
        time.sleep(1)
    job["out"].close()
    text = job["log"].read_text(errors="replace")
    code = os.waitstatus_to_exitcode(status)
    if code != 0 or marker not in text or "BENCH FAIL" in text:
        raise CheckError(f"simulation {job['name']} failed (exit {code}, no '{marker}'), see {job['log']}")
    return {"figures": {key: int(value) for key, value in FIGURE.findall(text)},
            "seconds": round(time.time() - job["start"]), "peak_mb": round(usage.ru_maxrss / 1024)}


def bench_windows(figures):
    names = ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"]
    missing = [name for name in names if name not in figures]
    if missing:
        raise CheckError(f"workload run printed no FIGURE {', '.join(missing)}")
    load = (figures["load_start_ns"] * 1000, figures["load_end_ns"] * 1000)
    idle = (figures["idle_start_ns"] * 1000, figures["idle_end_ns"] * 1000)
    if not load[0] < load[1] <= idle[0] < idle[1]:
        raise CheckError(f"windows out of order: load {load} ps, idle {idle} ps")
    cycles = (idle[1] - idle[0]) / (CLK_PERIOD_NS * 1000)
    if cycles < IDLE_CYCLES - 1:
        raise CheckError(f"idle window holds {cycles:.0f} cycles, under {IDLE_CYCLES}")
    return {"load": load, "idle": idle}


def simulate(args, work):
    """A plain workload run for the windows, then one run a window that
    writes the activity of every net from the window's start to its end."""
    bench = json.loads(need(args.repo / "design.json").read_text())["bench"]["files"]
    bench_files = [need(args.repo / path).resolve() for path in bench]
    sources = kit_cell_models(work) + [need(args.partition_netlist), need(args.top_netlist)] + bench_files

    # ---- windows from a plain run
    write_file_list(work / "windows.f", args, sources)
    command = args.run.format(list=work / "windows.f", top=BENCH_TOP, seed=args.seed, threads=args.threads)
    plain = finish_simulation(start_simulation(args, work, "windows", command), args.timeout, "BENCH PASS")
    windows = bench_windows(plain["figures"])

    # ---- activity, both windows side by side
    wrapper = need(args.repo / "tb" / f"{WINDOW_TOP}.sv").resolve()
    shares = {"load": max(1, args.threads - 1), "idle": 1}
    jobs = []
    runs = {"windows": plain}
    for name in WINDOWS:
        start, end = windows[name]
        file_list = work / f"{name}.f"
        write_file_list(file_list, args, sources + [wrapper, f"+window_end_ps={end}"])
        command = (args.run.format(list=file_list, top=WINDOW_TOP, seed=args.seed, threads=shares[name])
                   + " " + args.activity.format(file=work / f"{name}.saif", scope=".".join(BENCH_PATH),
                                                start_ps=start))
        jobs.append((name, end, start_simulation(args, work, name, command)))
        if args.threads < 2:
            name, end, job = jobs.pop()
            runs[name] = finish_simulation(job, args.timeout, f"WINDOW END {end}")
    for name, end, job in jobs:
        runs[name] = finish_simulation(job, args.timeout, f"WINDOW END {end}")
    for name in WINDOWS:
        printed = runs[name].pop("figures")
        changed = [key for key in printed if printed[key] != plain["figures"].get(key)]
        if changed:
            raise CheckError(f"the {name} run printed other figures than the plain run: {', '.join(changed)}")
    plain.pop("figures")
    return runs


# ============================================================================
# Activity files
# ============================================================================

SAIF_HEADER  = re.compile(r'^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|VERSION|DATE|DIVIDER)\b.*$')
SAIF_VALUE   = re.compile(r"^\((TIMESCALE|DURATION) (\d+) ?(\w*)\)$")
SAIF_SCOPE   = re.compile(r"^\(INSTANCE (\S+)$")
SAIF_NET     = re.compile(r"^\((\S+)((?: \([A-Z][A-Z0-9] \d+\))+)\)$")
SAIF_FIELD   = re.compile(r"\(([A-Z][A-Z0-9]) (\d+)\)")
UNITS_PS     = {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_activity(path, scopes):
    """Net activity of the named instance paths in one SAIF file, with the
    file's duration in ps. Every line must be understood."""
    lines = need(path).read_text(errors="replace").split("\n")
    if not lines[0].startswith("(SAIFILE"):
        raise CheckError(f"{path} is no SAIF file")
    timescale = None
    duration = None
    stack = []
    in_nets = False
    nets = {scope: {} for scope in scopes}
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or SAIF_HEADER.match(line):
            continue
        match = SAIF_VALUE.match(line)
        if match and not stack:
            if match.group(1) == "TIMESCALE":
                if match.group(3) not in UNITS_PS:
                    raise CheckError(f"{path} line {number}: unknown time unit")
                timescale = int(match.group(2)) * UNITS_PS[match.group(3)]
            else:
                duration = int(match.group(2))
            continue
        match = SAIF_SCOPE.match(line)
        if match and not in_nets:
            stack.append(unescape(match.group(1)))
            continue
        if line == "(NET" and stack and not in_nets:
            in_nets = True
            continue
        match = SAIF_NET.match(line)
        if match and in_nets:
            scope = "/".join(stack)
            if scope in nets:
                fields = dict(SAIF_FIELD.findall(match.group(2)))
                nets[scope][unescape(match.group(1))] = tuple(int(fields.get(key, 0))
                                                              for key in ("T0", "T1", "TX", "TC"))
            continue
        if line == ")":
            if in_nets:
                in_nets = False
            elif stack:
                stack.pop()
            continue
        raise CheckError(f"{path} line {number} not understood: {line[:80]}")
    if timescale is None or duration is None:
        raise CheckError(f"{path} has no TIMESCALE or DURATION")
    empty = [scope for scope, found in nets.items() if not found]
    if empty:
        raise CheckError(f"{path} holds no nets under {empty[0]}")
    return round(duration * timescale), nets


def check_window(name, window, duration, top_nets):
    cycles = (window[1] - window[0]) / (CLK_PERIOD_NS * 1000)
    if duration != window[1] - window[0]:
        raise CheckError(f"{name} activity spans {duration} ps, its window {window[1] - window[0]} ps")
    if "clk" not in top_nets:
        raise CheckError(f"{name} activity has no clk")
    clock = top_nets["clk"][3] / 2
    if abs(clock - cycles) > 2:
        raise CheckError(f"{name} activity: clk runs {clock:.0f} cycles in {cycles:.0f}")
    for port in TRAFFIC:
        changes = top_nets.get(port, (0, 0, 0, 0))[3]
        if name == "load" and changes == 0:
            raise CheckError(f"load activity: {port} never toggles")
        if name == "idle" and changes != 0:
            raise CheckError(f"idle activity: {port} toggles {changes} times")


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_pins(lines, netlist, activity):
    """Each cell pin and port takes the activity of the net on it."""
    def entry(pin, net):
        t0, t1, tx, tc = activity[net]
        return f"({saif_name(pin)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))"

    used = set(netlist["ports"]) | {net for cell in netlist["cells"] for pin, net in cell[2]}
    missing = sorted(used - activity.keys())
    if missing:
        raise CheckError(f"{len(missing)} nets of the netlist have no activity, such as {missing[0]}")
    lines += ["(NET"] + [entry(port, port) for port in sorted(netlist["ports"])] + [")"]
    written = len(netlist["ports"])
    for master, name, connections in netlist["cells"]:
        if connections:
            lines += [f"(INSTANCE {saif_name(name)}", "(NET"]
            lines += [entry(pin, net) for pin, net in connections]
            lines += [")", ")"]
            written += len(connections)
    return written


def write_pin_saif(path, duration, levels):
    """A SAIF file in the bench's hierarchy with activity on cell pins, for
    the timer, which reads pins and ports but not nets. Each level is a path
    below the design and its netlist."""
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")',
             '(PROGRAM_NAME "idle_power.py")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {duration})"]
    lines += [f"(INSTANCE {name}" for name in BENCH_PATH]
    written = {}
    for below, netlist, activity in levels:
        lines += [f"(INSTANCE {name}" for name in below]
        written[below] = write_pins(lines, netlist, activity)
        lines += [")"] * len(below)
    lines += [")"] * len(BENCH_PATH) + [")", ""]
    path.write_text("\n".join(lines))
    return written


def unknown_share(levels, duration):
    """Share of net time that the simulation left unknown, and the share of
    toggles that it would add at each net's own rate while known, since the
    simulator counts no toggle through an unknown value."""
    time_unknown = 0
    counted = 0
    hidden = 0
    nets = 0
    for below, netlist, activity in levels:
        for net in netlist["nets"]:
            if net not in activity:
                continue
            t0, t1, tx, tc = activity[net]
            nets += 1
            time_unknown += tx
            counted += tc
            if t0 + t1:
                hidden += tc * tx / (t0 + t1)
    return 100 * time_unknown / (nets * duration), 100 * hidden / max(1, counted + hidden)


def unknown_registers(levels, duration):
    """Registers whose output stays unknown through the whole window, and the
    count of registers looked at."""
    stuck = []
    count = 0
    for below, netlist, activity in levels:
        for master, name, connections in netlist["cells"]:
            pins = dict(connections)
            output = pins.get("QN", pins.get("Q"))
            if "CLK" not in pins or output is None:
                continue
            count += 1
            if activity[output][2] >= duration:
                stuck.append("/".join(below + (name,)))
    return stuck, count


# ============================================================================
# Power
# ============================================================================

def read_macro_libs(path):
    text = need(path).read_text()
    match = re.search(r"^set macro_libs\s+(.*)$", text, re.M)
    if not match:
        raise CheckError(f"{path} sets no macro_libs")
    return match.group(1).strip("{} ").split()


def start_power(args, work, level, netlist, spef, libs, runs):
    log = work / f"power_{level}.log"
    env = dict(os.environ,
               POWER_LIBS=" ".join(str(lib) for lib in libs),
               POWER_NETLIST=str(netlist), POWER_DESIGN=level,
               POWER_SDC=str(need(args.repo / "constraints" / f"{level}.func.sdc")),
               POWER_SPEF=str(spef),
               POWER_RUNS=" ".join(f"{result} {activity} {scope}" for result, activity, scope in runs))
    command = args.power_command.format(log=log)
    process = subprocess.Popen(command, shell=True, env=env, cwd=args.repo,
                               stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    return {"level": level, "process": process, "log": log, "start": time.time()}


def finish_power(job, timeout):
    pid = job["process"].pid
    while True:
        done, status, usage = os.wait4(pid, os.WNOHANG)
        if done:
            break
        if time.time() > job["start"] + timeout:
            job["process"].kill()
            os.wait4(pid, 0)
            raise CheckError(f"power run of {job['level']} ran past {timeout} s")
        time.sleep(1)
    code = os.waitstatus_to_exitcode(status)
    text = job["log"].read_text(errors="replace") if job["log"].exists() else ""
    errors = [line for line in text.splitlines() if line.startswith("[ERROR") or "Error:" in line]
    if code != 0 or errors:
        raise CheckError(f"power run of {job['level']} failed (exit {code}), see {job['log']}")
    return {"seconds": round(time.time() - job["start"]), "peak_mb": round(usage.ru_maxrss / 1024)}


def read_result(result):
    groups = json.loads(need(f"{result}.groups.json").read_text())
    macro_file = pathlib.Path(f"{result}.macros.json")
    macros = json.loads(macro_file.read_text()) if macro_file.exists() else []
    counts = {}
    for line in need(f"{result}.annotation").read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    if not counts.get("saif"):
        raise CheckError(f"{result}.annotation shows no pin annotated from the activity file")
    cells = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock", "Pad"))
    return {"cells": cells,
            "groups": {group: groups[group]["total"] for group in GROUPS},
            "macros": sum(item["total"] for item in macros),
            "pins": sum(counts.values()),
            "read": counts["saif"]}


# ============================================================================
# Report
# ============================================================================

def milliwatts(watts):
    return f"{watts * 1000:10.3f}"


def write_report(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# ============================================================================
# Main
# ============================================================================

def arguments():
    parser = argparse.ArgumentParser(description="idle against full-load standard-cell power")
    parser.add_argument("--repo", type=pathlib.Path, default=pathlib.Path.cwd())
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build"))
    parser.add_argument("--top-netlist", type=pathlib.Path)
    parser.add_argument("--partition-netlist", type=pathlib.Path)
    parser.add_argument("--top-spef", type=pathlib.Path)
    parser.add_argument("--partition-spef", type=pathlib.Path)
    parser.add_argument("--work", type=pathlib.Path)
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--activity-dir", type=pathlib.Path,
                        help="take windows.log, load.saif and idle.saif from here, no simulation")
    parser.add_argument("--run",
                        help="simulator command, with {list}, {top}, {seed} and {threads}")
    parser.add_argument("--activity",
                        help="simulator options that write activity, with {file}, {scope} and {start_ps}")
    parser.add_argument("--power-command", required=True,
                        help="command that runs scripts/idle_power.tcl, with {log} for its log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.repo = args.repo.resolve()
    build = args.repo / args.build
    final = {level: build / level / "final" for level in (TOP, PARTITION)}
    args.top_netlist = (args.top_netlist or final[TOP] / f"{TOP}.v").resolve()
    args.partition_netlist = (args.partition_netlist or final[PARTITION] / f"{PARTITION}.v").resolve()
    args.top_spef = (args.top_spef or final[TOP] / f"{TOP}.spef").resolve()
    args.partition_spef = (args.partition_spef or final[PARTITION] / f"{PARTITION}.spef").resolve()
    args.block_lib = final[PARTITION] / f"{PARTITION}_typical.lib"
    args.work = (args.work or build / TOP / "idle_power").resolve()
    args.report = (args.report or build / TOP / "checks" / "idle_power.txt").resolve()
    args.cases = args.repo / "tests" / "cases"
    args.libs = os.environ.get("TYPICAL_LIBS", "").split()
    args.build_dir = build
    return args



# A path as the checkout names it, also where the build folder is a link
def shown(args, path):
    path = pathlib.Path(path)
    for root, name in ((args.repo, ""), ((args.repo / "build").resolve(), "build")):
        try:
            relative = path.relative_to(root)
        except ValueError:
            continue
        return str(pathlib.Path(name) / relative) if name else str(relative)
    return str(path)

def main():
    args = arguments()
    if not args.libs:
        raise CheckError("TYPICAL_LIBS is not set")
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    top = read_netlist(args.top_netlist, TOP)
    partition = read_netlist(args.partition_netlist, PARTITION)

    # ---- activity of both windows
    if args.activity_dir:
        source = args.activity_dir.resolve()
        runs = {}
    else:
        if not args.run or not args.activity:
            raise CheckError("no simulator command given")
        source = work
        runs = simulate(args, work)
    figures = {key: int(value) for key, value in FIGURE.findall(need(source / "windows.log").read_text())}
    windows = bench_windows(figures)

    # ---- pin activity files, one a level and window
    results = work / "power"
    results.mkdir(exist_ok=True)
    design = "/".join(BENCH_PATH)
    blocks = [f"u_partition_{index}" for index in range(PARTITIONS)]
    scopes = [design] + [f"{design}/{block}" for block in blocks]
    pin_files = {}
    written = {}
    unknown = {}
    for name in WINDOWS:
        duration, nets = read_activity(source / f"{name}.saif", scopes)
        check_window(name, windows[name], duration, nets[design])
        levels = {TOP: [((), top, nets[design])],
                  PARTITION: [((block,), partition, nets[f"{design}/{block}"]) for block in blocks]}
        for level in (TOP, PARTITION):
            pin_files[level, name] = results / f"{level}_{name}.saif"
            written.update({(name, below): count for below, count in
                            write_pin_saif(pin_files[level, name], duration, levels[level]).items()})
        unknown[name] = unknown_share(levels[TOP] + levels[PARTITION], duration)

        # A register that the workload never writes keeps its power-up value in
        # silicon, but stays unknown in a run from X and hides the switching of
        # the logic behind it, so the runs must start every register at random.
        # In the idle window the port registers keep the bench's undefined data.
        stuck, registers = unknown_registers(levels[TOP] + levels[PARTITION], duration)
        unknown[name] += (len(stuck),)
        if stuck and name == "load":
            raise CheckError(f"{len(stuck)} of {registers} registers stay unknown through the "
                             f"load window, such as {stuck[0]}")

    # ---- power, one session a level
    top_macros = read_macro_libs(args.build_dir / TOP / "macros.tcl")
    partition_macros = read_macro_libs(args.build_dir / PARTITION / "macros.tcl")
    top_runs = [(results / f"top_{name}", pin_files[TOP, name], design) for name in WINDOWS]
    partition_runs = [(results / f"part{index}_{name}", pin_files[PARTITION, name], f"{design}/{block}")
                      for index, block in enumerate(blocks) for name in WINDOWS]
    jobs = [start_power(args, work, TOP, args.top_netlist, need(args.top_spef),
                        args.libs + top_macros + [need(args.block_lib)], top_runs),
            start_power(args, work, PARTITION, args.partition_netlist, need(args.partition_spef),
                        args.libs + partition_macros, partition_runs)]
    power_runs = {job["level"]: finish_power(job, args.timeout) for job in jobs}

    # ---- figures
    parts = [("top own logic", "top", ())] + [(block, f"part{index}", (block,))
                                              for index, block in enumerate(blocks)]
    table = {}
    for label, prefix, below in parts:
        table[label] = {name: read_result(results / f"{prefix}_{name}") for name in WINDOWS}
        for name in WINDOWS:
            row = table[label][name]
            row["share"] = 100 * row["read"] / row["pins"]
            if row["read"] > written[name, below]:
                raise CheckError(f"{prefix}_{name}: the timer annotated {row['read']} pins, "
                                 f"the file holds {written[name, below]}")
    load = sum(row["load"]["cells"] for row in table.values())
    idle = sum(row["idle"]["cells"] for row in table.values())
    macro_load = sum(row["load"]["macros"] for row in table.values())
    macro_idle = sum(row["idle"]["macros"] for row in table.values())
    if load <= 0:
        raise CheckError("load power is zero")
    ratio = 100 * idle / load
    pins = sum(row["load"]["pins"] for row in table.values())
    share = 100 * sum(row[name]["read"] for row in table.values() for name in WINDOWS) / (2 * pins)
    lowest = min(row[name]["share"] for row in table.values() for name in WINDOWS)
    sparse = lowest < ANNOTATED_PCT
    verdict = "PASS" if ratio <= LIMIT_PCT and not sparse else "FAIL"

    # ---- report
    cycles = {name: (windows[name][1] - windows[name][0]) / (CLK_PERIOD_NS * 1000) for name in WINDOWS}
    lines = [f"idle_power: {verdict}", "",
             "Idle against full-load standard-cell power at the typical corner.", "",
             f"top netlist        {shown(args, args.top_netlist)}",
             f"partition netlist  {shown(args, args.partition_netlist)}",
             f"top parasitics     {shown(args, args.top_spef)}",
             f"partition parasit. {shown(args, args.partition_spef)}",
             f"activity           {shown(args, source)} (workload run, seed {args.seed})",
             f"load window        {windows['load'][0] / 1000:.0f} to {windows['load'][1] / 1000:.0f} ns, "
             f"{cycles['load']:.0f} cycles",
             f"idle window        {windows['idle'][0] / 1000:.0f} to {windows['idle'][1] / 1000:.0f} ns, "
             f"{cycles['idle']:.0f} cycles",
             "",
             "Standard cells (sequential, combinational, clock) in mW:",
             f"{'level':<22}{'load':>10}{'idle':>10}{'idle/load':>11}{'pins':>10}{'annotated':>11}"]
    for label, row in table.items():
        level_ratio = 100 * row["idle"]["cells"] / row["load"]["cells"] if row["load"]["cells"] else 0
        level_share = min(row[name]["share"] for name in WINDOWS)
        lines.append(f"{label:<22}{milliwatts(row['load']['cells'])}{milliwatts(row['idle']['cells'])}"
                     f"{level_ratio:10.2f}%{row['load']['pins']:10d}{level_share:10.2f}%")
    lines += [f"{'standard cells':<22}{milliwatts(load)}{milliwatts(idle)}{ratio:10.2f}%"
              f"{pins:10d}{share:10.2f}%",
              f"{'SRAM macros (apart)':<22}{milliwatts(macro_load)}{milliwatts(macro_idle)}",
              "",
              "Counted: every standard cell of the top netlist and of the four partition",
              "instances, clock tree and clock gates included. Not counted: the 72 SRAM",
              "macros (listed apart), and fill and tap cells, which are not in the netlists.",
              "Every connected cell pin and port takes the simulated activity of its net.",
              "Unconnected pins are left to the timer.",
              "",
              "simulation         " + (", ".join(f"{name} run {item['seconds']} s {item['peak_mb']} MB"
                                                 for name, item in runs.items()) or "taken from the folder"),
              "power              " + ", ".join(f"{level} {item['seconds']} s {item['peak_mb']} MB"
                                                for level, item in power_runs.items()),
              f"annotation         {share:.2f}% of the pins annotated, lowest run {lowest:.2f}%, "
              f"limit {ANNOTATED_PCT:.0f}%",
              "unknown values     " + ", ".join(f"{name} window {unknown[name][0]:.2f}% of the net time, "
                                                f"{unknown[name][1]:.1f}% of the toggles hidden"
                                                for name in WINDOWS),
              f"registers          {registers}, unknown through the whole window: "
              + ", ".join(f"{name} {unknown[name][2]}" for name in WINDOWS),
              "",
              f"idle/load {ratio:.2f}% against a limit of {LIMIT_PCT:.0f}%"]
    if sparse:
        lines.append(f"cannot run: a run has only {lowest:.2f}% of its pins annotated")
    write_report(args.report, lines)
    if sparse:
        return 2
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, subprocess.SubprocessError, ValueError, KeyError) as error:
        message = f"idle_power: cannot run: {error}"
        print(message, file=sys.stderr)
        report = arguments().report
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(f"idle_power: FAIL\n\n{message}\n")
        sys.exit(2)

#!/usr/bin/env python3
# ============================================================================
# view_check.py : hand-off LEF and Liberty against layout and timing
# ============================================================================

import argparse
import bisect
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]
SIGNAL_USES = ("SIGNAL", "CLOCK", "ANALOG")
BLOCKS = {"moguer_huf": "huf_partition"}
INTERFACES = ("m_axi_", "s_axil_", "lit_", "desc_", "scan_", "fetch_req_", "fetch_rsp_", "tbl_wr_",
              "cmd_", "sts_", "lw_")

# Largest difference allowed between a view's figure and the level's own
# timing, after the conversions that the integration notes derive.
TOLERANCE_PS = 5.0


# ============================================================================
# Arguments
# ============================================================================

def parse_arguments():
    parser = argparse.ArgumentParser(description="Check a level's LEF and Liberty views against its layout and timing.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build", help="build folder that holds the level's final views")
    parser.add_argument("--out", help="folder of the report and the timing sessions")
    parser.add_argument("--make", default="make", help="make command that knows view-check-session")
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--sessions", help="folder of earlier sessions to read instead of running new ones")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    arguments = parser.parse_args()

    final = Path(arguments.build) / arguments.level / "final"
    arguments.out = Path(arguments.out or Path(arguments.build) / arguments.level / "checks")
    arguments.lef = Path(arguments.lef or final / f"{arguments.level}.lef")
    arguments.def_file = Path(arguments.def_file or final / f"{arguments.level}.def")
    arguments.netlist = Path(arguments.netlist or final / f"{arguments.level}.v")
    arguments.spef = Path(arguments.spef or final / f"{arguments.level}.spef")
    arguments.sdc = Path(arguments.sdc or Path("constraints") / f"{arguments.level}.func.sdc")
    arguments.corners = arguments.corners.split(",")
    libs = {corner: final / f"{arguments.level}_{corner}.lib" for corner in arguments.corners}
    arguments.problems = []
    for item in arguments.lib:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            arguments.problems.append(f"--lib {item}: not CORNER=FILE with a corner of {', '.join(CORNERS)}")
        else:
            libs[corner] = Path(path)
    arguments.libs = libs
    block = BLOCKS.get(arguments.level)
    arguments.block_libs = {}
    if block:
        block_final = Path(arguments.build) / block / "final"
        arguments.block_libs = {corner: block_final / f"{block}_{corner}.lib" for corner in arguments.corners}
    return arguments


# ============================================================================
# LEF and DEF
# ============================================================================

def lef_tokens(path):
    for line in path.read_text(errors="replace").splitlines():
        line = line.split("#", 1)[0]
        yield from line.replace(";", " ; ").split()


def read_lef(path, level):
    tokens = list(lef_tokens(path))
    units = 1000
    macro = None
    pins = {}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "DATABASE" and tokens[index + 1] == "MICRONS":
            units = int(float(tokens[index + 2]))
            index += 3
        elif word == "MACRO":
            macro = {"name": tokens[index + 1], "size": None}
            index += 2
        elif macro and word == "SIZE":
            macro["size"] = (round(float(tokens[index + 1]) * units), round(float(tokens[index + 3]) * units))
            index += 4
        elif macro and word == "PIN":
            name = tokens[index + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            index += 2
            layer = None
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                word = tokens[index]
                if word == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                elif word == "USE":
                    pin["use"] = tokens[index + 1]
                elif word == "LAYER":
                    layer = tokens[index + 1]
                elif word == "RECT":
                    values = tokens[index + 1:index + 5]
                    if values[0] == "MASK":
                        values = tokens[index + 3:index + 7]
                    x1, y1, x2, y2 = (round(float(value) * units) for value in values)
                    pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif word in ("POLYGON", "PATH"):
                    raise ValueError(f"{path}: pin {name} has a {word}, which this check does not read")
                index += 1
            pins[name] = pin
            index += 2
        elif macro and word == "END" and tokens[index + 1] == macro["name"]:
            if macro["name"] == level:
                return {"size": macro["size"], "pins": pins, "units": units}
            macro = None
            pins = {}
            index += 2
        else:
            index += 1
    raise ValueError(f"{path}: no MACRO {level}")


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def_pins(path):
    units = None
    die = None
    lines = []
    inside = False
    with path.open(errors="replace") as source:
        for line in source:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif line.startswith("PINS"):
                    inside = True
            elif line.startswith("END PINS"):
                break
            else:
                lines.append(line)
    if units is None or die is None or not inside:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")

    pins = {}
    for statement in " ".join(lines).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = [{"shapes": [], "at": None, "orient": "N"}]
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "+" and index + 1 < len(tokens):
                keyword = tokens[index + 1]
                index += 2
                if keyword == "PORT":
                    if ports[-1]["shapes"] or ports[-1]["at"]:
                        ports.append({"shapes": [], "at": None, "orient": "N"})
                elif keyword == "DIRECTION":
                    pin["direction"] = tokens[index]
                elif keyword == "USE":
                    pin["use"] = tokens[index]
                elif keyword == "LAYER":
                    layer = tokens[index]
                    numbers = []
                    index += 1
                    while index < len(tokens) and tokens[index] != "+":
                        if re.fullmatch(r"-?\d+", tokens[index]) and tokens[index - 1] not in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                            numbers.append(int(tokens[index]))
                        index += 1
                    x1, y1, x2, y2 = numbers[:4]
                    ports[-1]["shapes"].append((layer, x1, y1, x2, y2))
                elif keyword in ("PLACED", "FIXED", "COVER"):
                    ports[-1]["at"] = (int(tokens[index + 1]), int(tokens[index + 2]))
                    ports[-1]["orient"] = tokens[index + 4]
                elif keyword in ("POLYGON", "VIA"):
                    raise ValueError(f"{path}: pin {name} has a {keyword}, which this check does not read")
            else:
                index += 1
        for port in ports:
            if port["at"] is None:
                continue
            for layer, x1, y1, x2, y2 in port["shapes"]:
                a = orient(x1, y1, port["orient"])
                b = orient(x2, y2, port["orient"])
                x, y = port["at"]
                pin["shapes"].append((layer, min(a[0], b[0]) + x, min(a[1], b[1]) + y,
                                      max(a[0], b[0]) + x, max(a[1], b[1]) + y))
        pins[name] = pin
    return {"units": units, "die": die, "pins": pins}


def pin_edges(shapes, width, height):
    edges = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 <= 0:
            edges.add("west")
        if x2 >= width:
            edges.add("east")
        if y1 <= 0:
            edges.add("south")
        if y2 >= height:
            edges.add("north")
    return edges


def check_abstract(lef, layout, failures):
    rows = []
    units = layout["units"]
    if lef["units"] != units:
        failures.append(f"LEF units {lef['units']} against DEF units {units}")
        return rows
    left, bottom, right, top = layout["die"]
    width, height = right - left, top - bottom
    if lef["size"] != (width, height):
        failures.append(f"LEF size {lef['size']} against die {width} x {height} (database units)")

    lef_names = set(lef["pins"])
    def_names = set(layout["pins"])
    for name in sorted(def_names - lef_names):
        failures.append(f"pin {name} is in the DEF but not in the LEF")
    for name in sorted(lef_names - def_names):
        failures.append(f"pin {name} is in the LEF but not in the DEF")

    for name in sorted(lef_names & def_names):
        ours = lef["pins"][name]
        theirs = layout["pins"][name]
        moved = [(layer, x1 + left, y1 + bottom, x2 + left, y2 + bottom) for layer, x1, y1, x2, y2 in ours["shapes"]]
        if not ours["shapes"]:
            failures.append(f"pin {name} has no shape in the LEF")
            continue
        if (ours["direction"] or "").upper() != (theirs["direction"] or "").upper():
            failures.append(f"pin {name} is {ours['direction']} in the LEF and {theirs['direction']} in the DEF")
        lef_layers = sorted({shape[0] for shape in ours["shapes"]})
        def_layers = sorted({shape[0] for shape in theirs["shapes"]})
        if lef_layers != def_layers:
            failures.append(f"pin {name} is on {' '.join(lef_layers)} in the LEF and on {' '.join(def_layers)} in the DEF")
        elif sorted(moved) != sorted(theirs["shapes"]):
            extra = len(set(moved) - set(theirs["shapes"]))
            missing = len(set(theirs["shapes"]) - set(moved))
            failures.append(f"pin {name}: {extra} LEF shapes are not in the DEF and {missing} DEF shapes not in the LEF")
        outside = [shape for shape in ours["shapes"]
                   if shape[1] < 0 or shape[2] < 0 or shape[3] > width or shape[4] > height]
        if outside:
            failures.append(f"pin {name}: {len(outside)} LEF shapes reach outside the die")
        if ours["use"] not in SIGNAL_USES:
            continue
        lef_edges = pin_edges(ours["shapes"], width, height)
        def_edges = pin_edges([(layer, x1 - left, y1 - bottom, x2 - left, y2 - bottom)
                               for layer, x1, y1, x2, y2 in theirs["shapes"]], width, height)
        if len(lef_edges) != 1:
            failures.append(f"pin {name} touches {len(lef_edges)} die edges in the LEF")
        elif lef_edges != def_edges:
            failures.append(f"pin {name} is on the {' '.join(lef_edges)} edge in the LEF and on {' '.join(def_edges) or 'no'} edge in the DEF")
        if len(lef_edges) == 1:
            edge = next(iter(lef_edges))
            _, x1, y1, x2, y2 = ours["shapes"][0]
            along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
            rows.append((name, edge, lef_layers[0], along / units))
    return rows


def bit_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Pins by edge and bus, in their order along the edge
def pin_table(rows):
    groups = defaultdict(list)
    for name, edge, layer, along in rows:
        base, bit = bit_of(name)
        groups[(edge, base)].append((along, bit, layer))
    lines = []
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    for (edge, base), members in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(m[0] for m in item[1]))):
        members.sort()
        layers = ",".join(sorted({m[2] for m in members}))
        bits = [m[1] for m in members if m[1] is not None]
        if len(bits) < 2:
            sense = "-"
        elif bits == sorted(bits):
            sense = "ascending"
        elif bits == sorted(bits, reverse=True):
            sense = "descending"
        else:
            sense = "mixed"
        lines.append([edge, base, layers, str(len(members)), f"{members[0][0]:.2f}", f"{members[-1][0]:.2f}", sense])
    return lines


# ============================================================================
# Liberty
# ============================================================================

def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index + 2)
            stack[-1]["attrs"][token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index + 2)
            args = [arg.strip('"') for arg in tokens[index + 2:end] if arg != ","]
            after = end + 1
            if after < len(tokens) and tokens[after] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = after + 1
            else:
                stack[-1]["attrs"].setdefault(token, []).append(args)
                index = after + 1 if after < len(tokens) and tokens[after] == ";" else after
            continue
        index += 1
    return root


def numbers(values):
    return [float(value) for value in ",".join(values).replace('"', "").split(",") if value.strip()]


class Liberty:
    def __init__(self, path, cell_name):
        root = liberty_groups(Path(path).read_text(errors="replace"))
        library = next((group for group in root["groups"] if group["type"] == "library"), None)
        if library is None:
            raise ValueError(f"{path}: no library group")
        self.templates = {}
        for group in library["groups"]:
            if group["type"] == "lu_table_template":
                attrs = group["attrs"]
                self.templates[group["args"][0]] = {
                    "variables": [attrs.get("variable_1"), attrs.get("variable_2")],
                    "index": [numbers(attrs["index_1"][0]) if "index_1" in attrs else None,
                              numbers(attrs["index_2"][0]) if "index_2" in attrs else None],
                }
        cell = next((group for group in library["groups"]
                     if group["type"] == "cell" and group["args"] and group["args"][0] == cell_name), None)
        if cell is None:
            raise ValueError(f"{path}: no cell {cell_name}")
        self.pins = {}
        for group in cell["groups"]:
            members = group["groups"] if group["type"] == "bus" else [group]
            for pin in members:
                if pin["type"] == "pin":
                    self.pins[pin["args"][0]] = pin

    def table(self, group):
        template = self.templates.get(group["args"][0] if group["args"] else "scalar")
        values = [numbers([row]) for row in group["attrs"]["values"][0]] if "values" in group["attrs"] else []
        if template is None:
            return {"variables": [None, None], "index": [None, None], "values": values}
        index = list(template["index"])
        for number in (1, 2):
            if f"index_{number}" in group["attrs"]:
                index[number - 1] = numbers(group["attrs"][f"index_{number}"][0])
        return {"variables": template["variables"], "index": index, "values": values}

    def timings(self, pin_name, timing_type, related=None):
        pin = self.pins.get(pin_name)
        if pin is None:
            return []
        found = []
        for group in pin["groups"]:
            if group["type"] != "timing":
                continue
            attrs = group["attrs"]
            if attrs.get("timing_type") != timing_type:
                continue
            if related and attrs.get("related_pin") != related:
                continue
            found.append(group)
        return found


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    position = bisect.bisect_right(axis, value) - 1
    position = min(max(position, 0), len(axis) - 2)
    low, high = axis[position], axis[position + 1]
    return position, position + 1, (value - low) / (high - low)


# Table value at the given variables, linear between and beyond the indices
def evaluate(table, variables):
    rows = table["values"]
    if not rows:
        return None
    first, second = table["index"]
    if first is None:
        return rows[0][0]
    x = variables.get(table["variables"][0], 0.0)
    i0, i1, fx = interpolate(first, x)
    if second is None:
        row = rows[0]
        return row[i0] + fx * (row[i1] - row[i0])
    y = variables.get(table["variables"][1], 0.0)
    j0, j1, fy = interpolate(second, y)
    low = rows[i0][j0] + fy * (rows[i0][j1] - rows[i0][j0])
    high = rows[i1][j0] + fy * (rows[i1][j1] - rows[i1][j0])
    return low + fx * (high - low)


def table_of(liberty, timing, name):
    group = next((sub for sub in timing["groups"] if sub["type"] == name), None)
    return liberty.table(group) if group else None


# Worst check of an input at a clock: the largest of its rise and fall tables
def view_check_value(liberty, pin, clock, kind, clock_slew, slews):
    timing_type = "setup_rising" if kind == "setup" else "hold_rising"
    found = None
    for timing in liberty.timings(pin, timing_type, clock):
        for name, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
            table = table_of(liberty, timing, name)
            if table is None:
                continue
            value = evaluate(table, {"related_pin_transition": clock_slew,
                                     "constrained_pin_transition": slews[edge],
                                     "input_net_transition": slews[edge]})
            found = value if found is None else max(found, value)
    return found


# Clock-to-output: the latest of the late arcs and the earliest of the early
# ones, which carry an sdf_cond. The timer loads the arc with the pin's own
# capacitance as well as the net outside.
def view_output_value(liberty, pin, clock, kind, clock_slew, load):
    load += float(liberty.pins[pin]["attrs"].get("capacitance", 0.0))
    found = None
    for timing in liberty.timings(pin, "rising_edge", clock):
        early = "sdf_cond" in timing["attrs"]
        if early != (kind == "early"):
            continue
        for name in ("cell_rise", "cell_fall"):
            table = table_of(liberty, timing, name)
            if table is None:
                continue
            value = evaluate(table, {"input_net_transition": clock_slew, "total_output_net_capacitance": load})
            if found is None:
                found = value
            else:
                found = min(found, value) if kind == "early" else max(found, value)
    return found


def view_clock_value(liberty, port, kind, edge, slew):
    timing_type = "max_clock_tree_path" if kind == "late" else "min_clock_tree_path"
    for timing in liberty.timings(port, timing_type):
        table = table_of(liberty, timing, "cell_rise" if edge == "rise" else "cell_fall")
        if table is not None:
            return evaluate(table, {"input_net_transition": slew})
    return None


# ============================================================================
# Constraints
# ============================================================================

# Design-wide derates of the constraints: the views leave them off their
# delay arcs, and the integrator's timer puts them back.
def design_derates(path, problems):
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set_timing_derate\s+(.*)", line)
        if not match or "get_lib_cells" in line or "[" in match.group(1):
            continue
        words = match.group(1).split()
        side = "early" if "-early" in words else "late"
        value = float(words[words.index(f"-{side}") + 1])
        kinds = [kind for kind in ("cell_delay", "net_delay") if f"-{kind}" in words] or ["cell_delay", "net_delay"]
        for kind in kinds:
            found[(side, kind)] = value
    derates = {}
    for side in ("early", "late"):
        cell = found.get((side, "cell_delay"))
        net = found.get((side, "net_delay"))
        if cell is None or cell != net:
            problems.append(f"{path}: {side} derate on cells {cell} and nets {net}; one design-wide value is needed")
        derates[side] = cell or 1.0
    return derates


# ============================================================================
# Sessions
# ============================================================================

def run_session(arguments, corner, folder):
    folder.mkdir(parents=True, exist_ok=True)
    table = folder / "ports.tsv"
    if table.exists():
        table.unlink()
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MAKEOVERRIDES", "MFLAGS")}
    environment.update({
        "VIEW_LEVEL": arguments.level,
        "VIEW_CORNER": corner,
        "VIEW_BUILD": str(arguments.build),
        "VIEW_SESSION_REPORTS": str(folder),
        "VIEW_SDC": str(arguments.sdc),
        "VIEW_NETLIST": str(arguments.netlist),
        "VIEW_SPEF": str(arguments.spef),
    })
    command = shlex.split(arguments.make) + ["--no-print-directory", "-s", "view-check-session"]
    begin = time.monotonic()
    process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    errors = []
    try:
        output, _ = process.communicate(timeout=arguments.timeout)
        if process.returncode != 0:
            tail = output.strip().splitlines()[-3:]
            errors.append(f"session exited {process.returncode}: {' | '.join(tail)}")
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        errors.append(f"session timed out after {arguments.timeout} s")
    return errors, time.monotonic() - begin


def read_session(arguments, corner, folder, errors):
    table = folder / "ports.tsv"
    session = {"inputs": {}, "outputs": {}, "clocks": {}, "blocks": {}, "crossings": {}, "scan": None, "scan_tree": None,
               "scan_block": None}
    if not table.is_file():
        errors.append(f"no session table {table}")
        return session
    complete = False
    for number, line in enumerate(table.read_text().splitlines(), 1):
        try:
            complete = read_session_line(arguments, corner, table, session, line, errors) or complete
        except (IndexError, ValueError):
            errors.append(f"{table}: line {number} unreadable: {line[:80]}".replace("\t", " "))
    if not complete:
        errors.append(f"session did not finish ({table})")
    for reading in ("views", "signoff"):
        if not session["inputs"].get(reading) or not session["clocks"].get(reading):
            errors.append(f"{table}: no {reading} reading")
    return session


# One line of a session table. A line of an unknown kind fails, since the
# table and this reader must change together.
def read_session_line(arguments, corner, table, session, line, errors):
    words = line.split("\t")
    kind = words[0]
    if kind == "session":
        expected = [arguments.level, corner, str(arguments.netlist), str(arguments.spef), str(arguments.sdc)]
        if words[1:6] != expected:
            errors.append(f"{table} was measured on {' '.join(words[1:6])}, not on {' '.join(expected)}")
    elif kind == "input":
        reading, port = words[1], words[2]
        entry = {"clock": None}
        if words[3] != "none":
            entry = {"clock": words[3], "setup": figure(words[5]), "setup_source": figure(words[6]),
                     "hold": figure(words[9]), "hold_source": figure(words[10]),
                     "slews": {"rise": float(words[12]), "fall": float(words[13])}}
        if reading == "scan":
            if entry["clock"]:
                session["scan"] = session["scan"] or {}
                session["scan"][entry["clock"]] = entry
        else:
            session["inputs"].setdefault(reading, {}).setdefault(port, []).append(entry)
    elif kind == "output":
        reading, port = words[1], words[2]
        entry = {"clock": None}
        if words[3] != "none":
            entry = {"clock": words[3], "late": figure(words[5]), "early": figure(words[7]),
                     "load": float(words[9])}
        session["outputs"].setdefault(reading, {}).setdefault(port, []).append(entry)
    elif kind == "clock":
        reading, clock, port, edge = words[1:5]
        if words[5] == "none":
            return False
        session["clocks"].setdefault(reading, {})[(clock, edge)] = {
            "port": port, "early": float(words[5]), "late": float(words[6]),
            "early_source": float(words[7]), "late_source": float(words[8]), "mean": float(words[9]),
            "sinks": int(words[10]), "slew": float(words[11]),
            "driver_early": float(words[12]), "driver_late": float(words[13])}
    elif kind == "block_sink":
        reading, clock, edge, pin = words[1:5]
        session["blocks"].setdefault(reading, {}).setdefault((clock, edge), []).append(
            {"pin": pin, "early": float(words[5]), "late": float(words[6]), "slew": float(words[7])})
    elif kind == "crossing":
        session["crossings"][(words[1], words[2], words[3])] = (figure(words[4]), figure(words[5]))
    elif kind == "scan_block":
        session["scan_block"] = {"pins": int(words[2]), "early": float(words[3]), "late": float(words[4])}
    elif kind == "scan_tree":
        if words[2] != "0":
            session["scan_tree"] = {"sinks": int(words[2]), "early": float(words[3]),
                                    "late": float(words[4]), "slew": float(words[5])}
    elif kind == "complete":
        return True
    elif kind != "runtime_s":
        raise ValueError(kind)
    return False


def figure(text):
    return None if text == "none" else float(text)


# ============================================================================
# Comparison
# ============================================================================

# A partition's registers are sinks of the top's tree too: its clock pin's
# arrival plus its own tree from its timing view, which the top's derate
# scales like any cell arc.
def add_block_sinks(session, block, derates):
    for reading, clocks in session["blocks"].items():
        for (clock, edge), sinks in clocks.items():
            entry = session["clocks"].get(reading, {}).get((clock, edge))
            if entry is None:
                continue
            for sink in sinks:
                pin = sink["pin"].rsplit("/", 1)[-1]
                inner_early = view_clock_value(block, pin, "early", edge, sink["slew"])
                inner_late = view_clock_value(block, pin, "late", edge, sink["slew"])
                if inner_early is None or inner_late is None:
                    raise ValueError(f"the partition's view has no clock tree path at {pin}")
                early = sink["early"] + inner_early * derates["early"]
                late = sink["late"] + inner_late * derates["late"]
                entry["block_pin_early"] = min(entry.get("block_pin_early", sink["early"]), sink["early"])
                entry["block_pin_late"] = max(entry.get("block_pin_late", sink["late"]), sink["late"])
                entry["block_early"] = min(entry.get("block_early", early), early)
                entry["block_late"] = max(entry.get("block_late", late), late)
                if early < entry["early_source"]:
                    entry["early"] += early - entry["early_source"]
                    entry["early_source"] = early
                if late > entry["late_source"]:
                    entry["late"] += late - entry["late_source"]
                    entry["late_source"] = late

def compare_corner(liberty, session, derates, reading):
    rows = []
    failures = []
    clocks = session["clocks"].get(reading, {})
    clock_slews = {clock: entry["slew"] for (clock, edge), entry in clocks.items() if edge == "rise"}
    ports = set(liberty.pins)

    def add(kind, port, clock, view, own, conversion=1.0):
        if view is None and own is None:
            return
        if view is None:
            failures.append(f"{port}: the level has a {kind} figure of {own:.1f} ps at {clock} and the view none")
            return
        if own is None:
            failures.append(f"{port}: the view has a {kind} figure of {view:.1f} ps at {clock} and the level none")
            return
        rows.append({"kind": kind, "port": port, "clock": clock, "view": view,
                     "converted": view * conversion, "own": own, "delta": view * conversion - own})

    for port, entries in sorted(session["inputs"].get(reading, {}).items()):
        if port not in ports:
            failures.append(f"input {port} is missing from the view")
            continue
        timed = [entry for entry in entries if entry["clock"]]
        for entry in timed:
            slew = clock_slews.get(entry["clock"], 0.0)
            for kind in ("setup", "hold"):
                add(kind, port, entry["clock"],
                    view_check_value(liberty, port, entry["clock"], kind, slew, entry["slews"]), entry[kind])
        clocks_seen = {entry["clock"] for entry in timed}
        for kind in ("setup", "hold"):
            for timing in liberty.timings(port, f"{kind}_rising"):
                related = timing["attrs"].get("related_pin")
                if related not in clocks_seen:
                    failures.append(f"{port}: the view has a {kind} arc to {related} that the level's timing lacks")

    for port, entries in sorted(session["outputs"].get(reading, {}).items()):
        if port not in ports:
            failures.append(f"output {port} is missing from the view")
            continue
        timed = [entry for entry in entries if entry["clock"]]
        for entry in timed:
            slew = clock_slews.get(entry["clock"], 0.0)
            for kind in ("late", "early"):
                add(f"clock-to-output {kind}", port, entry["clock"],
                    view_output_value(liberty, port, entry["clock"], kind, slew, entry["load"]),
                    entry[kind], derates[kind])
        clocks_seen = {entry["clock"] for entry in timed}
        for timing in liberty.timings(port, "rising_edge"):
            related = timing["attrs"].get("related_pin")
            if related not in clocks_seen:
                failures.append(f"{port}: the view has a clock-to-output arc from {related} that the level's timing lacks")

    for (clock, edge), entry in sorted(clocks.items()):
        port = entry["port"]
        if port not in ports:
            failures.append(f"clock port {port} is missing from the view")
            continue
        for kind in ("late", "early"):
            add(f"clock tree {kind} {edge}", port, clock,
                view_clock_value(liberty, port, kind, edge, entry["slew"]), entry[kind], derates[kind])
    return rows, failures


# ============================================================================
# Report
# ============================================================================

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def worst_by_kind(rows):
    worst = {}
    counts = defaultdict(int)
    for row in rows:
        counts[row["kind"]] += 1
        if row["kind"] not in worst or abs(row["delta"]) > abs(worst[row["kind"]]["delta"]):
            worst[row["kind"]] = row
    return worst, counts


def main():
    arguments = parse_arguments()
    problems = list(arguments.problems)
    lines = [f"view_check: {arguments.level}, LEF and Liberty views against the final layout and the level's own timing", ""]

    files = {"LEF": arguments.lef, "DEF": arguments.def_file, "netlist": arguments.netlist,
             "SPEF": arguments.spef, "constraints": arguments.sdc}
    files.update({f"{corner} Liberty": arguments.libs[corner] for corner in arguments.corners})
    files.update({f"{corner} block Liberty": path for corner, path in arguments.block_libs.items()})
    for label, path in files.items():
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"missing {label}: {path}")
    for corner in arguments.corners:
        if corner not in CORNERS:
            problems.append(f"unknown corner {corner}")
    lines.append("Inputs")
    for label, path in files.items():
        lines.append(f"  {label:18} {path}")
    lines.append("")

    # Abstract
    abstract_failures = []
    if not problems:
        try:
            lef = read_lef(arguments.lef, arguments.level)
            layout = read_def_pins(arguments.def_file)
            pin_rows = check_abstract(lef, layout, abstract_failures)
            signals = sum(1 for pin in lef["pins"].values() if pin["use"] in SIGNAL_USES)
            lines.append(f"LEF against DEF: {len(lef['pins'])} pins ({signals} signal), "
                         f"{sum(len(pin['shapes']) for pin in lef['pins'].values())} shapes, die "
                         f"{lef['size'][0] / lef['units']:.2f} x {lef['size'][1] / lef['units']:.2f} um")
            lines += ["", "Signal pins by edge, in order along the edge (um from the south-west corner)"]
            lines += table(["edge", "pins", "layer", "count", "from", "to", "bit order"], pin_table(pin_rows))
            power = [(name, pin) for name, pin in lef["pins"].items() if pin["use"] not in SIGNAL_USES]
            for name, pin in sorted(power):
                layers = ",".join(sorted({shape[0] for shape in pin["shapes"]}))
                lines.append(f"  supply {name} ({pin['use'].lower()}) on {layers}, {len(pin['shapes'])} shapes")
        except (ValueError, IndexError, KeyError) as error:
            abstract_failures.append(f"abstract unreadable: {error}")
        lines.append("")

    # Own timing
    sessions = {}
    timing_failures = []
    derates = design_derates(arguments.sdc, problems) if arguments.sdc.is_file() else {}
    if not problems:
        for corner in arguments.corners:
            errors = []
            if arguments.sessions:
                folder = Path(arguments.sessions) / corner
            else:
                folder = arguments.out / "view_check" / corner
                errors, wall = run_session(arguments, corner, folder)
                print(f"view_check: {arguments.level} {corner} session {'failed' if errors else 'done'} ({wall:.0f} s)", flush=True)
            session = read_session(arguments, corner, folder, errors)
            timing_failures += [f"{corner}: {error}" for error in errors]
            sessions[corner] = session

    summary = []
    detail = []
    if sessions and not timing_failures:
        for corner in arguments.corners:
            try:
                liberty = Liberty(arguments.libs[corner], arguments.level)
                if corner in arguments.block_libs:
                    block = Liberty(arguments.block_libs[corner], BLOCKS[arguments.level])
                    add_block_sinks(sessions[corner], block, derates)
            except (ValueError, OSError) as error:
                timing_failures.append(f"{corner}: Liberty unreadable: {error}")
                continue
            for reading in ("signoff", "views"):
                rows, failures = compare_corner(liberty, sessions[corner], derates, reading)
                timing_failures += [f"{corner} {reading}: {failure}" for failure in failures]
                worst, counts = worst_by_kind(rows)
                for kind, row in sorted(worst.items()):
                    summary.append([corner, reading, kind, str(counts[kind]),
                                    f"{row['delta']:+.2f}", row["port"], row["clock"],
                                    f"{row['view']:.2f}", f"{row['converted']:.2f}", f"{row['own']:.2f}"])
                for row in rows:
                    if abs(row["delta"]) > TOLERANCE_PS:
                        timing_failures.append(f"{corner} {reading}: {row['port']} {row['kind']} at {row['clock']}: "
                                               f"view {row['view']:.2f} ps ({row['converted']:.2f} as timed), "
                                               f"level {row['own']:.2f} ps, off by {row['delta']:+.2f} ps")
                    detail.append([corner, reading, row["kind"], row["port"], row["clock"], f"{row['view']:.2f}",
                                   f"{row['converted']:.2f}", f"{row['own']:.2f}", f"{row['delta']:+.2f}"])

    if summary:
        lines.append(f"Liberty against the level's own timing, worst difference by kind (ps; tolerance {TOLERANCE_PS:.1f})")
        lines += table(["corner", "reading", "kind", "figures", "worst", "port", "clock", "view", "as timed", "level"], summary)
        lines.append("")

    if sessions and all(corner in sessions for corner in arguments.corners):
        lines += clock_lines(sessions, arguments.corners)
        lines += effect_lines(sessions, arguments.corners, derates)
        arguments.out.mkdir(parents=True, exist_ok=True)
        (arguments.out / "view_check_clocks.rst").write_text(
            rst_tables(figure_tables(sessions, arguments.corners), arguments.level))

    failures = problems + abstract_failures + timing_failures
    for failure in failures[:200]:
        lines.append(f"FAIL {failure}")
    if len(failures) > 200:
        lines.append(f"FAIL ... and {len(failures) - 200} more")
    verdict = "PASS" if not failures else "FAIL"
    lines.append(f"view_check: {arguments.level} {verdict}")

    # The report goes last, so that a check that stops early leaves none.
    arguments.out.mkdir(parents=True, exist_ok=True)
    with (arguments.out / "view_check_ports.tsv").open("w") as listing:
        listing.write("corner\treading\tkind\tport\tclock\tview\tas_timed\tlevel\tdelta\n")
        for row in detail:
            listing.write("\t".join(row) + "\n")
    (arguments.out / "view_check.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not failures else 1


# Clock insertion, crossings and port timing, as measured with the sign-off
# constraints. Each table is printed in the report and written as
# reStructuredText for the integration notes.
def figure_tables(sessions, corners):
    tables = []
    rows = []
    for corner in corners:
        for (clock, edge), entry in sorted(sessions[corner]["clocks"].get("signoff", {}).items()):
            if edge != "rise":
                continue
            driver = (entry["driver_early"] + entry["driver_late"]) / 2
            partition = "-"
            if "block_pin_early" in entry:
                partition = (f"{entry['block_pin_early'] - entry['driver_early']:.1f} to "
                             f"{entry['block_pin_late'] - entry['driver_late']:.1f}")
            rows.append([corner, clock, str(entry["sinks"]), f"{entry['early']:.1f}", f"{entry['mean'] - driver:.1f}",
                         f"{entry['late']:.1f}", partition, f"{entry['slew']:.1f}",
                         f"{entry['driver_early']:.1f} / {entry['driver_late']:.1f}"])
    tables.append(("Clock insertion from the clock pin at the rising edge (ps)",
                   ["Corner", "Clock", "Registers", "Earliest", "Mean", "Latest", "Partition pins",
                    "Pin slew", "Driver (taken off)"], rows))

    rows = []
    for corner in corners:
        crossings = {key[1:]: value for key, value in sessions[corner]["crossings"].items() if key[0] == "signoff"}
        clocks = {clock: entry for (clock, edge), entry in sessions[corner]["clocks"].get("signoff", {}).items()
                  if edge == "rise"}
        if ("clk", "reg_clk") not in crossings or ("reg_clk", "clk") not in crossings:
            continue
        fast, slow = clocks["clk"], clocks["reg_clk"]
        forward, back = crossings[("clk", "reg_clk")], crossings[("reg_clk", "clk")]
        if None in forward + back:
            continue
        # reg_clk later than clk at the pins closes the forward hold and the
        # backward setup; earlier closes the other two.
        latest = min(forward[1] + slow["driver_late"] - fast["driver_early"],
                     back[0] + slow["driver_late"] - fast["driver_early"])
        earliest = max(-forward[0] + slow["driver_early"] - fast["driver_late"],
                       -back[1] + slow["driver_early"] - fast["driver_late"])
        rows.append([corner, f"{forward[0]:.1f}", f"{forward[1]:.1f}", f"{back[0]:.1f}", f"{back[1]:.1f}",
                     f"{earliest:.1f}", f"+{latest:.1f}"])
    if rows:
        tables.append(("Paths between the clocks: worst slack and the skew of reg_clk against clk at the pins that they allow (ps)",
                       ["Corner", "clk to reg_clk setup", "clk to reg_clk hold", "reg_clk to clk setup",
                        "reg_clk to clk hold", "reg_clk earliest", "reg_clk latest"], rows))

    rows = []
    for corner in corners:
        groups = {}
        for port, entries in sessions[corner]["inputs"].get("signoff", {}).items():
            for entry in entries:
                if entry["clock"]:
                    group = groups.setdefault((interface_of(port), entry["clock"]), defaultdict(list))
                    group["setup"].append(entry["setup"])
                    group["hold"].append(entry["hold"])
        for port, entries in sessions[corner]["outputs"].get("signoff", {}).items():
            for entry in entries:
                if entry["clock"]:
                    group = groups.setdefault((interface_of(port), entry["clock"]), defaultdict(list))
                    group["late"].append(entry["late"])
                    group["early"].append(entry["early"])
        for (name, clock), group in sorted(groups.items()):
            rows.append([corner, name, clock, str(len(group["setup"])),
                         f"{max(group['setup']):.1f}" if group["setup"] else "-",
                         f"{max(group['hold']):.1f}" if group["hold"] else "-", str(len(group["late"])),
                         f"{max(group['late']):.1f}" if group["late"] else "-",
                         f"{min(group['early']):.1f}" if group["early"] else "-"])
    tables.append(("Port timing at the pins against the clock pin, worst of each interface (ps)",
                   ["Corner", "Interface", "Clock", "Inputs", "Setup", "Hold", "Outputs",
                    "Latest output", "Earliest output"], rows))

    rows = []
    for corner in corners:
        scan = sessions[corner]["scan"]
        tree = sessions[corner]["scan_tree"]
        if not scan or not tree:
            continue
        block = sessions[corner]["scan_block"]
        partition = f"{block['early']:.1f} to {block['late']:.1f}" if block else "-"
        for clock, entry in sorted(scan.items()):
            rows.append([corner, str(tree["sinks"]), f"{tree['early']:.1f}", f"{tree['late']:.1f}",
                         f"{tree['slew']:.1f}", partition, clock, f"{entry['setup']:.1f}", f"{entry['hold']:.1f}"])
    if rows:
        tables.append(("Scan enable tree from the scan_en pin, and its setup and hold requirement at each clock pin (ps)",
                       ["Corner", "Enable pins", "Earliest", "Latest", "Worst slew", "Partition pins", "Clock",
                        "Setup", "Hold"], rows))
    return tables


def interface_of(port):
    name = bit_of(port)[0]
    return next((prefix + "*" for prefix in INTERFACES if name.startswith(prefix)), name)


def clock_lines(sessions, corners):
    lines = []
    for title, header, rows in figure_tables(sessions, corners):
        lines.append(title)
        lines += table(header, rows)
        lines.append("")
    return lines


def rst_tables(tables, level):
    lines = [f".. Generated by scripts/view_check.py for {level}: clock, port and scan enable figures.", ""]
    for title, header, rows in tables:
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines += [title, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        lines += [rule, ""]
    return "\n".join(lines)


# The terms that the comparison takes off the sign-off reading
def effect_lines(sessions, corners, derates):
    rows = []
    for corner in corners:
        session = sessions[corner]
        driving = 0.0
        for port, entries in session["inputs"].get("signoff", {}).items():
            views = {entry["clock"]: entry for entry in session["inputs"].get("views", {}).get(port, [])}
            for entry in entries:
                other = views.get(entry["clock"])
                if entry["clock"] and other:
                    for kind in ("setup", "hold"):
                        if entry[kind] is not None and other[kind] is not None:
                            driving = max(driving, abs(entry[f"{kind}_source"] - other[kind]))
        ocv = 0.0
        for port, entries in session["outputs"].get("signoff", {}).items():
            for entry in entries:
                if entry["clock"]:
                    for kind in ("late", "early"):
                        if entry[kind] is not None:
                            ocv = max(ocv, abs(entry[kind] * (1 - 1 / derates[kind])))
        drivers = [max(entry["driver_early"], entry["driver_late"])
                   for entry in session["clocks"].get("signoff", {}).values()]
        rows.append([corner, f"{driving:.1f}", f"{max(drivers, default=0.0):.1f}", f"{ocv:.1f}"])
    lines = ["Terms between the views and the sign-off reading, worst over the ports (ps)"]
    lines += table(["corner", "driving cells on a check", "clock port driver", "OCV on clock-to-output"], rows)
    lines.append("")
    return lines


if __name__ == "__main__":
    sys.exit(main())

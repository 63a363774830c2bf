#!/usr/bin/env python3
# ============================================================================
# release_package.py : assemble and check the release package
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

MANIFEST = "MANIFEST.txt"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
HERE = pathlib.Path(__file__).resolve().parent

# The sign-off command's record bar, which a level's limits may tighten
RECORD_PERCENT = 2.0

# Verdict line of each own check's report
VERDICTS = {
    "equiv":           r"^equiv \S+: PASS$",
    "flat_timing":     r"^flat_timing: PASS$",
    "gate_cone":       r"^gate_cone: PASS\b",
    "gating_lockstep": r"^gating_lockstep: PASS$",
    "idle_power":      r"^idle_power: PASS$",
    "release_check":   r"^release_check: PASS\b",
    "scan_shift":      r"^result\s+PASS$",
    "utilization":     r"^utilization: PASS$",
    "view_check":      r"^view_check: \S+ PASS$",
    "vt_share":        r"^vt_share: PASS$",
    "xcheck_netlist":  r"^PASS: xcheck \S+ netlist$",
    "xcheck_rtl":      r"^PASS: xcheck \S+ rtl$",
}


# ============================================================================
# Package contents
# ============================================================================

# Package path and build path of every file taken from the build. A level
# may be built in a folder of its own (an ECO) and signed off under another
# configuration's name.
def copied_parts(level, checks, source=None, run=None):
    source = source or level
    run = run or level
    final = f"{source}/final"
    parts = [
        (f"{level}/database/{level}.odb", f"{source}/6_final.odb"),
        (f"{level}/layout/{level}.gds", f"{final}/{level}.gds"),
        (f"{level}/layout/{level}.def", f"{final}/{level}.def"),
        (f"{level}/abstract/{level}.lef", f"{final}/{level}.lef"),
        (f"{level}/netlist/{level}.v", f"{final}/{level}.v"),
        (f"{level}/parasitics/{level}.spef", f"{final}/{level}.spef"),
    ]
    parts += [(f"{level}/timing/{level}_{corner}.lib", f"{final}/{level}_{corner}.lib") for corner in CORNERS]
    parts += [(f"{level}/constraints/{level}.{mode}.sdc", f"{final}/{level}.{mode}.sdc") for mode in MODES]
    parts.append((f"{level}/signoff/report.json", f"signoff/{run}/report.json"))
    parts += [(f"{level}/checks/{check}.txt", f"{source}/checks/{check}.txt") for check in checks]
    return parts


def level_parts(args, level):
    return copied_parts(level, args.checks.get(level, []), args.sources.get(level), args.runs.get(level))


# Files written by the packaging itself
def written_parts(level):
    return [f"{level}/scan/scan_chains.txt", f"{level}/release_compliance.txt"]


# Netlist, abstract, timing, DEF, GDS and database, which the release rule covers
def compliance_parts(level):
    return [f"{level}/netlist/{level}.v", f"{level}/abstract/{level}.lef"] + \
           [f"{level}/timing/{level}_{corner}.lib" for corner in CORNERS] + \
           [f"{level}/layout/{level}.def", f"{level}/layout/{level}.gds", f"{level}/database/{level}.odb"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ============================================================================
# Scan description
# ============================================================================

def time_unit_ns(liberty):
    match = re.search(r'time_unit\s*:\s*"?(\d+(?:\.\d+)?)\s*(ps|ns)"?', liberty.read_text(errors="replace"))
    if not match:
        raise RuntimeError(f"{liberty} states no time_unit")
    return float(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)


# Only plain numbers and 'set' variables are followed, which is all that the
# shift-mode constraints use for their clocks.
def shift_clocks(sdc):
    values = {}
    periods = {}
    enables = []
    for line in sdc.read_text().splitlines():
        words = line.split("#")[0].split()
        if len(words) == 3 and words[0] == "set":
            values[words[1]] = words[2]
        if words[:1] == ["create_clock"]:
            name = words[words.index("-name") + 1] if "-name" in words else None
            period = words[words.index("-period") + 1] if "-period" in words else ""
            period = values.get(period[1:], period) if period.startswith("$") else period
            try:
                periods[name] = float(period)
            except ValueError:
                raise RuntimeError(f"{sdc}: cannot read the period of clock {name} ('{line.strip()}')")
        match = re.match(r"\s*set_case_analysis\s+1\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", line)
        if match:
            enables.append(match.group(1))
    if not periods:
        raise RuntimeError(f"{sdc} creates no clock")
    if len(enables) != 1:
        raise RuntimeError(f"{sdc} holds {len(enables)} ports high by case analysis, not one scan enable")
    return periods, enables[0]


def read_chains(chain_list, periods, sdc):
    chains = []
    for line in chain_list.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or not words[3].isdigit():
            raise RuntimeError(f"{chain_list}: unreadable line '{line}'")
        if periods is not None and words[2] not in periods:
            raise RuntimeError(f"{chain_list}: clock {words[2]} is not created in {sdc}")
        chains.append((words[0], words[1], words[2], int(words[3])))
    if not chains:
        raise RuntimeError(f"{chain_list} lists no chain")
    return chains


def index_of(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else 0


# The chain list of a level holds its own chains only. Top chain
# n * C + c is chain c of the block instance whose name ends in n, where C
# is the block's chain count, as the specification's scan section states.
def block_chains(netlist, blocks, periods, sdc):
    chains = []
    text = netlist.read_text(errors="replace")
    for block, chain_list in blocks:
        inner = read_chains(chain_list, None, sdc)
        instances = re.findall(rf"^\s*{re.escape(block)}\s+(\S+)\s*\(", text, re.M)
        if not instances:
            raise RuntimeError(f"{netlist} places no {block}")
        for instance in instances:
            number = re.search(r"(\d+)$", instance)
            if number is None:
                raise RuntimeError(f"{netlist}: block instance {instance} has no number")
            for scan_in, scan_out, clock, flops in inner:
                top = int(number.group(1)) * len(inner) + index_of(scan_in)
                if clock not in periods:
                    raise RuntimeError(f"{chain_list}: clock {clock} is not created in {sdc}")
                chains.append((re.sub(r"\[\d+\]$", f"[{top}]", scan_in),
                               re.sub(r"\[\d+\]$", f"[{top}]", scan_out), clock, flops,
                               f"{instance} {scan_in}"))
    return chains


def scan_description(level, chain_list, sdc, liberty, netlist, blocks):
    periods, enable = shift_clocks(sdc)
    unit = time_unit_ns(liberty)
    chains = [chain + ("-",) for chain in read_chains(chain_list, periods, sdc)]
    chains += block_chains(netlist, blocks, periods, sdc)
    chains.sort(key=lambda chain: index_of(chain[0]))
    names = [chain[0] for chain in chains]
    if len(set(names)) != len(names):
        raise RuntimeError(f"{level}: a scan input carries two chains")

    clocks = sorted({chain[2] for chain in chains})
    lines = [
        f"Scan chains of {level}",
        "",
        f"{'chains':18s}{len(chains)}",
        f"{'flops':18s}{sum(chain[3] for chain in chains)}",
        f"{'longest chain':18s}{max(chain[3] for chain in chains)} flops",
        f"{'scan enable':18s}{enable}, held high in shift mode",
    ]
    for clock in clocks:
        period = periods[clock] * unit
        lines.append(f"{'shift clock':18s}{clock}, {period:.3f} ns ({1000 / period:.0f} MHz)")
    sources = [f"{chain_list.parent.name}/{chain_list.name}"] + [f"{chain.parent.name}/{chain.name}" for _, chain in blocks]
    lines += [
        "",
        f"Taken from {', '.join(sources)} and {sdc.name}.",
        "",
        f"{'scan_in':14s} {'scan_out':14s} {'clock':10s} {'flops':>6s}  {'period (ns)':>11s}  through block",
        f"{'-' * 14} {'-' * 14} {'-' * 10} {'-' * 6}  {'-' * 11}  {'-' * 13}",
    ]
    for scan_in, scan_out, clock, flops, through in chains:
        lines.append(f"{scan_in:14s} {scan_out:14s} {clock:10s} {flops:6d}  {periods[clock] * unit:11.3f}  {through}")
    return "\n".join(lines) + "\n"


# Every port that the description names
def scan_ports(text):
    ports = set()
    for line in text.splitlines():
        match = re.match(r"(\S+)\s+(\S+)\s+(\S+)\s+\d+\s+[\d.]+\s", line)
        if match:
            ports.update(match.groups())
        match = re.match(r"scan enable\s+(\S+),", line)
        if match:
            ports.add(match.group(1))
    return ports


def lef_pins(lef):
    return set(re.findall(r"^\s*PIN\s+(\S+)", lef.read_text(errors="replace"), re.M))


# ============================================================================
# Release compliance
# ============================================================================

def compliance(package, level, cells, report):
    command = [str(HERE / "release_check"), "--report", str(report), "--top", level]
    for cell in cells:
        command += ["--require", cell]
    command += [str(package / part) for part in compliance_parts(level)]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).splitlines()
    verdict = next((line for line in reversed(lines) if line.startswith("release_check: ")),
                   f"release_check: FAIL, no verdict (exit {result.returncode})")
    misses = [line for line in lines if "FAIL" in line or (" refers to " in line and "none refers" not in line)]
    return result.returncode == 0 and "PASS" in verdict, verdict, misses


# ============================================================================
# Manifest
# ============================================================================

def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def read_manifest(package):
    path = package / MANIFEST
    if not path.is_file():
        raise RuntimeError(f"{path} is missing")
    files = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if match:
            files[match.group(2)] = match.group(1)
    if not files:
        raise RuntimeError(f"{path} lists no file")
    return files


def package_files(package):
    return sorted(str(path.relative_to(package)) for path in package.rglob("*")
                  if path.is_file() and path.name != MANIFEST)


# ============================================================================
# Assemble
# ============================================================================

def assemble(args):
    build = pathlib.Path(args.build)
    package = pathlib.Path(args.out)
    problems = []

    # Every input first
    parts = {level: level_parts(args, level) for level in args.levels}
    folders = {level: build / args.sources.get(level, level) for level in args.levels}
    inputs = [build / source for level in args.levels for _, source in parts[level]]
    inputs += [folders[level] / "scan_chains.txt" for level in args.levels]
    for path in inputs:
        if not path.is_file():
            problems.append(f"{path} is missing")
    if problems:
        return fail("release_package", problems)

    # A folder that is not an earlier package is never emptied.
    if package.exists():
        if any(package.iterdir()) and not (package / MANIFEST).is_file():
            return fail("release_package", [f"{package} exists and holds no {MANIFEST}; it is left as it is"])
        shutil.rmtree(package)
    package.mkdir(parents=True)

    # Views, reports and checks
    for level in args.levels:
        for target, source in parts[level]:
            (package / target).parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(build / source, package / target)
        print(f"release_package: {level}, {len(parts[level])} files from {folders[level]}")

    # Scan chains
    for level in args.levels:
        target = package / written_parts(level)[0]
        target.parent.mkdir(parents=True, exist_ok=True)
        try:
            blocks = [(cell, folders[cell] / "scan_chains.txt")
                      for cell in args.cells.get(level, []) if cell in args.levels]
            target.write_text(scan_description(level, folders[level] / "scan_chains.txt",
                                               package / level / "constraints" / f"{level}.shift.sdc",
                                               package / level / "timing" / f"{level}_slow.lib",
                                               package / level / "netlist" / f"{level}.v", blocks))
        except RuntimeError as error:
            problems.append(f"scan description of {level}: {error}")

    # Release compliance of the package's own files
    verdicts = {}
    for level in args.levels:
        passed, verdict, misses = compliance(package, level, args.cells.get(level, []),
                                             package / written_parts(level)[1])
        verdicts[level] = verdict
        print(f"release_package: {level} {verdict}")
        if not passed:
            problems += [f"release compliance of {level}: {miss}" for miss in misses or [verdict]]

    # Sign-off runs
    runs = {}
    for level in args.levels:
        try:
            report = json.loads((package / level / "signoff" / "report.json").read_text())
            runs[level] = (report.get("verdict", "none"), "yes" if report.get("release") else "no",
                           report.get("version", "unknown"))
        except (OSError, ValueError) as error:
            problems.append(f"{level}/signoff/report.json: {error}")
            runs[level] = ("unreadable", "no", "unknown")

    # Tool versions
    versions = subprocess.run(args.versions, shell=True, capture_output=True, text=True)
    if versions.returncode != 0 or not versions.stdout.strip():
        problems.append(f"tool versions: '{args.versions}' exited {versions.returncode}")
    try:
        import klayout.db
        layout_reader = f"klayout (Python module) {klayout.db.__version__}"
    except (ImportError, AttributeError):
        layout_reader = "klayout (Python module) not found"

    # Manifest
    commit = git("rev-parse", "HEAD").strip()
    tree = "clean" if not git("status", "--porcelain").strip() else "with changes"

    # The build is named relative to the checkout, and a link to it is not
    # followed, so that the manifest holds no path of this machine.
    lines = [
        "moguer-huf release package",
        "",
        f"{'commit':16s}{commit} (working tree {tree})",
        f"{'build':16s}{os.path.relpath(os.path.abspath(build), HERE.parent)}",
        "",
        "Tools",
        "",
        *versions.stdout.strip().splitlines(),
        f"signoff {', '.join(sorted({run[2] for run in runs.values()}))}",
        layout_reader,
        "",
        "Sign-off runs",
        "",
        f"{'level':16s}{'verdict':10s}{'release bars':14s}cells placed in the GDS",
    ]
    lines += [f"{level:16s}{runs[level][0]:10s}{runs[level][1]:14s}{' '.join(args.cells.get(level, [])) or '-'}"
              for level in args.levels]
    lines += ["", "Release compliance", ""]
    lines += [f"{level:16s}{verdicts[level]}" for level in args.levels]
    lines += ["", "Files (SHA-256)", ""]
    lines += [f"{sha256(package / name)}  {name}" for name in package_files(package)]
    (package / MANIFEST).write_text("\n".join(lines) + "\n")

    size = sum((package / name).stat().st_size for name in package_files(package))
    print(f"release_package: {package}, {len(package_files(package))} files and {MANIFEST}, {size / 1e6:.0f} MB")
    if problems:
        return fail("release_package", problems)
    print("release_package: PASS")
    return 0


# ============================================================================
# Verify
# ============================================================================

def record_percent(config):
    percent = RECORD_PERCENT
    pending = [config]
    while pending:
        path = pending.pop()
        data = tomllib.loads(path.read_text())
        include = data.get("include", [])
        pending += [pathlib.Path(name) for name in ([include] if isinstance(include, str) else include)]
        percent = min(percent, float(data.get("limits", {}).get("record_percent", percent)))
    return percent


# A slack may move by the bar's share of the period, every other figure by
# that share of its recorded value.
def figure_misses(level, figures, record, percent):
    rows = {row["figure"]: float(row["value"]) for row in record if row["name"] == level}
    if not rows:
        return [f"runs/signoff.csv has no row for {level}"]
    if "period_ns" not in rows:
        return [f"runs/signoff.csv has no period_ns for {level}"]
    misses = []
    for name, recorded in sorted(rows.items()):
        if name not in figures:
            misses.append(f"figure {name} is in runs/signoff.csv but not in the report")
            continue
        measured = float(figures[name])
        limit = percent / 100 * (rows["period_ns"] if "slack" in name else abs(recorded))
        if abs(measured - recorded) > limit:
            misses.append(f"figure {name} is {measured:g} against {recorded:g} in runs/signoff.csv, "
                          f"{abs(measured - recorded):.4g} apart where {limit:.4g} is allowed")
    return misses


def verify(args):
    package = pathlib.Path(args.package)
    problems = []

    # Manifest and checksums
    try:
        listed = read_manifest(package)
    except RuntimeError as error:
        return fail("release_verify", [str(error)])
    present = set(package_files(package))
    digests = {}
    for name, digest in sorted(listed.items()):
        if name not in present:
            problems.append(f"{name}: missing from the package")
            continue
        digests[name] = sha256(package / name)
        if digests[name] != digest:
            problems.append(f"{name}: SHA-256 differs from {MANIFEST}")
    for name in sorted(present - set(listed)):
        problems.append(f"{name}: not listed in {MANIFEST}")

    # Parts
    expected = {}
    for level in args.levels:
        for target, source in level_parts(args, level):
            expected[target] = source
        for target in written_parts(level):
            expected[target] = None
    for name in sorted(expected):
        if name not in listed:
            problems.append(f"{name}: missing from {MANIFEST}")
    usable = {name for name in expected if name in digests and digests[name] == listed[name]}
    print(f"release_verify: {len(listed)} files listed, {len(usable)} of {len(expected)} parts present and intact")

    # Sign-off reports
    by_source = {f"build/{source}": target for target, source in expected.items() if source}
    reports = {}
    for level in args.levels:
        name = f"{level}/signoff/report.json"
        if name not in usable:
            continue
        try:
            report = json.loads((package / name).read_text())
        except ValueError as error:
            problems.append(f"{name}: unreadable ({error})")
            continue
        reports[level] = report
        run = args.runs.get(level, level)
        if report.get("name") != run:
            problems.append(f"{name}: the run is of {report.get('name')}, not {run}")
        if report.get("verdict") != "PASS":
            problems.append(f"{name}: sign-off verdict {report.get('verdict')}, not PASS")
        if report.get("not_run"):
            problems.append(f"{name}: checks not run: {' '.join(map(str, report['not_run']))}")
        if args.release_bars and report.get("release") is not True:
            problems.append(f"{name}: the run was made without the release bars")
        compared = 0
        for source, digest in sorted(report.get("inputs", {}).items()):
            target = by_source.get(source)
            if source.startswith("constraints/"):
                owner = pathlib.Path(source).name.split(".")[0]
                target = f"{owner}/constraints/{pathlib.Path(source).name}"
            if target in usable:
                compared += 1
                if digests[target] != digest:
                    problems.append(f"{target}: not the file that the sign-off run of {level} read ({source})")
        if compared == 0:
            problems.append(f"{name}: no input of the run is a file of the package")
        print(f"release_verify: {level} sign-off {report.get('verdict')}, "
              f"release bars {'yes' if report.get('release') else 'no'}, "
              f"{compared} of its inputs held in the package and compared")

    # Own checks
    for level in args.levels:
        for check in args.checks.get(level, []):
            name = f"{level}/checks/{check}.txt"
            if name not in usable:
                continue
            text = (package / name).read_text(errors="replace")
            if check not in VERDICTS:
                problems.append(f"{name}: no verdict line is known for own check {check}")
            elif not re.search(VERDICTS[check], text, re.M) or re.search(r"\bFAIL\b", text):
                problems.append(f"{name}: own check {check} did not pass")

    # Scan ports against the abstract
    for level in args.levels:
        description = f"{level}/scan/scan_chains.txt"
        lef = f"{level}/abstract/{level}.lef"
        if description in usable and lef in usable:
            ports = scan_ports((package / description).read_text())
            pins = lef_pins(package / lef)
            if not ports:
                problems.append(f"{description}: names no scan port")
            for port in sorted(ports - pins):
                problems.append(f"{description}: port {port} is not a pin of {lef}")

    # Release compliance, read again
    with tempfile.TemporaryDirectory() as scratch:
        for level in args.levels:
            passed, verdict, misses = compliance(package, level, args.cells.get(level, []),
                                                 pathlib.Path(scratch) / f"{level}.txt")
            print(f"release_verify: {level} {verdict}")
            if not passed:
                problems += [f"release compliance of {level}: {miss}" for miss in misses or [verdict]]

    # Figures against the record
    try:
        with open(args.record) as stream:
            record = list(csv.DictReader(stream))
    except OSError as error:
        record = None
        problems.append(f"{args.record}: {error}")
    for level, report in reports.items():
        if record is None:
            break
        try:
            run = args.runs.get(level, level)
            percent = record_percent(pathlib.Path(args.configs) / f"{run}.toml")
        except (OSError, tomllib.TOMLDecodeError) as error:
            problems.append(f"record tolerance of {level}: {error}")
            continue
        misses = figure_misses(run, report.get("figures", {}), record, percent)
        problems += [f"{level}/signoff/report.json: {miss}" for miss in misses]
        count = sum(1 for row in record if row["name"] == run)
        print(f"release_verify: {level} ({run}) {count - len(misses)} of {count} figures within "
              f"{percent:g}% of {args.record}")
    for level in args.levels:
        if level not in reports:
            problems.append(f"{level}/signoff/report.json: no report, so no figure was compared")

    if problems:
        return fail("release_verify", problems)
    print(f"release_verify: PASS, {package}")
    return 0


def fail(name, problems):
    for problem in problems:
        print(f"{name}: FAIL, {problem}")
    print(f"{name}: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
    return 1


# ============================================================================
# Command line
# ============================================================================

def pairs(values):
    table = {}
    for value in values:
        level, _, item = value.partition(":")
        table.setdefault(level, []).append(item)
    return table


def main():
    parser = argparse.ArgumentParser(description="assemble and check the release package")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("assemble", "verify"):
        command = commands.add_parser(name)
        command.add_argument("--level", action="append", required=True, dest="levels")
        command.add_argument("--check", action="append", default=[], metavar="LEVEL:CHECK",
                             help="an own check whose report the level's package holds")
        command.add_argument("--cell", action="append", default=[], metavar="LEVEL:CELL",
                             help="a block or macro that the level's GDS must place")
        command.add_argument("--source", action="append", default=[], metavar="LEVEL:FOLDER",
                             help="the level's folder in the build, if not its name")
        command.add_argument("--run", action="append", default=[], metavar="LEVEL:NAME",
                             help="the level's sign-off run and configuration, if not its name")
    commands.choices["assemble"].add_argument("--build", required=True)
    commands.choices["assemble"].add_argument("--out", required=True)
    commands.choices["assemble"].add_argument("--versions", required=True, metavar="COMMAND",
                                              help="prints one line a tool")
    commands.choices["verify"].add_argument("package")
    commands.choices["verify"].add_argument("--record", default="runs/signoff.csv")
    commands.choices["verify"].add_argument("--configs", default="signoff",
                                            help="folder of the sign-off configurations")
    commands.choices["verify"].add_argument("--release-bars", action="store_true",
                                            help="the sign-off runs must have had the release bars")
    args = parser.parse_args()
    args.checks = pairs(args.check)
    args.cells = pairs(args.cell)
    args.sources = {level: items[-1] for level, items in pairs(args.source).items()}
    args.runs = {level: items[-1] for level, items in pairs(args.run).items()}

    os.environ.setdefault("PYTHON_EXE", sys.executable)
    try:
        return assemble(args) if args.command == "assemble" else verify(args)
    except RuntimeError as error:
        return fail(f"release_{'package' if args.command == 'assemble' else 'verify'}", [str(error)])


if __name__ == "__main__":
    sys.exit(main())

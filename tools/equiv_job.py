#!/usr/bin/env python3
# ============================================================================
# equiv_job.py : eqcheck proof of one level's netlist
# ============================================================================

import argparse
import hashlib
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

EXIT_MEANING = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "the tool could not run",
}

# Fill, tap and decap cells have no function and no Liberty view.
PHYSICAL_CELL = re.compile(r"^\s*(?:FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\([^;]*\);\n", re.M)

# Findings of these kinds only list the names in use.
NAME_FINDINGS = {"wire", "memory", "module", "file", "box"}


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--names", default="verilog")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--memory", type=int, default=8)
    return parser.parse_args()


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:16]


def run(command, cwd, log, timeout):
    with open(log, "w") as channel:
        process = subprocess.Popen(command, cwd=cwd, stdout=channel, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} ran past {timeout} s and was stopped")


# ============================================================================
# Inputs
# ============================================================================

def write_reference(args, inputs):
    reference = inputs / "ref.v"
    command = ["gatesyn", "ref", "--top", args.top, "-o", str(reference),
               "--findings", str(inputs / "ref.findings"), "--remove-port", args.scan_out,
               "--names", args.names]
    for library in args.libs:
        command += ["--lib", library]
    for box in args.blackbox:
        command += ["--blackbox", box]
    command += args.rtl
    status = run(command, os.getcwd(), inputs / "ref.log", 600)
    if status != 0 or not reference.exists():
        raise CheckError(f"reference not written (exit {status}, see {inputs / 'ref.log'})")

    findings = {}
    for line in (inputs / "ref.findings").read_text().splitlines():
        kind = line.split(" ", 1)[0]
        findings[kind] = findings.get(kind, 0) + 1
    if "stop" in findings:
        raise CheckError(f"reference stopped (see {inputs / 'ref.findings'})")
    return findings


# The scan chains end on the scan outputs, which the RTL ties to 0, so the
# port becomes an internal net of the copy and is compared on neither side.
def copy_netlist(args, inputs):
    text = pathlib.Path(args.netlist).read_text()
    text, physical = PHYSICAL_CELL.subn("", text)

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        raise CheckError(f"no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if args.scan_out in ports:
        ports.remove(args.scan_out)
        text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
        declaration = re.compile(r"\boutput(\s*\[\d+:\d+\])?\s+" + re.escape(args.scan_out) + r"\s*;")
        text, count = declaration.subn(lambda match: f"wire{match.group(1) or ''} {args.scan_out};",
                                       text, count=1)
        if count != 1:
            raise CheckError(f"no declaration of output {args.scan_out} in {args.netlist}")

    (inputs / "net.v").write_text(text)
    return {
        "physical": physical,
        "cells": len(re.findall(r"^\s*\w+_ASAP7_75t_\w+\s+\S+\s*\(", text, re.M)),
        "scan_flops": len(re.findall(r"^\s*SDFH\w+\s+\S+\s*\(", text, re.M)),
    }


def write_job(args, work):
    libraries = ", ".join(f"'{library}'" for library in args.libs)
    clocks = ", ".join(f"'{clock}'" for clock in args.clocks)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        f"constants: {{{args.scan_enable}: 0}}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.memory}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # Several clocks need the control rule off, so glitches on clocks and
    # resets and the crossings between clk and reg_clk go unchecked here.
    if len(args.clocks) > 1:
        lines.insert(10, "control_rule: off")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


# ============================================================================
# Report
# ============================================================================

def write_report(args, lines, passed):
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    verdict = "PASS" if passed else "FAIL"
    text = "\n".join([f"equiv {args.top}: {verdict}"] + lines + [f"equiv {args.top}: {verdict}"])
    report.write_text(text + "\n")
    print(text)


def proof_lines(work, status):
    path = work / "report.json"
    if not path.exists():
        return [f"{'verdict':<14}exit {status} ({EXIT_MEANING.get(status, 'unknown exit')}), no report"], False
    result = json.loads(path.read_text())
    golden, candidate = result["designs"]
    points = golden["compare_points"]
    comparison = result["comparison"]
    resources = result["resources"]
    lines = [
        f"{'verdict':<14}{result['verdict']} (exit {status}, {EXIT_MEANING.get(status, 'unknown exit')})",
        f"{'compared':<14}{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} points"
        f" ({points['top_outputs']} outputs, {points['sequential_inputs']} sequential inputs,"
        f" {points['other']} other)",
        f"{'open':<14}{points['open']} open, {points['broken']} broken,"
        f" {points['one_sided']} on one side only",
        f"{'registers':<14}{golden['free_variables']['sequential_outputs']} in the RTL,"
        f" {candidate['free_variables']['sequential_outputs']} in the netlist",
        f"{'differences':<14}{comparison['differences_found']}",
        f"{'proof time':<14}{resources['wall_s']:.1f} s wall, {resources['cpu_s']:.1f} s CPU",
        f"{'memory':<14}{resources['peak_rss_mb']} MB peak",
    ]
    for difference in comparison.get("differences", [])[:8]:
        lines.append(f"{'difference':<14}{json.dumps(difference)[:200]}")
    for assumption in result.get("assumes", []):
        lines.append(f"{'assumed':<14}{assumption}")
    if result.get("why"):
        lines.append(f"{'why':<14}{result['why']}")
    complete = (points["open"] == 0 and points["broken"] == 0 and points["one_sided"] == 0
                and comparison["compare_points_compared"] == comparison["compare_points_comparable"])
    passed = status == 0 and result["verdict"] == "EQUIVALENT" and complete
    return lines, passed


# ============================================================================
# Main
# ============================================================================

def main():
    args = parse_arguments()
    started = time.monotonic()
    lines = [f"{'netlist':<14}{args.netlist}"]
    try:
        for path in [args.netlist, args.stages] + args.rtl + args.libs:
            if not os.path.exists(path):
                raise CheckError(f"missing input {path}")
        lines[0] += f" (sha256 {digest(pathlib.Path(args.netlist))})"

        # The prover refuses paths through links and inputs in its own
        # folder, so it runs in the resolved folder with inputs one below.
        work = pathlib.Path(os.path.realpath(args.work))
        shutil.rmtree(work, ignore_errors=True)
        inputs = work / "in"
        inputs.mkdir(parents=True)

        findings = write_reference(args, inputs)
        netlist = copy_netlist(args, inputs)
        shutil.copytree(os.path.realpath(args.stages), inputs / "stages")
        write_job(args, work)

        lines += [
            f"{'cells':<14}{netlist['cells']} standard cells, {netlist['scan_flops']} scan flops,"
            f" {netlist['physical']} physical cells dropped",
            f"{'black boxes':<14}{' '.join(args.blackbox) or 'none'} (and every macro, at its pins)",
            f"{'clocks':<14}{' '.join(args.clocks)}",
            f"{'held':<14}{args.scan_enable} = 0",
            f"{'not compared':<14}{args.scan_out} (scan chain ends, taken off both sides)",
            f"{'findings':<14}" + (", ".join(f"{kind} {count}" for kind, count in sorted(findings.items())
                                             if kind not in NAME_FINDINGS) or "none"),
        ]

        status = run(["eqcheck", "--config", "job.yaml"], work, work / "run.log", args.wall + 300)
        proof, passed = proof_lines(work, status)
        lines += proof
    except (CheckError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        lines.append(f"{'error':<14}{error}")
        passed = False

    lines.append(f"{'total time':<14}{time.monotonic() - started:.1f} s")
    write_report(args, lines, passed)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

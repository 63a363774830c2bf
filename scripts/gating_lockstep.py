#!/usr/bin/env python3
# ============================================================================
# gating_lockstep.py : gated top against all gates held open
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

BENCH_TOP = "huf_gating_lockstep_tb"
BENCH = "tests/lockstep/huf_gating_lockstep_tb.sv"
BENCH_PARTS = ["tb/huf_tb_pkg.sv",
               "tb/fakeram_256x64.sv",
               "tb/fakeram7_256x256.sv",
               "tb/huf_tb_axi_mem.sv",
               "tb/huf_tb_lit_check.sv"]

# The clock gate model in the sequential file needs the latch primitive
# that the buffer file defines.
GATE_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v"]

# The simulator's own options, with its thread cap and cell timing off
SIM_OPTIONS = "tools/lockstep.f"


class CannotRun(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise CannotRun(f"missing file {path}")
    return str(path)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# ============================================================================
# Gates held open in the reference copy
# ============================================================================

# Every clock gate instance in the RTL must be forced open in the reference
# copy, or a gate added later would be gated in both copies and hide its
# faults. A gate of module M is named in the bench through some instance
# of M, or directly below the reference copy for the top.
# Gates kept as they stand in both copies, with the reason in the bench.
# --open-aligner holds the aligner's gate open in the reference copy too.
ALIGNER_GATE = "huf_out_align.u_gate"
ALIGNER_DEFINE = "+define+LOCKSTEP_OPEN_ALIGNER"


def unforced_gates(sources, bench_text, kept_gates):
    gates = {}
    instances = {}
    for path in sources:
        text = strip_comments(Path(path).read_text())
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = re.findall(r"\bhuf_clock_gate\s+(\w+)\s*\(", body)
            if names and module != "huf_clock_gate":
                gates[module] = names
            for child, name in re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", body, re.M | re.S):
                instances.setdefault(child, set()).add(name)
    missing = []
    for module, names in sorted(gates.items()):
        parents = ["u_open"] if module == "moguer_huf" else sorted(instances.get(module, []))
        for gate in names:
            if f"{module}.{gate}" in kept_gates:
                continue
            if not any(re.search(rf"\b{parent}(\.\w+\[\w+\])*\.{gate}\.en\b", bench_text) for parent in parents):
                missing.append(f"{module}.{gate}")
    return missing, sum(len(names) for names in gates.values())


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--rtl-dir", default="rtl")
    parser.add_argument("--bench", default=BENCH)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--open-aligner", action="store_true")
    parser.add_argument("--report-name", default="gating_lockstep")
    args = parser.parse_args()
    kept_gates = set() if args.open_aligner else {ALIGNER_GATE}

    os.chdir(Path(__file__).resolve().parent.parent)
    model_dir = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "verilog/stdcell"
    checks = Path(args.build) / "moguer_huf" / "checks"
    work = checks / f"{args.report_name}_seed{args.seed}"
    report = checks / f"{args.report_name}_seed{args.seed}.txt"
    work.mkdir(parents=True, exist_ok=True)

    lines = [f"gating lockstep, seed {args.seed}"]
    status = "FAIL"
    code = 2
    try:
        # ---- file list
        result = subprocess.run(["tclsh", "scripts/rtl_files.tcl", args.rtl_dir, "moguer_huf"],
                                capture_output=True, text=True)
        if result.returncode != 0 or not result.stdout.split():
            raise CannotRun(f"RTL file list from {args.rtl_dir}: {result.stderr.strip()}")
        sources = [need(path) for path in result.stdout.split()]
        models = [need(model_dir / name) for name in GATE_MODELS]
        bench = [need(path) for path in BENCH_PARTS + [args.bench]]
        lines.append(f"design: {len(sources)} RTL files from {args.rtl_dir}")

        bench_text = Path(args.bench).read_text()
        if args.open_aligner and ALIGNER_DEFINE.split("+")[-1] not in bench_text:
            raise CannotRun(f"the bench has no switch {ALIGNER_DEFINE.split('+')[-1]} for the aligner's gate")
        missing, count = unforced_gates(sources, bench_text, kept_gates)
        if missing:
            raise CannotRun("clock gates not held open in the reference copy: " + ", ".join(missing))
        kept = ", ".join(sorted(kept_gates)) or "none"
        lines.append(f"gates: {count - len(kept_gates)} of the {count} clock gate instances of the RTL are held open in the reference copy, "
                     f"kept as they stand: {kept}")

        defines = [ALIGNER_DEFINE] if args.open_aligner else []
        file_list = work / "files.f"
        file_list.write_text("\n".join([f"-f {need(SIM_OPTIONS)}"] + defines + sources + models + bench) + "\n")
        lines.append(f"file list: {file_list}")

        # ---- run
        command = ["make", "-s", "--no-print-directory", "gating-lockstep-sim",
                   f"LOCKSTEP_LIST={file_list}", f"LOCKSTEP_SEED={args.seed}"]
        lines.append("command: " + " ".join(command))
        start = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"no result within {args.timeout} s")
        seconds = time.time() - start
        (work / "sim.log").write_text(result.stdout + result.stderr)
        lines.append(f"runtime: {seconds:.0f} s, exit status {result.returncode}, log {work / 'sim.log'}")

        # ---- bench result
        output = result.stdout.splitlines()
        own = [line for line in output if line.startswith(("lockstep:", "LOCKSTEP "))]
        lines += own
        if any(line.startswith("LOCKSTEP FAIL") for line in own):
            code = 1
        elif sum(line == "LOCKSTEP PASS" for line in own) != 1:
            raise CannotRun("the bench printed no result line")
        elif result.returncode != 0:
            raise CannotRun(f"the simulation ended with exit status {result.returncode} after its PASS line")
        else:
            status = "PASS"
            code = 0
    except CannotRun as fault:
        lines.append(f"cannot run: {fault}")

    lines.append(f"{status}: gating lockstep")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return code


if __name__ == "__main__":
    sys.exit(main())

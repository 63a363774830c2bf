#!/usr/bin/env python3
# ============================================================================
# selftest.py : the release package check fails on bad packages
# ============================================================================

import csv
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parents[2]
WORK = ROOT / "build" / "selftest" / "release"
SCRIPT = ROOT / "scripts" / "release_package.py"
LEVELS = ("huf_partition", "moguer_huf")
MACROS = {"huf_partition": ["fakeram_256x64"], "moguer_huf": ["huf_partition", "fakeram7_256x256"]}
CHECKS = {
    "huf_partition": ["equiv", "release_check", "scan_shift", "utilization", "view_check", "vt_share",
                      "xcheck_rtl", "xcheck_netlist"],
}
CHECKS["moguer_huf"] = CHECKS["huf_partition"] + ["flat_timing", "idle_power", "gating_lockstep",
                                                    "gate_cone"]
PASS_LINES = {
    "equiv": "equiv {level}: PASS",
    "release_check": "release_check: PASS, none refers to the withdrawn shape",
    "scan_shift": "result       PASS",
    "utilization": "utilization: PASS",
    "view_check": "view_check: {level} PASS",
    "vt_share": "vt_share: PASS",
    "xcheck_rtl": "PASS: xcheck {level} rtl",
    "xcheck_netlist": "PASS: xcheck {level} netlist",
    "flat_timing": "flat_timing: PASS",
    "idle_power": "idle_power: PASS",
    "gating_lockstep": "gating_lockstep: PASS",
    "gate_cone": "gate_cone: PASS, 3 registers and 1 pin reached, all listed",
}
WITHDRAWN = "fakeram_256x128"


# ============================================================================
# Made-up build
# ============================================================================

# Each level is a few lines a view, with the real constraints and the
# figures of runs/signoff.csv, so that a clean package passes.
def write_build(build, planted_gds=False):
    record = list(csv.DictReader(open(ROOT / "runs" / "signoff.csv")))
    for level in LEVELS:
        final = build / level / "final"
        checks = build / level / "checks"
        final.mkdir(parents=True)
        checks.mkdir(parents=True)
        macros = MACROS[level]

        (build / level / "6_final.odb").write_bytes(b"made-up database of " + level.encode() + b"\n")
        instances = "\n".join(f"  {macro} u_{macro}_0 (.clk(clk));" for macro in macros if macro not in LEVELS)
        if level == "moguer_huf":
            instances += "\n" + "\n".join(f"  huf_partition u_partition_{index} (.clk(clk));" for index in range(2))
        (final / f"{level}.v").write_text(f"module {level} (clk, scan_en, scan_in, scan_out);\n{instances}\nendmodule\n")
        (final / f"{level}.def").write_text(f"VERSION 5.8 ;\nDESIGN {level} ;\nCOMPONENTS {len(macros)} ;\n" +
                                            "".join(f"- u_{macro}_0 {macro} ;\n" for macro in macros) +
                                            "END COMPONENTS\nEND DESIGN\n")
        chains = 2 if level == "huf_partition" else 5
        pins = ["clk", "reg_clk", "scan_en"] + [f"scan_{way}[{index}]" for way in ("in", "out") for index in range(chains)]
        (final / f"{level}.lef").write_text(f"MACRO {level}\n" + "".join(f"  PIN {pin}\n  END {pin}\n" for pin in pins) +
                                            f"END {level}\n")
        for corner in ("slow", "typical", "fast"):
            (final / f"{level}_{corner}.lib").write_text(f'library ({level}_{corner}) {{\n  time_unit : "1ps" ;\n'
                                                         f'  cell ({level}) {{ }}\n}}\n')
        (final / f"{level}.spef").write_text(f'*SPEF "IEEE 1481-1998"\n*DESIGN "{level}"\n')
        for mode in ("func", "shift"):
            shutil.copyfile(ROOT / "constraints" / f"{level}.{mode}.sdc", final / f"{level}.{mode}.sdc")

        layout = db.Layout()
        layer = layout.layer(1, 0)
        top = layout.create_cell(level)
        top.shapes(layer).insert(db.Box(0, 0, 40000, 40000))
        for macro in macros + ([WITHDRAWN] if planted_gds and level == "moguer_huf" else []):
            cell = layout.create_cell(macro)
            cell.shapes(layer).insert(db.Box(0, 0, 4000, 4000))
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(1000, 1000)))
        layout.write(str(final / f"{level}.gds"))

        # Top chains 0 to 3 pass through the two partitions.
        own = range(chains) if level == "huf_partition" else range(4, chains)
        (build / level / "scan_chains.txt").write_text(
            "".join(f"scan_in[{index}]  scan_out[{index}]  clk  {100 + index}\n" for index in own))
        for check in CHECKS[level]:
            (checks / f"{check}.txt").write_text(f"{check}: made-up report\n\n" +
                                                 PASS_LINES[check].format(level=level) + "\n")

        inputs = {f"build/{level}/final/{level}.{kind}": sha256(final / f"{level}.{kind}") for kind in ("def", "gds")}
        inputs.update({f"constraints/{level}.{mode}.sdc": sha256(final / f"{level}.{mode}.sdc")
                       for mode in ("func", "shift")})
        figures = {row["figure"]: float(row["value"]) for row in record if row["name"] == level}
        report = {"version": "made-up", "name": level, "top": level, "verdict": "PASS", "release": True,
                  "not_run": [], "figures": figures, "checks": {}, "inputs": inputs}
        (build / "signoff" / level).mkdir(parents=True)
        (build / "signoff" / level / "report.json").write_text(json.dumps(report, indent=1))


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


# ============================================================================
# Package edits
# ============================================================================

# The manifest is brought up to date after an edit, so that only the
# check under test can see it.
def rehash(package, name):
    manifest = package / "MANIFEST.txt"
    text = manifest.read_text()
    text = re.sub(rf"^[0-9a-f]{{64}}  {re.escape(name)}$", f"{sha256(package / name)}  {name}", text, flags=re.M)
    manifest.write_text(text)


def edit_report(package, level, change):
    path = package / level / "signoff" / "report.json"
    report = json.loads(path.read_text())
    change(report)
    path.write_text(json.dumps(report, indent=1))
    rehash(package, f"{level}/signoff/report.json")


def append(package, name, text, update=True):
    with open(package / name, "a") as stream:
        stream.write(text)
    if update:
        rehash(package, name)


def plant_gds(package, name, level):
    layout = db.Layout()
    layout.read(str(package / name))
    cell = layout.create_cell(WITHDRAWN)
    layout.cell(level).insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
    layout.write(str(package / name))
    rehash(package, name)


# ============================================================================
# Runs
# ============================================================================

def options():
    arguments = []
    for level in LEVELS:
        arguments += ["--level", level]
        arguments += [argument for check in CHECKS[level] for argument in ("--check", f"{level}:{check}")]
        arguments += [argument for cell in MACROS[level] for argument in ("--cell", f"{level}:{cell}")]
    return arguments


def run(command, log):
    result = subprocess.run([sys.executable, str(SCRIPT), *command], cwd=ROOT, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def assemble(build, package, name):
    return run(["assemble", "--build", str(build), "--out", str(package), *options(),
                "--versions", "echo made-up tool 1.0"], WORK / f"{name}.assemble.log")


def verify(package, name):
    return run(["verify", str(package), *options(), "--release-bars"], WORK / f"{name}.verify.log")


misses = []


def expect(name, result, passes, *texts):
    code, output = result
    failures = [line for line in output.splitlines() if "FAIL" in line]
    if passes and code != 0:
        misses.append(name)
        print(f"release selftest {name}: MISS, exit {code} on a good package")
        print("\n".join(f"    {line}" for line in failures))
    elif not passes and code == 0:
        misses.append(name)
        print(f"release selftest {name}: MISS, the check passed")
    elif not passes and not all(any(text in line for line in failures) for text in texts):
        misses.append(name)
        print(f"release selftest {name}: MISS, exit {code} but no FAIL line names {' and '.join(texts)}")
        print("\n".join(f"    {line}" for line in failures))
    else:
        named = [line for line in failures if any(text in line for text in texts)]
        shown = next((line for line in named if re.match(r"release_\w+: FAIL, ", line)), named[0] if named else "PASS")
        print(f"release selftest {name}: exit {code} as expected: {shown}")


def bad_copy(good, name):
    package = WORK / name
    shutil.copytree(good, package)
    return package


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    WORK.mkdir(parents=True)

    # Clean package
    build = WORK / "build"
    write_build(build)
    good = WORK / "good"
    expect("clean_assemble", assemble(build, good, "clean"), True)
    expect("clean_verify", verify(good, "clean"), True)

    # Views left out
    package = bad_copy(good, "lef_removed")
    (package / "moguer_huf/abstract/moguer_huf.lef").unlink()
    expect("lef_removed", verify(package, "lef_removed"), False, "moguer_huf/abstract/moguer_huf.lef")

    package = bad_copy(good, "lib_removed")
    (package / "huf_partition/timing/huf_partition_fast.lib").unlink()
    text = (package / "MANIFEST.txt").read_text()
    (package / "MANIFEST.txt").write_text(re.sub(r"^.*huf_partition_fast\.lib\n", "", text, flags=re.M))
    expect("lib_removed", verify(package, "lib_removed"), False, "huf_partition/timing/huf_partition_fast.lib")

    build_missing = WORK / "build_missing"
    shutil.copytree(build, build_missing)
    (build_missing / "huf_partition/final/huf_partition.spef").unlink()
    expect("build_missing_spef", assemble(build_missing, WORK / "from_missing", "build_missing"), False,
           "huf_partition/final/huf_partition.spef")

    # Withdrawn shape planted
    for name, file in (("netlist", "huf_partition/netlist/huf_partition.v"),
                       ("lef", "moguer_huf/abstract/moguer_huf.lef"),
                       ("liberty", "moguer_huf/timing/moguer_huf_slow.lib"),
                       ("def", "huf_partition/layout/huf_partition.def")):
        package = bad_copy(good, f"planted_{name}")
        append(package, file, f"// {WITHDRAWN} u_old_table (.clk(clk));\n")
        expect(f"planted_{name}", verify(package, f"planted_{name}"), False, "release compliance", file)

    package = bad_copy(good, "planted_gds")
    plant_gds(package, "moguer_huf/layout/moguer_huf.gds", "moguer_huf")
    expect("planted_gds", verify(package, "planted_gds"), False, "release compliance",
           "moguer_huf/layout/moguer_huf.gds")

    build_planted = WORK / "build_planted"
    write_build(build_planted, planted_gds=True)
    expect("build_planted_gds", assemble(build_planted, WORK / "from_planted", "build_planted"), False,
           "release compliance", "moguer_huf.gds")

    # Figures against the record
    package = bad_copy(good, "slack_near")
    edit_report(package, "moguer_huf", lambda report: report["figures"].update(
        setup_slack_ns=report["figures"]["setup_slack_ns"] + 0.01 * 0.952))
    expect("slack_near", verify(package, "slack_near"), True)

    package = bad_copy(good, "slack_far")
    edit_report(package, "moguer_huf", lambda report: report["figures"].update(
        setup_slack_ns=report["figures"]["setup_slack_ns"] - 0.03 * 0.952))
    expect("slack_far", verify(package, "slack_far"), False, "moguer_huf/signoff/report.json", "setup_slack_ns")

    package = bad_copy(good, "area_far")
    edit_report(package, "huf_partition", lambda report: report["figures"].update(
        cell_area_um2=report["figures"]["cell_area_um2"] * 1.025))
    expect("area_far", verify(package, "area_far"), False, "huf_partition/signoff/report.json", "cell_area_um2")

    package = bad_copy(good, "figure_gone")
    edit_report(package, "huf_partition", lambda report: report["figures"].pop("power_mw"))
    expect("figure_gone", verify(package, "figure_gone"), False, "power_mw")

    # Sign-off runs
    package = bad_copy(good, "signoff_fail")
    edit_report(package, "moguer_huf", lambda report: report.update(verdict="FAIL"))
    expect("signoff_fail", verify(package, "signoff_fail"), False, "moguer_huf/signoff/report.json", "verdict")

    package = bad_copy(good, "no_release_bars")
    edit_report(package, "huf_partition", lambda report: report.update(release=False))
    expect("no_release_bars", verify(package, "no_release_bars"), False, "huf_partition/signoff/report.json",
           "release bars")

    package = bad_copy(good, "gds_not_signed")
    layout = db.Layout()
    layout.read(str(package / "moguer_huf/layout/moguer_huf.gds"))
    layout.cell("moguer_huf").shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 100, 100))
    layout.write(str(package / "moguer_huf/layout/moguer_huf.gds"))
    rehash(package, "moguer_huf/layout/moguer_huf.gds")
    expect("gds_not_signed", verify(package, "gds_not_signed"), False, "moguer_huf/layout/moguer_huf.gds",
           "sign-off run")

    # Own checks and scan
    package = bad_copy(good, "own_check_fail")
    append(package, "moguer_huf/checks/vt_share.txt", "FAIL   moguer_huf netlist SLVT 31.0%\n")
    expect("own_check_fail", verify(package, "own_check_fail"), False, "moguer_huf/checks/vt_share.txt")

    package = bad_copy(good, "scan_port_unknown")
    text = (package / "huf_partition/scan/scan_chains.txt").read_text()
    (package / "huf_partition/scan/scan_chains.txt").write_text(text.replace("scan_out[1] ", "scan_out[7] "))
    rehash(package, "huf_partition/scan/scan_chains.txt")
    expect("scan_port_unknown", verify(package, "scan_port_unknown"), False, "scan_out[7]")

    # Manifest
    package = bad_copy(good, "checksum")
    append(package, "moguer_huf/parasitics/moguer_huf.spef", "*END\n", update=False)
    expect("checksum", verify(package, "checksum"), False, "moguer_huf/parasitics/moguer_huf.spef", "SHA-256")

    package = bad_copy(good, "unlisted")
    (package / "moguer_huf/notes.txt").write_text("not a part\n")
    expect("unlisted", verify(package, "unlisted"), False, "moguer_huf/notes.txt")

    if misses:
        print(f"release selftest: FAIL, {len(misses)} cases did not behave: {' '.join(misses)}")
        return 1
    print("release selftest: PASS, the clean package passed and every bad one failed with its file named")
    return 0


if __name__ == "__main__":
    os.environ.setdefault("PYTHON_EXE", sys.executable)
    sys.exit(main())

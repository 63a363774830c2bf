#!/usr/bin/env python3
# ============================================================================
# gate_cone.py : what a gate-enable register reaches
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^\$(.*dff.*|.*dlatch.*|sr|mem.*)$")


class CannotRun(Exception):
    pass


# ============================================================================
# Elaboration
# ============================================================================

def memory_libraries(platform_dir, sources):
    """Liberty views of the memory shapes that the RTL instantiates."""
    shapes = set()
    for path in sources:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        shapes.update(re.findall(r"\b(fakeram\w*)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", text, flags=re.S))
    libraries = []
    for shape in sorted(shapes):
        found = glob.glob(os.path.join(platform_dir, "lib", "NLDM", f"{shape}.lib"))
        if not found:
            raise CannotRun(f"no Liberty view of {shape} in {platform_dir}/lib/NLDM")
        libraries.append(found[0])
    return libraries


def elaborate(rtl_dir, work, platform_dir):
    design = json.loads(Path("design.json").read_text())
    sources = [os.path.join(rtl_dir, os.path.basename(path)) for path in design["files"]]
    for path in sources:
        if not Path(path).is_file():
            raise CannotRun(f"missing RTL file {path}")
    cells = glob.glob(os.path.join(platform_dir, "lib", "NLDM", "asap7sc7p5t_SEQ_RVT_SS_*.lib"))
    if len(cells) != 1:
        raise CannotRun(f"expected one RVT SS sequential library in {platform_dir}/lib/NLDM")
    libraries = cells + memory_libraries(platform_dir, sources)

    netlist = work / "elaborated.json"
    script = work / "elaborate.ys"
    lines = [f"read_liberty -lib {library}" for library in libraries]
    lines.append(f"read_slang --top {design['top']} " + " ".join(sources))
    lines += ["proc", "flatten", "opt_clean", f"write_json {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    log = work / "elaborate.log"
    with open(log, "w") as handle:
        status = subprocess.call(["yosys", "-q", "-s", str(script)], stdout=handle,
                                 stderr=subprocess.STDOUT)
    if status != 0 or not netlist.is_file():
        raise CannotRun(f"elaboration failed (exit {status}), see {log}")
    return json.loads(netlist.read_text()), design["top"]


# ============================================================================
# Fan-out
# ============================================================================

def cone(netlist, top, source):
    modules = netlist["modules"]
    module = modules.get(top)
    if module is None:
        raise CannotRun(f"top {top} missing from the elaborated netlist")

    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)
    if source not in module["netnames"]:
        raise CannotRun(f"register {source} not found in the elaborated top")

    readers = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            box = modules.get(cell["type"])
            if box is None:
                raise CannotRun(f"cell {cell_name} of unknown type {cell['type']}")
            directions = {port: entry["direction"] for port, entry in box["ports"].items()}
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        readers.setdefault(bit, []).append((cell_name, port))

    outputs = {}
    for port, entry in module["ports"].items():
        if entry["direction"] != "input":
            for bit in entry["bits"]:
                if isinstance(bit, int):
                    outputs.setdefault(bit, port)

    registers = set()
    pins = set()
    ports = set()
    seen = set()
    queue = [bit for bit in module["netnames"][source]["bits"] if isinstance(bit, int)]
    while queue:
        bit = queue.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in outputs:
            ports.add(outputs[bit])
        for cell_name, port in readers.get(bit, []):
            cell = module["cells"][cell_name]
            kind = cell["type"]
            if not kind.startswith("$"):
                pins.add(f"{cell_name}.{port}")
                continue
            directions = cell["port_directions"]
            if SEQUENTIAL.match(kind):
                output_bits = [b for p, bits in cell["connections"].items()
                               if directions[p] == "output" for b in bits if isinstance(b, int)]
                registers.update(names.get(b, f"bit {b}") for b in output_bits)
            for p, bits in cell["connections"].items():
                if directions[p] == "output":
                    queue.extend(b for b in bits if isinstance(b, int))
    return registers, pins, ports


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="register whose fan-out is traced")
    parser.add_argument("--register", action="append", default=[], help="register it may reach")
    parser.add_argument("--pin", action="append", default=[], help="cell pin it must reach")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    platform_dir = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

    lines = [f"source {args.source}, RTL from {args.rtl}"]
    try:
        netlist, top = elaborate(args.rtl, work, platform_dir)
        registers, pins, ports = cone(netlist, top, args.source)
    except CannotRun as error:
        lines.append(f"gate_cone: FAIL, cannot run: {error}")
        Path(args.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 2

    allowed = set(args.register) | {args.source}
    misses = []
    for register in sorted(registers):
        verdict = "allowed" if register in allowed else "NOT ALLOWED"
        lines.append(f"register  {register:40s} {verdict}")
        if register not in allowed:
            misses.append(f"register {register}")
    for pin in sorted(pins):
        verdict = "allowed" if pin in args.pin else "NOT ALLOWED"
        lines.append(f"pin       {pin:40s} {verdict}")
        if pin not in args.pin:
            misses.append(f"pin {pin}")
    for port in sorted(ports):
        lines.append(f"port      {port:40s} NOT ALLOWED")
        misses.append(f"port {port}")
    for pin in args.pin:
        if pin not in pins:
            lines.append(f"pin       {pin:40s} NOT REACHED")
            misses.append(f"pin {pin} not reached")

    if misses:
        lines.append(f"gate_cone: FAIL, {len(misses)} unexpected: {', '.join(misses)}")
    else:
        lines.append(f"gate_cone: PASS, {len(registers)} registers and {len(pins)} pin reached, "
                     f"all listed")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

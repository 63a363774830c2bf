#!/usr/bin/env python3
# ============================================================================
# eco_cone.py : fan-in cones of changed pins as a layout patch
# ============================================================================

import argparse
import fnmatch
import gzip
import re
import sys
from pathlib import Path


class NetlistError(Exception):
    pass


# ============================================================================
# Cell pins
# ============================================================================

def pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return directions


# ============================================================================
# Netlist
# ============================================================================

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule", text, re.S)
    if not match:
        raise NetlistError(f"{path}: no module {top}")
    body = match.group(1)
    instances = {}
    assigns = []
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("("):
            continue
        word = statement.split()[0]
        if word in ("input", "output", "inout"):
            for name in re.sub(r"\[[^]]*\]", "", statement[len(word):]).split(","):
                ports[unescape(name)] = word
            continue
        if word in ("wire", "reg", "supply0", "supply1"):
            continue
        if word == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((left.strip(), right.strip()))
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise NetlistError(f"{path}: statement not read: {statement[:80]}")
        master, name, pins_text = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins_text):
            pins[pin] = net.strip()
        instances[unescape(name)] = (master, pins)
    return instances, assigns, ports


def net_key(net):
    # escaped names end at white space, so the key is the bare identifier
    return unescape(net).replace(" ", "")


# ============================================================================
# Cones
# ============================================================================

def trace_cones(instances, assigns, directions, endpoints, stop_patterns):
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise NetlistError(f"no pin directions for cell {master} ({name})")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT" and net:
                drivers[net_key(net)] = (name, pin)
    aliases = {net_key(left): net_key(right) for left, right in assigns}

    cone = []
    seen = set()
    boundary = {}
    stack = []
    for endpoint in endpoints:
        name, pin = endpoint.rsplit("/", 1)
        if name not in instances:
            raise NetlistError(f"endpoint {endpoint}: no such instance in the new netlist")
        master, pins = instances[name]
        if pin not in pins:
            raise NetlistError(f"endpoint {endpoint}: pin not connected in the new netlist")
        stack.append(net_key(pins[pin]))

    visited_nets = set()
    while stack:
        net = stack.pop()
        while net in aliases:
            net = aliases[net]
        if net in visited_nets:
            continue
        visited_nets.add(net)
        if re.fullmatch(r"\d*'[bh][01x]+|[01]'b[01]", net):
            raise NetlistError(f"constant {net} in a cone; tie cells are not handled")
        if net not in drivers:
            boundary[net] = ("port", net, None)
            continue
        name, pin = drivers[net]
        master, pins = instances[name]
        if any(fnmatch.fnmatch(master, pattern) for pattern in stop_patterns):
            boundary[net] = ("register", name, pin)
            continue
        if name in seen:
            continue
        seen.add(name)
        cone.append(name)
        for in_pin, in_net in pins.items():
            if directions[master].get(in_pin) == "INPUT" and in_net:
                stack.append(net_key(in_net))
    return cone, boundary


# ============================================================================
# Patch
# ============================================================================

def tcl_word(text):
    return "{" + text + "}"


def write_patch(out, instances, cone, boundary, endpoints, directions, prefix, aliases):
    lines = [
        "# generated by scripts/eco_cone.py from the resynthesized netlist; do not edit",
        "set eco_block [ord::get_db_block]",
        "set eco_db [ord::get_db]",
        "set eco_new_insts {}",
        "set eco_new_nets {}",
        "set eco_old_nets {}",
        "set eco_touched_nets {}",
        "",
        "# ---- cone inputs: nets of existing registers and ports",
    ]
    net_var = {}
    for index, (net, (kind, name, pin)) in enumerate(sorted(boundary.items())):
        var = f"in{index}"
        net_var[net] = var
        if kind == "register":
            lines.append(f"set {var} [eco_pin_net {tcl_word(name)} {pin}]")
        else:
            lines.append(f"set {var} [eco_port_net {tcl_word(name)}]")
        lines.append(f"lappend eco_touched_nets [${var} getName]")

    lines.append("")
    lines.append("# ---- nets inside the cones")
    inner = set()
    for name in cone:
        master, pins = instances[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT" and net:
                inner.add(net_key(net))
    for index, net in enumerate(sorted(inner)):
        var = f"net{index}"
        net_var[net] = var
        lines.append(f"set {var} [odb::dbNet_create $eco_block {prefix}net{index}]")
        lines.append(f"lappend eco_new_nets {prefix}net{index}")

    lines.append("")
    lines.append("# ---- cells of the cones")
    for index, name in enumerate(cone):
        master, pins = instances[name]
        lines.append(f"# {name}")
        lines.append(f"set cell [eco_new_cell {master} {prefix}cell{index}]")
        for pin, net in sorted(pins.items()):
            if not net:
                continue
            key = net_key(net)
            while key in aliases:
                key = aliases[key]
            if key not in net_var:
                raise NetlistError(f"{name}/{pin}: net {key} is neither in the cone nor at its inputs")
            lines.append(f"[$cell findITerm {pin}] connect ${net_var[key]}")

    lines.append("")
    lines.append("# ---- changed pins onto their new cones")
    for endpoint, net in endpoints:
        name, pin = endpoint.rsplit("/", 1)
        key = net
        while key in aliases:
            key = aliases[key]
        lines.append(f"eco_move_pin {tcl_word(name)} {pin} ${net_var[key]}")
    Path(out).write_text("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--endpoint", action="append", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stop", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"cones of {len(args.endpoint)} changed pins in {args.netlist}"]
    try:
        directions = pin_directions(args.lef)
        instances, assigns, ports = read_netlist(args.netlist, args.top)
        aliases = {net_key(left): net_key(right) for left, right in assigns}
        cone, boundary = trace_cones(instances, assigns, directions, args.endpoint, args.stop)
        endpoint_nets = []
        for endpoint in args.endpoint:
            name, pin = endpoint.rsplit("/", 1)
            endpoint_nets.append((endpoint, net_key(instances[name][1][pin])))
        write_patch(args.patch, instances, cone, boundary, endpoint_nets, directions,
                    args.prefix, aliases)
    except (NetlistError, OSError, ValueError) as fault:
        lines.append(f"FAIL: {fault}")
        Path(args.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1

    lines.append(f"endpoints: {', '.join(args.endpoint)}")
    lines.append(f"cells: {len(cone)}")
    for name in cone:
        master, pins = instances[name]
        lines.append(f"  {master:28s} {name}")
    lines.append(f"inputs: {len(boundary)}")
    for net, (kind, name, pin) in sorted(boundary.items()):
        lines.append(f"  {kind:9s} {name}" + (f"/{pin}" if pin else ""))
    lines.append(f"patch: {args.patch}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

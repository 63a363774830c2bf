#!/usr/bin/env python3
# ============================================================================
# alphabet_misses.py : release 1.3's errors log against the alphabet list
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import huf_model as model

# ERROR register bits
REJECTED = 0x1
TREE     = 0x2
STREAM   = 0x4
AXI      = 0x8

MISS = re.compile(r"check: block (\d+) beat \d+ has count (\d+) last 1 error 0, "
                  r"expected count (\d+) last 1 error 1$")
TOTAL = re.compile(r"errors: ERROR 0x([0-9a-f]{8}), expected tree, stream and axi$")
NEITHER = re.compile(r"errors descriptor (\d+): block in error, ERROR 0x([0-9a-f]{8}) has neither tree nor stream$")
CAUSES = re.compile(r"errors descriptor (\d+): ERROR 0x([0-9a-f]{8}), the model gives tree (\d) and stream (\d)$")
BLOCK = re.compile(r"errors descriptor (\d+): ERROR_BLOCK \d+, expected (\d+)$")
REPORTED = re.compile(r"^%?(error|fatal)\b", re.IGNORECASE)
LOCATION = re.compile(r"^(ERROR|FATAL): \S+:\d+: ")


def passes_of(blocks):
    """Blocks leave in descriptor order, so a pass ends where the number falls."""
    runs = []
    for block in blocks:
        if not runs or block <= runs[-1][-1]:
            runs.append([])
        runs[-1].append(block)
    return runs


def main():
    parser = argparse.ArgumentParser(
        description="Hold the errors test's log on release 1.3's RTL to the blocks that the "
                    "alphabet rule alone puts in error.")
    parser.add_argument("log")
    parser.add_argument("cases", help="the errors case folder (alphabet.hex, causes.hex)")
    arguments = parser.parse_args()

    listed = model.read_hex(os.path.join(arguments.cases, "alphabet.hex"))
    causes = model.read_hex(os.path.join(arguments.cases, "causes.hex"))
    faults = []
    if not listed:
        faults.append("alphabet.hex lists no block")
    if listed != sorted(set(listed)) or any(block >= len(causes) for block in listed):
        faults.append("alphabet.hex is not an ascending list of the case's blocks")
        listed = []
    faults += [f"block {block} is listed but has no tree cause in causes.hex"
               for block in listed if not causes[block] & TREE]

    # ERROR after the first pass and after each listed block alone, with the
    # rule's tree cause taken away
    total = 0
    for block, bits in enumerate(causes):
        if block not in listed:
            total |= bits
    wanted = TREE | STREAM | AXI | (total & REJECTED)
    alone = {block: causes[block] & ~TREE for block in listed}

    misses = []
    totals = []
    neither = []
    seen_causes = []
    with open(arguments.log, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not REPORTED.match(text) and "check:" not in text:
                continue
            message = LOCATION.sub("", text)
            if text.startswith("ERROR: ") and message != text:
                match = MISS.match(message)
                if match and match.group(2) == match.group(3):
                    misses.append(int(match.group(1)))
                    continue
                match = TOTAL.match(message)
                if match:
                    totals.append(int(match.group(1), 16))
                    continue
                match = NEITHER.match(message)
                if match:
                    block = int(match.group(1))
                    if block in alone and int(match.group(2), 16) == alone[block]:
                        neither.append(block)
                        continue
                match = CAUSES.match(message)
                if match:
                    block = int(match.group(1))
                    model_bits = int(match.group(3)) * TREE | int(match.group(4)) * STREAM
                    if (block in alone and int(match.group(2), 16) == alone[block]
                            and model_bits == causes[block] & (TREE | STREAM)):
                        seen_causes.append(block)
                        continue
                match = BLOCK.match(message)
                if match and int(match.group(1)) in alone and match.group(1) == match.group(2):
                    continue
            faults.append(f"line {number} follows from no listed miss: {message}")

    # misses on the literal port, pass by pass
    runs = passes_of(misses)
    for index, run in enumerate(runs, 1):
        extra = sorted(set(run) - set(listed))
        absent = sorted(set(listed) - set(run))
        state = "as listed" if not (extra or absent) else "DIFFERS"
        print(f"pass {index}: {len(run)} blocks without lit_error, {state}")
        if extra:
            faults.append(f"pass {index}: blocks {extra} missed but not listed")
        if absent:
            faults.append(f"pass {index}: listed blocks {absent} not missed")
    if len(runs) != 2:
        faults.append(f"{len(runs)} passes with misses in the log, expected 2")

    # ERROR register complaints
    if total == wanted:
        if totals:
            faults.append(f"first pass: ERROR complaint although the unlisted blocks set 0x{total:08x}")
    elif totals != [total]:
        shown = ", ".join(f"0x{value:08x}" for value in totals) or "none"
        faults.append(f"first pass: ERROR complaint {shown}, expected 0x{total:08x} once")
    expected_neither = [block for block in listed if not alone[block] & (TREE | STREAM)]
    if sorted(neither) != expected_neither:
        faults.append(f"one by one: 'neither tree nor stream' for {sorted(neither)}, expected {expected_neither}")
    if sorted(seen_causes) != listed:
        faults.append(f"one by one: ERROR without its tree cause for {sorted(seen_causes)}, expected {listed}")

    print(f"listed blocks: {' '.join(str(block) for block in listed)}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"alphabet_misses: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

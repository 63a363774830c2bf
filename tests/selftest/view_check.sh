#!/usr/bin/env bash
# ============================================================================
# view_check.sh : bad views that the view check must refuse
# ============================================================================

set -u

build=${1:-build}
level=huf_partition
work=${VIEW_SELFTEST_DIR:-build/selftest/view_check}
make_command=${VIEW_MAKE:-make}
final=$build/$level/final
lef=$final/$level.lef
lib=$final/${level}_slow.lib

rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# $1 case name, $2 exit code wanted, $3 text the report must hold, rest: arguments
expect() {
    local name=$1 wanted=$2 text=$3
    shift 3
    python3 scripts/view_check.py --level $level --build "$build" --corners slow \
        --make "$make_command" --out "$work/$name" "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -eq "$wanted" ] && grep -q -- "$text" "$work/$name/view_check.txt"; then
        echo "pass $name: exit $status, $(grep -m1 -- "$text" "$work/$name/view_check.txt")"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, not $wanted with '$text' in $work/$name/view_check.txt"
        failed=$((failed + 1))
    fi
}

# ============================================================================
# Good views, with one timing session of the slow corner
# ============================================================================

# The bad cases below read this session's port timing, so that each runs in
# seconds.
expect good 0 "^view_check: $level PASS"
sessions=$work/good/view_check

# ============================================================================
# Abstract
# ============================================================================

# lw_valid moved from M5 to M6, and cmd_valid left out
awk '/^  PIN lw_valid$/ { pin = 1 } pin && /LAYER M5/ { sub(/M5/, "M6"); pin = 0 } { print }' "$lef" > "$work/layer.lef"
expect wrong_layer 1 "^FAIL pin lw_valid is on M6 in the LEF and on M5" --sessions "$sessions" --lef "$work/layer.lef"

awk '/^  PIN cmd_valid$/ { skip = 1 } !skip { print } /^  END cmd_valid$/ { skip = 0 }' "$lef" > "$work/removed.lef"
expect removed_pin 1 "^FAIL pin cmd_valid is in the DEF but not in the LEF" --sessions "$sessions" --lef "$work/removed.lef"

# rst_n moved 2 um into the die, off the south edge
awk '/^  PIN rst_n$/ { pin = 1 }
     pin && /^ *RECT / { $3 += 2; $5 += 2; print "        " $0; pin = 0; next }
     { print }' "$lef" > "$work/inside.lef"
expect off_edge 1 "^FAIL pin rst_n touches 0 die edges" --sessions "$sessions" --lef "$work/inside.lef"

# ============================================================================
# Timing views
# ============================================================================

# $1 pin, $2 timing type, $3 shift in ps or "drop", $4 output file: every
# value of the pin's arcs of that type moved by the shift, or the arcs left out
change_arc() {
    python3 - "$lib" "$@" <<'LIBERTY'
import re
import sys

source, pin, kind, change, target = sys.argv[1:6]
lines = open(source).read().split("\n")
output = []
inside = False
index = 0
while index < len(lines):
    line = lines[index]
    if line.strip() == f'pin("{pin}") {{':
        inside = True
    elif inside and line == "    }":
        inside = False
    if inside and line.strip() == "timing() {":
        end = index
        while lines[end] != "      }":
            end += 1
        group = lines[index:end + 1]
        if any(f"timing_type : {kind};" in text for text in group):
            if change == "drop":
                index = end + 1
                continue
            shift = float(change)
            group = [re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + shift:.2f}", text)
                     if text.startswith(" ") and '"' in text and "(" not in text.split('"')[0].replace("values(", "")
                     else text for text in group]
        output += group
        index = end + 1
        continue
    output.append(line)
    index += 1
open(target, "w").write("\n".join(output))
LIBERTY
}

change_arc cmd_error setup_rising 50 "$work/setup.lib"
expect setup_arc 1 "^FAIL slow signoff: cmd_error setup at clk" --sessions "$sessions" --lib "slow=$work/setup.lib"

change_arc lw_valid rising_edge 50 "$work/output.lib"
expect output_arc 1 "^FAIL slow signoff: lw_valid clock-to-output late" --sessions "$sessions" --lib "slow=$work/output.lib"

change_arc clk max_clock_tree_path -50 "$work/tree.lib"
expect clock_tree 1 "^FAIL slow signoff: clk clock tree late rise" --sessions "$sessions" --lib "slow=$work/tree.lib"

# cmd_valid loses its hold arc
change_arc cmd_valid hold_rising drop "$work/hold.lib"
expect missing_arc 1 "^FAIL slow signoff: cmd_valid: the level has a hold figure" --sessions "$sessions" --lib "slow=$work/hold.lib"

# ============================================================================
# Inputs that leave the check unable to run
# ============================================================================

expect missing_lef 1 "^FAIL missing LEF" --sessions "$sessions" --lef "$work/absent.lef"
mkdir -p "$work/other/slow"
sed "1s|\t[^\t]*\.v\t|\t$work/other.v\t|" "$sessions/slow/ports.tsv" > "$work/other/slow/ports.tsv"
expect other_session 1 "^FAIL slow: .* was measured on" --sessions "$work/other"
expect no_session 1 "^FAIL slow: no session table" --sessions "$work/absent"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

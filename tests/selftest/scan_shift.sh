#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift check must fail on broken chains
# ============================================================================

set -u

netlist=${1:-build/huf_partition/final/huf_partition.v}
out=${SELFTEST_OUT:-build/selftest/scan_shift}
make_command=${MAKE:-make}
status=0

mkdir -p "$out"
out=$(realpath "$out")

if [ ! -f "$netlist" ]; then
    echo "selftest scan_shift: FAIL (no netlist $netlist)"
    exit 1
fi

# ============================================================================
# Cases
# ============================================================================

# $1 case name, $2 netlist, $3 expected result (PASS or FAIL), $4 text the
# report must hold
expect() {
    local name=$1 candidate=$2 result=$3 expected=$4
    local report=$out/$name/scan_shift.txt
    rm -rf "$out/$name"
    $make_command --no-print-directory scan-shift-huf_partition \
        SCAN_NETLIST_huf_partition="$candidate" SCAN_CHECKS_huf_partition="$out/$name" \
        > "$out/$name.log" 2>&1
    local code=$?
    if [ "$result" = FAIL ] && [ $code -eq 0 ]; then
        echo "selftest scan_shift $name: FAIL (the check passed)"
        status=1
    elif [ "$result" = PASS ] && [ $code -ne 0 ]; then
        echo "selftest scan_shift $name: FAIL (the check failed on a good netlist)"
        status=1
    elif ! tail -1 "$report" 2>/dev/null | grep -q "^result *$result$"; then
        echo "selftest scan_shift $name: FAIL (no $result result in $report)"
        status=1
    elif ! grep -q "$expected" "$report"; then
        echo "selftest scan_shift $name: FAIL (report lacks '$expected')"
        status=1
    else
        echo "selftest scan_shift $name: PASS (exit $code, result $result as expected)"
        grep -E '^(miss:|trace  |simulation  |bits checked)' "$report" | head -6 | sed 's/^/    /'
    fi
}

# Edits a copy of the netlist: swap SI of two flops two links apart, which
# closes a loop, or tie one SI low, or tie the scan enable of every clock
# gate low, which leaves the chain intact and the gates closed.
mutate() {
    python3 - "$netlist" "$1" "$2" <<'EOF'
import re
import sys

source, change, target = sys.argv[1:]
text = open(source).read()
flop = re.compile(r"(SDFH\w+)\s+(\S+)\s*\((.*?)\);", re.S)
flops = {match.group(2): match for match in flop.finditer(text)}
pins = {name: dict(re.findall(r"\.(\w+)\((.*?)\)", match.group(3), re.S)) for name, match in flops.items()}
by_qn = {pin["QN"]: name for name, pin in pins.items()}
by_si = {pin["SI"]: name for name, pin in pins.items()}

def follower(name):
    return by_si.get(pins[name]["QN"])

first = next(name for name in pins
             if pins[name]["SI"] in by_qn and follower(name) and follower(follower(name)))
second = follower(first)
third = follower(second)
edits = {}
if change == "swapped":
    edits[first] = (pins[first]["SI"], pins[third]["SI"])
    edits[third] = (pins[third]["SI"], pins[first]["SI"])
    print(f"SI of {first} and {third} swapped")
elif change == "tied":
    edits[second] = (pins[second]["SI"], "1'b0")
    print(f"SI of {second} tied low")

pieces = []
last = 0
for name, (old, new) in sorted(edits.items(), key=lambda item: flops[item[0]].start()):
    match = flops[name]
    body = match.group(0).replace(f".SI({old})", f".SI({new})")
    pieces += [text[last:match.start()], body]
    last = match.end()
if change == "gates":
    gate = re.compile(r"(ICG\w+\s+\S+\s*\(.*?)\.SE\([^()]*\)", re.S)
    rest, count = gate.subn(r"\1.SE(1'b0)", text)
    print(f"SE of {count} clock gates tied low")
    open(target, "w").write(rest)
else:
    pieces.append(text[last:])
    open(target, "w").write("".join(pieces))
EOF
}

expect good "$netlist" PASS 'simulation   PASS'

mutate swapped "$out/swapped.v" && expect swapped "$out/swapped.v" FAIL 'loops back\|flops, listed'

mutate tied "$out/tied.v" && expect tied "$out/tied.v" FAIL 'reaches no scan input'

mutate gates "$out/gates.v" && expect gates "$out/gates.v" FAIL 'misses, first at cycle'

expect missing "$out/none.v" FAIL 'missing file'

exit $status

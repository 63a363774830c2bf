#!/usr/bin/env bash
# ============================================================================
# equiv.sh : equivalence check must fail on a changed netlist
# ============================================================================

set -u

netlist=${1:-build/huf_partition/final/huf_partition.v}
out=${SELFTEST_OUT:-build/selftest/equiv}
make_command=${MAKE:-make}
status=0

mkdir -p "$out"
out=$(realpath "$out")

# ============================================================================
# Cases
# ============================================================================

# $1 case name, $2 netlist to prove, $3 text the report must hold, then
# further make settings
expect_failure() {
    local name=$1 candidate=$2 expected=$3
    shift 3
    local report=$out/$name/huf_partition/checks/equiv.txt
    rm -rf "$out/$name"
    if $make_command --no-print-directory equiv-huf_partition \
        huf_partition_EQUIV_NETLIST="$candidate" EQUIV_OUT="$out/$name" "$@" > "$out/$name.log" 2>&1; then
        echo "selftest equiv $name: FAIL (the check passed)"
        status=1
    elif ! head -1 "$report" 2>/dev/null | grep -q ': FAIL$'; then
        echo "selftest equiv $name: FAIL (no FAIL report in $report)"
        status=1
    elif ! grep -q "$expected" "$report"; then
        echo "selftest equiv $name: FAIL (report lacks '$expected')"
        status=1
    else
        echo "selftest equiv $name: PASS (the check failed as expected)"
        grep -E '^(verdict|differences|error) ' "$report" | sed 's/^/    /'
    fi
}

# one AND gate turned into an OR
if [ ! -f "$netlist" ]; then
    echo "selftest equiv: FAIL (no netlist $netlist)"
    exit 1
fi
swapped=$out/swapped.v
gate=$(awk '/^ *AND2x2_ASAP7_75t_R / { print $2; exit }' "$netlist")
if [ -z "$gate" ]; then
    echo "selftest equiv: FAIL (no AND2x2 gate to swap in $netlist)"
    exit 1
fi
awk -v gate="$gate" '$1 == "AND2x2_ASAP7_75t_R" && $2 == gate { sub(/AND2x2_ASAP7_75t_R/, "OR2x2_ASAP7_75t_R") } { print }' \
    "$netlist" > "$swapped"
echo "selftest equiv: gate $gate changed from AND2x2 to OR2x2 in $swapped"
expect_failure swapped "$swapped" 'exit 1, not equivalent'

# good netlist, proof cut short: no answer is a failure
expect_failure budget "$netlist" 'exit 2, no answer' EQUIV_WALL_S=2

# missing netlist
expect_failure missing "$out/none.v" 'missing input'

exit $status

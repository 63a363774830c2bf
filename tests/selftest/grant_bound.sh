#!/usr/bin/env bash
# ============================================================================
# grant_bound.sh : self-test of the arbiter's one-grant proof
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

build=${1:-build}
work=$build/grant_bound_selftest
rm -rf "$work"
mkdir -p "$work/rtl" "$work/tests/formal"

# The last lane granted whether or not an earlier lane was, as sign-off
# mutant 96 does for one lane
old="        if (enable && !granted && request[lane] &&"
new="        if (enable && (!granted || lane == LANES - 1) && request[lane] &&"
cp rtl/huf_pkg.sv "$work/rtl/"
awk -v old="$old" -v new="$new" '$0 == old { $0 = new } { print }' rtl/huf_round_robin.sv \
    > "$work/rtl/huf_round_robin.sv"
if [ "$(diff rtl/huf_round_robin.sv "$work/rtl/huf_round_robin.sv" | grep -c '^<')" != 1 ]; then
    echo "FAIL: the grant condition is not a single line of rtl/huf_round_robin.sv"
    exit 1
fi
cp tests/formal/huf_round_robin_bound.sv tests/formal/huf_round_robin_bound.sby "$work/tests/formal/"

( cd "$work" && timeout 600 sby -f -d run tests/formal/huf_round_robin_bound.sby ) > "$work/sby.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q 'DONE (FAIL' "$work/sby.log" && grep -q 'Assert failed' "$work/sby.log"; then
    echo "pass: second grant seen, $(grep -m1 -o 'Assert failed.*' "$work/sby.log")"
else
    echo "FAIL: exit $status, no failed assertion in $work/sby.log"
    exit 1
fi

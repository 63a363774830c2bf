#!/usr/bin/env bash
# ============================================================================
# formal_long.sh : self-test of the weight-pass proof
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

build=${1:-build}
work=$build/formal_long_selftest
rm -rf "$work"
mkdir -p "$work/tests/formal/long"

# Responses that no request asked for
awk '$0 == "    if (started && rst_n && wd_rsp_valid)" { skip = 2 }
     skip > 0 { skip--; next }
     { print }' tests/formal/long/huf_weight_pass.sv > "$work/tests/formal/long/huf_weight_pass.sv"
if [ "$(diff tests/formal/long/huf_weight_pass.sv "$work/tests/formal/long/huf_weight_pass.sv" | grep -c '^<')" != 2 ]; then
    echo "FAIL: the response assumption is not two lines of tests/formal/long/huf_weight_pass.sv"
    exit 1
fi
cp tests/formal/long/huf_weight_pass.sby "$work/tests/formal/long/"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"

( cd "$work" && timeout 600 sby -f -d run tests/formal/long/huf_weight_pass.sby ) > "$work/sby.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q 'DONE (FAIL' "$work/sby.log" && grep -q 'failed assertion' "$work/sby.log"; then
    echo "pass: unasked responses seen, $(grep -m1 -o 'failed assertion.*' "$work/sby.log")"
else
    echo "FAIL: exit $status, no failed assertion in $work/sby.log"
    exit 1
fi

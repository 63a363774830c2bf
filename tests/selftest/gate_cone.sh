#!/usr/bin/env bash
# ============================================================================
# gate_cone.sh : self-test of the gate-enable fan-out check
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

build=${1:-build}
work=$build/gate_cone_selftest
rm -rf "$work"
mkdir -p "$work"

# bad_rtl NAME FILE OLD NEW: an RTL copy in which exactly one line changed
bad_rtl() {
    local name=$1 file=$2 old=$3 new=$4
    mkdir -p "$work/$name/rtl"
    cp rtl/*.sv "$work/$name/rtl/"
    awk -v old="$old" -v new="$new" '$0 == old { $0 = new } { print }' \
        "rtl/$file" > "$work/$name/rtl/$file"
    if [ "$(diff "rtl/$file" "$work/$name/rtl/$file" | grep -c '^<')" != 1 ]; then
        echo "FAIL: '$old' is not a single line of rtl/$file"
        exit 1
    fi
}

# Outstanding-read count that also reaches the busy status
bad_rtl busy moguer_huf.sv "    .status_busy    (status_busy)," "    .status_busy    (status_busy | fetch_active),"
make --no-print-directory gate-cone GATE_CONE_RTL="$work/busy/rtl" GATE_CONE_WORK="$work/busy" \
    > "$work/busy.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^port      s_axil_rdata .*NOT ALLOWED' "$work/busy.txt" \
        && grep -q '^gate_cone: FAIL' "$work/busy.txt"; then
    echo "pass: busy status seen, $(grep -m1 '^gate_cone: FAIL' "$work/busy.txt")"
else
    echo "FAIL: exit $status, the read data port not named in $work/busy.txt"
    exit 1
fi

#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : self-test of the four-state reset check
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

build=${1:-build}
work=$build/xcheck_selftest
passed=0
failed=0

# bad_rtl NAME FILE LINE: an RTL copy in which exactly one reset line is gone
bad_rtl() {
    local name=$1 file=$2 line=$3
    mkdir -p "$work/$name/rtl"
    cp rtl/*.sv "$work/$name/rtl/"
    grep -vxF "$line" "rtl/$file" > "$work/$name/rtl/$file"
    if [ "$(diff "rtl/$file" "$work/$name/rtl/$file" | grep -c '^<')" != 1 ]; then
        echo "FAIL: '$line' is not a single line of rtl/$file"
        exit 1
    fi
}

# expect CODE PATTERN LOG STATUS: the check must exit with CODE and print PATTERN
expect() {
    local code=$1 pattern=$2 log=$3 actual=$4
    if [ "$actual" = "$code" ] && grep -q "$pattern" "$log"; then
        echo "pass: exit $actual and '$pattern' in $log"
        passed=$((passed + 1))
    else
        echo "FAIL: exit $actual in $log, expected $code and '$pattern'"
        failed=$((failed + 1))
    fi
}

rm -rf "$work"

# ============================================================================
# Partition: lane read counter without its reset
# ============================================================================

bad_rtl counter huf_lane.sv "      outstanding  <= '0;"
python3 scripts/xcheck.py --build "$work/counter" --rtl-dir "$work/counter/rtl" \
    --level huf_partition --view rtl > "$work/counter.log" 2>&1
expect 1 '^XCHECK FAIL sts_idle\[0\] unknown at' "$work/counter.log" $?

# ============================================================================
# Top: read request slots without their reset
# ============================================================================

bad_rtl slots huf_fetch.sv "      ar_slot_valid <= '0;"
python3 scripts/xcheck.py --build "$work/slots" --rtl-dir "$work/slots/rtl" \
    --level moguer_huf --view rtl > "$work/slots.log" 2>&1
expect 1 '^XCHECK FAIL m_axi_arvalid unknown at' "$work/slots.log" $?

# ============================================================================
# Partition netlist: sts_idle[0] pin register with its D input open
# ============================================================================

netlist=$build/huf_partition/final/huf_partition.v
mkdir -p "$work/open"
awk 'index($0, "\\u_io.sts_idle[0]$") { armed = 1 }
     armed && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D()"); armed = 0 }
     { print }' "$netlist" > "$work/open/huf_partition.v"
if [ "$(diff "$netlist" "$work/open/huf_partition.v" | grep -c '^<')" != 1 ]; then
    echo "FAIL: the sts_idle[0] pin register was not found in $netlist"
    exit 1
fi
python3 scripts/xcheck.py --build "$work/open" --level huf_partition --view netlist \
    --netlist "$work/open/huf_partition.v" > "$work/open.log" 2>&1
expect 1 '^XCHECK FAIL sts_idle\[0\] unknown at' "$work/open.log" $?

# ============================================================================
# Netlist that does not exist
# ============================================================================

python3 scripts/xcheck.py --build "$work/missing" --level huf_partition --view netlist \
    --netlist "$work/missing/huf_partition.v" > "$work/missing.log" 2>&1
expect 2 '^cannot run: missing file' "$work/missing.log" $?

echo "xcheck self-test: $passed passed, $failed failed"
[ $failed = 0 ]

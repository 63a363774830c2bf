#!/bin/sh
# ============================================================================
# alphabet_misses.sh : the alphabet miss check fails on bad inputs
# ============================================================================

cd "$(dirname "$0")/../.." || exit 2
work=${SELFTEST_DIR:-build/selftest}/alphabet_misses
log=${BUILD:-build}/fse_symbol_test/frozen.log
cases=eco/cases/errors
rm -rf "$work"
mkdir -p "$work"

# The check's own run writes the log that is spoiled here.
if [ ! -s "$log" ]; then
    echo "alphabet_misses selftest: FAIL (no $log, run make fse-symbol-test first)"
    exit 1
fi
misses=0

# $1 name, $2 exit code wanted, $3 log, $4 case folder
expect() {
    python3 scripts/alphabet_misses.py "$3" "$4" > "$work/$1.txt" 2>&1
    got=$?
    if [ "$got" -eq "$2" ]; then
        echo "alphabet_misses selftest: $1 exits $got as expected: $(tail -1 "$work/$1.txt")"
    else
        echo "alphabet_misses selftest: $1 exits $got, not $2"
        cat "$work/$1.txt"
        misses=$((misses + 1))
    fi
}

# Case folder without the first listed block after block 0
mkdir -p "$work/short_list"
cp "$cases"/*.hex "$work/short_list/"
awk 'NR == 3 { next } { print }' "$cases/alphabet.hex" > "$work/short_list/alphabet.hex"

# Case folder without its list
mkdir -p "$work/no_list"
cp "$cases"/*.hex "$work/no_list/"
rm -f "$work/no_list/alphabet.hex"

# A data mismatch on a block that the rule leaves correct
sed '0,/check: block 0 beat/s//check: block 2 beat 0 has data 00 expected 01\n&/' "$log" > "$work/mismatch.log"

# A log cut in the first pass
head -n "$(($(grep -n 'check: block' "$log" | sed -n 10p | cut -d: -f1)))" "$log" > "$work/cut.log"

# A watchdog stop
sed 's/^BENCH FAIL$/ERROR: tb\/moguer_huf_tb.sv:922: watchdog: test errors still running after 200000 cycles\n&/' \
    "$log" > "$work/watchdog.log"

expect good       0 "$log"               "$cases"
expect short_list 1 "$log"               "$work/short_list"
expect no_list    1 "$log"               "$work/no_list"
expect mismatch   1 "$work/mismatch.log" "$cases"
expect cut        1 "$work/cut.log"      "$cases"
expect watchdog   1 "$work/watchdog.log" "$cases"

if [ "$misses" -ne 0 ]; then
    echo "alphabet_misses selftest: FAIL, $misses cases did not end as expected"
    exit 1
fi
echo "alphabet_misses selftest: PASS, every bad input failed the check"

#!/usr/bin/env bash
# ============================================================================
# gating_lockstep.sh : self-test of the gating lockstep check
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

build=${1:-build}
work=$build/gating_lockstep_selftest
passed=0
failed=0

# first_cycle LOG: cycle of the first mismatch that the check printed
first_cycle() {
    sed -n 's/^LOCKSTEP FAIL cycle \([0-9]*\) \(port\|gate\|command\) .*/\1/p' "$1" | head -1
}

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

rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# RTL as it is
# ============================================================================

# A planted fault must show before any mismatch of the RTL itself, so that
# the check is seen to catch the fault and not an older difference.
python3 scripts/gating_lockstep.py --build "$work/as_is" --open-aligner > "$work/as_is.log" 2>&1
status=$?
case $status in
    0) baseline=-1 ;;
    1) baseline=$(first_cycle "$work/as_is.log") ;;
    *) echo "FAIL: the check cannot run on the RTL as it is (exit $status, $work/as_is.log)"
       exit 1 ;;
esac
if [ "$baseline" = -1 ]; then
    echo "RTL as it is: no mismatch"
else
    echo "RTL as it is: first mismatch at cycle $baseline"
fi

# expect_fault NAME: exit 1, with the first mismatch ahead of the RTL's own
expect_fault() {
    local name=$1 status=$2 log=$work/$1.log cycle
    cycle=$(first_cycle "$log")
    if [ "$status" = 1 ] && [ -n "$cycle" ] && { [ "$baseline" = -1 ] || [ "$cycle" -lt "$baseline" ]; }; then
        echo "pass: $name seen, $(grep -m1 '^LOCKSTEP FAIL' "$log")"
        passed=$((passed + 1))
    else
        echo "FAIL: $name not seen ahead of the RTL's own mismatch (exit $status, first mismatch '${cycle:-none}', $log)"
        failed=$((failed + 1))
    fi
}

# ============================================================================
# Core gate without the descriptor intake term
# ============================================================================

bad_rtl intake moguer_huf.sv "  assign core_active = intake_active" "  assign core_active = 1'b0"
python3 scripts/gating_lockstep.py --build "$work/intake" --rtl-dir "$work/intake/rtl" --open-aligner \
    > "$work/intake.log" 2>&1
expect_fault intake $?

# ============================================================================
# Lane gate without the arriving command term
# ============================================================================

bad_rtl command huf_lane.sv \
    "      gate_en <= gate_hold | busy | cmd_valid | cmd_arriving | tbl_arriving;" \
    "      gate_en <= gate_hold | busy | cmd_valid | tbl_arriving;"
python3 scripts/gating_lockstep.py --build "$work/command" --rtl-dir "$work/command/rtl" --open-aligner \
    > "$work/command.log" 2>&1
expect_fault command $?

# ============================================================================
# Count of outstanding reads that never returns to zero
# ============================================================================

# Both change only power, so the ports show nothing and the quiet-gate check
# must fail on them.
bad_rtl count_up huf_fetch.sv "    end else if (ar_taken && !r_accept) begin" "    end else if (ar_taken) begin"
python3 scripts/gating_lockstep.py --build "$work/count_up" --rtl-dir "$work/count_up/rtl" --open-aligner \
    > "$work/count_up.log" 2>&1
expect_fault count_up $?

bad_rtl count_term huf_fetch.sv "                      | (reads_out_q != 8'd0)" "                      | (reads_out_q != 8'd2)"
python3 scripts/gating_lockstep.py --build "$work/count_term" --rtl-dir "$work/count_term/rtl" --open-aligner \
    > "$work/count_term.log" 2>&1
expect_fault count_term $?

# ============================================================================
# Command fields that move as the boundary's valid rises
# ============================================================================

# Both copies carry the fault, so the ports agree and the command-hold
# assertion must fail on it.
bad_rtl command_move moguer_huf.sv \
    "    assign pin_cmd_addr[p]   = cmd_addr[p * ADDR_W +: ADDR_W];" \
    "    assign pin_cmd_addr[p]   = cmd_addr[p * ADDR_W +: ADDR_W] ^ ADDR_W'(cmd_valid_q);"
python3 scripts/gating_lockstep.py --build "$work/command_move" --rtl-dir "$work/command_move/rtl" --open-aligner \
    > "$work/command_move.log" 2>&1
expect_fault command_move $?

# ============================================================================
# Bench that leaves one gate of the reference copy gated
# ============================================================================

grep -v 'u_open.u_weight_dec.u_set_gate.en' tests/lockstep/huf_gating_lockstep_tb.sv \
    > "$work/unforced_tb.sv"
python3 scripts/gating_lockstep.py --build "$work/unforced" --bench "$work/unforced_tb.sv" --open-aligner \
    > "$work/unforced.log" 2>&1
status=$?
if [ $status = 2 ] && grep -q '^cannot run: clock gates not held open.*huf_weight_dec.u_set_gate' "$work/unforced.log"; then
    echo "pass: unforced gate refused, $(grep -m1 '^cannot run' "$work/unforced.log")"
    passed=$((passed + 1))
else
    echo "FAIL: exit $status in $work/unforced.log, expected 2 and the unforced set gate named"
    failed=$((failed + 1))
fi

# ============================================================================
# Aligner's gate held open on RTL without its start term
# ============================================================================

# With every gate held open, the check must see the late start of finding
# 25 on the RTL of release 1.1, whose aligner gate had no start term.
bad_rtl late_start huf_out_align.sv "    .en      (gate_en || gate_start)," "    .en      (gate_en),"
python3 scripts/gating_lockstep.py --build "$work/late_start" --rtl-dir "$work/late_start/rtl" --open-aligner \
    > "$work/late_start.log" 2>&1
status=$?
if [ $status = 1 ] && [ -n "$(first_cycle "$work/late_start.log")" ] \
    && grep -q '^gates: 10 of the 10 .*kept as they stand: none' "$work/late_start.log"; then
    echo "pass: late aligner start seen, $(grep -m1 '^LOCKSTEP FAIL' "$work/late_start.log")"
    passed=$((passed + 1))
else
    echo "FAIL: exit $status in $work/late_start.log, expected a port mismatch with every gate held open"
    failed=$((failed + 1))
fi

echo "gating lockstep self-test: $passed passed, $failed failed"
[ $failed = 0 ]

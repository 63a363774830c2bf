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

# A session table with a line cut short
mkdir -p "$work/garbled/slow"
sed '2i input\tsignoff\tcmd_valid\tclk\tsetup' "$sessions/slow/ports.tsv" > "$work/garbled/slow/ports.tsv"
expect garbled_session 1 "^FAIL slow: .*ports.tsv: line 2 unreadable" --sessions "$work/garbled"

# ============================================================================
# Pending gate
# ============================================================================

# The gate runs the partition's check on the session above with each case's
# arguments, and stands a written report in for the top's. Its row lists the
# two hold arcs of the top as layout A12 gave them, in the form of
# signoff/pending, and the written report holds them at both readings.
cat > "$work/check.sh" <<'CHECK'
folder=$1 top=$2
shift 2
status=0
python3 scripts/view_check.py --level huf_partition --build "$GATE_BUILD" --corners slow \
    --sessions "$GATE_SESSIONS" --out "$folder/huf_partition" "$@" > "$folder/huf_partition.log" 2>&1 || status=1
mkdir -p "$folder/moguer_huf"
if [ "$top" = none ]; then
    status=1
else
    cp "$top" "$folder/moguer_huf/view_check.txt"
    grep -q '^view_check: moguer_huf PASS$' "$top" || status=1
fi
exit "${GATE_EXIT:-$status}"
CHECK

# $1 corner, $2 reading, $3 port, $4 kind, $5 difference (ps): a FAIL line
# of an arc as the check writes it
arc() {
    awk -v corner="$1" -v reading="$2" -v port="$3" -v kind="$4" -v delta="$5" 'BEGIN {
        printf "FAIL %s %s: %s %s at clk: view %.2f ps (%.2f as timed), level %.2f ps, off by %+.2f ps\n",
            corner, reading, port, kind, 200 + delta, 200 + delta, 200, delta }'
}

# $1 file, $2 verdict or "none", rest: lines of the top's written report
top_report() {
    local file=$1 verdict=$2
    shift 2
    {
        echo "view_check: moguer_huf, LEF and Liberty views against the final layout and the level's own timing"
        echo
        [ $# -gt 0 ] && printf '%s\n' "$@"
        [ "$verdict" = none ] || echo "view_check: moguer_huf $verdict"
    } > "$file"
}

# $1 case, $2 exit code wanted, $3 text the gate must print, $4 pending
# file, $5 the top's report or "none", rest: the partition's arguments
gate() {
    local name=$1 wanted=$2 text=$3 pending=$4 top=$5
    shift 5
    local folder=$work/gate_$name
    rm -rf "$folder"
    mkdir -p "$folder"
    GATE_BUILD=$build GATE_SESSIONS=$sessions \
    scripts/pending_gate --pending "$pending" --report "$folder/huf_partition/view_check.txt" \
        --report "$folder/moguer_huf/view_check.txt" view_check bash "$work/check.sh" "$folder" "$top" "$@" \
        > "$folder.log" 2>&1
    local status=$?
    if [ $status -eq "$wanted" ] && grep -q -- "$text" "$folder.log"; then
        echo "pass gate_$name: exit $status, $(grep -m1 -- "$text" "$folder.log" | sed 's/^ *//')"
        passed=$((passed + 1))
    else
        echo "FAIL gate_$name: exit $status, not $wanted with '$text' in $folder.log"
        failed=$((failed + 1))
    fi
}

printf '%s\n' "view_check  {moguer_huf slow m_axi_arready hold at clk up to +5.54 ps} {moguer_huf slow m_axi_rvalid hold at clk up to +6.40 ps} two hold arcs of the top's slow view" \
    > "$work/pending"
arready=$(arc slow signoff m_axi_arready hold 5.54)
rvalid=$(arc slow signoff m_axi_rvalid hold 6.40)
listed=("$arready" "$rvalid" "$(arc slow views m_axi_arready hold 5.43)" "$(arc slow views m_axi_rvalid hold 6.28)")
top_report "$work/top_listed.txt" FAIL "${listed[@]}"
top_report "$work/top_pass.txt" PASS

# The listed miss alone passes
gate listed 0 "^pending_gate: view_check failed (exit 1) on 4 misses, each within" "$work/pending" "$work/top_listed.txt"

# The partition's failures beside the listed miss
gate removed_pin 1 "FAIL    huf_partition: pin cmd_valid is in the DEF but not in the LEF" \
    "$work/pending" "$work/top_listed.txt" --lef "$work/removed.lef"
gate moved_pin 1 "FAIL    huf_partition: pin rst_n touches 0 die edges" \
    "$work/pending" "$work/top_listed.txt" --lef "$work/inside.lef"
gate missing_lib 1 "FAIL    huf_partition: missing slow Liberty" \
    "$work/pending" "$work/top_listed.txt" --lib "slow=$work/absent.lib"
gate partition_arc 1 "FAIL    huf_partition: slow signoff: cmd_error setup at clk: .* (not listed)" \
    "$work/pending" "$work/top_listed.txt" --lib "slow=$work/setup.lib"

# The top's other failures
top_report "$work/top_third.txt" FAIL "${listed[@]}" "$(arc slow signoff m_axi_rlast hold 5.20)"
gate third_arc 1 "FAIL    moguer_huf: slow signoff: m_axi_rlast hold at clk: .* (not listed)" "$work/pending" "$work/top_third.txt"

top_report "$work/top_corner.txt" FAIL "${listed[@]}" "$(arc typical signoff m_axi_rvalid hold 5.50)"
gate other_corner 1 "FAIL    moguer_huf: typical signoff: m_axi_rvalid hold at clk: .* (not listed)" "$work/pending" "$work/top_corner.txt"

top_report "$work/top_beyond.txt" FAIL "$arready" "$(arc slow signoff m_axi_rvalid hold 6.41)"
gate beyond_figure 1 "FAIL    moguer_huf: slow signoff: m_axi_rvalid hold at clk: .* off by +6.41 ps (listed +6.40 ps)" \
    "$work/pending" "$work/top_beyond.txt"

top_report "$work/top_unsafe.txt" FAIL "$(arc slow signoff m_axi_arready hold -5.40)" "$rvalid"
gate unsafe_side 1 "FAIL    moguer_huf: slow signoff: m_axi_arready hold at clk: .* off by -5.40 ps (listed +5.54 ps)" \
    "$work/pending" "$work/top_unsafe.txt"

top_report "$work/top_crashed.txt" FAIL "FAIL slow: session exited 2: Segmentation fault"
gate crashed_session 1 "FAIL    moguer_huf: slow: session exited 2" "$work/pending" "$work/top_crashed.txt"

top_report "$work/top_truncated.txt" FAIL "${listed[@]}" "FAIL ... and 3 more"
gate unparsed_line 1 "FAIL    moguer_huf: ... and 3 more" "$work/pending" "$work/top_truncated.txt"

top_report "$work/top_cut.txt" none "${listed[@]}"
gate no_verdict 1 "no verdict line at its end" "$work/pending" "$work/top_cut.txt"
gate no_report 1 "moguer_huf/view_check.txt: missing" "$work/pending" none
GATE_EXIT=1 gate clean_reports 1 "exit 1 with no failure in the reports" "$work/pending" "$work/top_pass.txt"

# Rows that cannot pass a failure
printf '%s\n' "view_check  two hold arcs of the top's slow view" > "$work/pending_words"
gate no_figures 1 "gives no figure in braces" "$work/pending_words" "$work/top_listed.txt"
: > "$work/pending_empty"
gate not_listed 1 "does not list it" "$work/pending_empty" "$work/top_listed.txt"

# A partition arc off by about 8 ps in both readings, listed at 9 ps and at 7
change_arc cmd_valid hold_rising 8 "$work/shifted.lib"
printf '%s\n' "view_check  {huf_partition slow cmd_valid hold at clk up to +9.00 ps} one shifted hold arc" \
    > "$work/pending_partition"
gate partition_listed 0 "on 2 misses, each within" "$work/pending_partition" "$work/top_pass.txt" \
    --lib "slow=$work/shifted.lib"
sed 's/+9.00/+7.00/' "$work/pending_partition" > "$work/pending_partition_low"
gate partition_beyond 1 "FAIL    huf_partition: slow signoff: cmd_valid hold at clk: .* (listed +7.00 ps)" \
    "$work/pending_partition_low" "$work/top_pass.txt" --lib "slow=$work/shifted.lib"

# The project's own signoff/pending and a check that fails with no report
scripts/pending_gate view_check sh -c 'exit 1' > "$work/gate_bare.log" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "^pending_gate: view_check failed (exit 1) [ab]" "$work/gate_bare.log"; then
    echo "pass gate_bare: exit 1, $(grep -m1 'FAIL\|pending_gate' "$work/gate_bare.log" | sed 's/^ *//')"
    passed=$((passed + 1))
else
    echo "FAIL gate_bare: exit $status, not 1 with a failure of view_check in $work/gate_bare.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/sh
# ============================================================================
# utilization.sh : the utilization check fails on bad inputs
# ============================================================================

cd "$(dirname "$0")/../.." || exit 2
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
work=${SELFTEST_DIR:-build/selftest}/utilization
rm -rf "$work"
mkdir -p "$work"

lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
misses=0

# $1 name, $2 exit code wanted, then the check's arguments
expect() {
    name=$1
    wanted=$2
    shift 2
    # shellcheck disable=SC2086
    python3 scripts/utilization.py --level selftest --lef $lefs --report "$work/$name.txt" "$@" \
        > "$work/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$wanted" ]; then
        line=$(grep -m1 '^FAIL' "$work/$name.txt" || grep -m1 '^PASS' "$work/$name.txt")
        echo "utilization selftest: $name exits $got as expected: $line"
    else
        echo "utilization selftest: $name exits $got, not $wanted"
        cat "$work/$name.log"
        misses=$((misses + 1))
    fi
}

# A core of 10.8 x 3.78 um (40.824 um2) inside a die with a 1.08 um margin.
# $1 file, then MASTER:COUNT pairs
write_def() {
    file=$1
    shift
    {
        echo "VERSION 5.8 ;"
        echo "DESIGN selftest ;"
        echo "UNITS DISTANCE MICRONS 1000 ;"
        echo "DIEAREA ( 0 0 ) ( 12960 5940 ) ;"
        row=0
        while [ "$row" -lt 14 ]; do
            echo "ROW ROW_$row asap7sc7p5t 1080 $((1080 + 270 * row)) N DO 200 BY 1 STEP 54 0 ;"
            row=$((row + 1))
        done
        total=0
        for pair in "$@"; do total=$((total + ${pair#*:})); done
        echo "COMPONENTS $total ;"
        index=0
        for pair in "$@"; do
            count=${pair#*:}
            while [ "$count" -gt 0 ]; do
                echo "    - cell_$index ${pair%:*} + PLACED ( 1080 1080 ) N ;"
                index=$((index + 1))
                count=$((count - 1))
            done
        done
        echo "END COMPONENTS"
        echo "END DESIGN"
    } > "$file"
}

# ============================================================================
# Inputs
# ============================================================================

echo "set core_margin 1.08" > "$work/setup.tcl"
echo "set core_margin 2.16" > "$work/wide_setup.tcl"

# 60 flops and 28 taps fill 44.9% of the core. The decap cells would take it
# past 80% if they were counted.
write_def "$work/good.def" DFFHQNx1_ASAP7_75t_R:60 TAPCELL_ASAP7_75t_R:28 DECAPx10_ASAP7_75t_R:60
write_def "$work/full.def" DFFHQNx1_ASAP7_75t_R:120 TAPCELL_ASAP7_75t_R:28
write_def "$work/overfull.def" DFFHQNx1_ASAP7_75t_R:150
write_def "$work/unknown.def" DFFHQNx1_ASAP7_75t_R:10 NOSUCHCELL_ASAP7_75t_R:1
grep -v '^ROW' "$work/good.def" > "$work/norows.def"

# ============================================================================
# Cases
# ============================================================================

expect good          0 --def "$work/good.def" --setup "$work/setup.tcl" --max 80
if ! grep -q '^utilization  *44\.9%' "$work/good.txt"; then
    echo "utilization selftest: good measures $(grep '^utilization  ' "$work/good.txt"), not 44.9%"
    misses=$((misses + 1))
fi
expect over_limit    1 --def "$work/full.def" --setup "$work/setup.tcl" --max 80
expect over_core     1 --def "$work/overfull.def"
expect start_target  1 --def "$work/good.def" --target 62 --tolerance 1
expect core_margin   1 --def "$work/good.def" --setup "$work/wide_setup.tcl"
expect free_density  1 --def "$work/full.def" --max-free-density 70
expect missing_def   2 --def "$work/missing.def"
expect unknown_cell  2 --def "$work/unknown.def"
expect no_rows       2 --def "$work/norows.def"
expect wrong_design  2 --level other --def "$work/good.def"

if [ "$misses" -ne 0 ]; then
    echo "utilization selftest: FAIL, $misses cases did not end as expected"
    exit 1
fi
echo "utilization selftest: PASS, every bad input failed the check"

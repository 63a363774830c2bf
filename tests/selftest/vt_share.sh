#!/bin/sh
# ============================================================================
# vt_share.sh : the SLVT share check fails on bad inputs
# ============================================================================

cd "$(dirname "$0")/../.." || exit 2
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
work=${SELFTEST_DIR:-build/selftest}/vt_share
rm -rf "$work"
mkdir -p "$work"

lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
      $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
misses=0

# $1 name, $2 exit code wanted, then the check's arguments
expect() {
    name=$1
    wanted=$2
    shift 2
    # shellcheck disable=SC2086
    python3 scripts/vt_share.py --level selftest --lef $lefs --report "$work/$name.txt" "$@" \
        > "$work/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$wanted" ]; then
        echo "vt_share selftest: $name exits $got as expected: $(grep -m1 'FAIL\|PASS' "$work/$name.txt")"
    else
        echo "vt_share selftest: $name exits $got, not $wanted"
        cat "$work/$name.log"
        misses=$((misses + 1))
    fi
}

# $1 file, then MASTER:COUNT pairs
write_def() {
    file=$1
    shift
    {
        echo "VERSION 5.8 ;"
        echo "DESIGN selftest ;"
        echo "UNITS DISTANCE MICRONS 1000 ;"
        echo "DIEAREA ( 0 0 ) ( 12960 5940 ) ;"
        echo "ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;"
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

# Fill cells of the SLVT flavour would put the share above the limit if they
# were counted.
write_def "$work/good.def" INVx1_ASAP7_75t_R:8 INVx1_ASAP7_75t_SL:2 DECAPx10_ASAP7_75t_SL:5 \
    TAPCELL_ASAP7_75t_R:2
write_def "$work/bad.def" INVx1_ASAP7_75t_R:7 INVx1_ASAP7_75t_SL:3
write_def "$work/unknown.def" INVx1_ASAP7_75t_R:7 NOSUCHCELL_ASAP7_75t_R:1
write_def "$work/short.def" INVx1_ASAP7_75t_R:7
sed -i 's/^COMPONENTS 7 ;/COMPONENTS 8 ;/' "$work/short.def"

cat > "$work/bad.v" <<'NETLIST'
module selftest (a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL \u_second[0]  (.A(n1), .Y(y));
endmodule
NETLIST

# ============================================================================
# Cases
# ============================================================================

expect good          0 --def "$work/good.def"
expect bad_def       1 --def "$work/bad.def"
expect bad_netlist   1 --netlist "$work/bad.v"
expect missing_def   2 --def "$work/missing.def"
expect unknown_cell  2 --def "$work/unknown.def"
expect short_section 2 --def "$work/short.def"
expect no_input      2
expect wrong_design  2 --level other --def "$work/good.def"

if [ "$misses" -ne 0 ]; then
    echo "vt_share selftest: FAIL, $misses cases did not end as expected"
    exit 1
fi
echo "vt_share selftest: PASS, every bad input failed the check"

#!/bin/sh
# ============================================================================
# release_check.sh : the release check fails on bad inputs
# ============================================================================

cd "$(dirname "$0")/../.." || exit 2
python=${PYTHON_EXE:-python3}
work=${SELFTEST_DIR:-build/selftest}/release_check
rm -rf "$work"
mkdir -p "$work"
misses=0

# $1 name, $2 exit code wanted, then the check's arguments
expect() {
    name=$1
    wanted=$2
    shift 2
    scripts/release_check --report "$work/$name.txt" "$@" > "$work/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$wanted" ]; then
        echo "release_check selftest: $name exits $got as expected: $(grep -m1 'FAIL\|PASS' "$work/$name.txt")"
    else
        echo "release_check selftest: $name exits $got, not $wanted"
        cat "$work/$name.log"
        misses=$((misses + 1))
    fi
}

# ============================================================================
# Inputs
# ============================================================================

# A top with two placed blocks, one of them a memory: the clean one places
# the released shape, the bad one the withdrawn shape, either directly or one
# level down.
"$python" - "$work" <<'LAYOUT' || exit 2
import sys
import klayout.db as db

work = sys.argv[1]


def top_with(memory, nested=False, label=None):
    layout = db.Layout()
    layout.dbu = 0.00025
    layer = layout.layer(1, 0)
    top = layout.create_cell("moguer_huf")
    block = layout.create_cell("huf_partition")
    sram = layout.create_cell(memory)
    sram.shapes(layer).insert(db.Box(0, 0, 4000, 8000))
    block.shapes(layer).insert(db.Box(0, 0, 20000, 20000))
    owner = block if nested else top
    owner.insert(db.CellInstArray(sram.cell_index(), db.Trans(1000, 1000)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0), db.Vector(24000, 0), db.Vector(0, 24000), 2, 2))
    if label:
        top.shapes(layer).insert(db.Text(label, db.Trans(500, 500)))
    return layout


top_with("fakeram7_256x256").write(f"{work}/clean.gds")
top_with("fakeram_256x128").write(f"{work}/bad.gds")
top_with("fakeram_256x128", nested=True).write(f"{work}/nested.gds.gz")
top_with("fakeram7_256x256", label="fakeram_256x128").write(f"{work}/label.gds")
LAYOUT

# A GDS cut short still holds every name as bytes, but no reader accepts it.
head -c 200 "$work/clean.gds" > "$work/short.gds"
printf 'module selftest;\n  fakeram_256x128 u_macro ();\nendmodule\n' > "$work/bad.v"

# ============================================================================
# Cases
# ============================================================================

required="--top moguer_huf --require huf_partition --require fakeram7_256x256"
# shellcheck disable=SC2086
{
expect clean          0 $required "$work/clean.gds"
expect withdrawn_cell 1 $required "$work/bad.gds"
expect nested_gzip    1 "$work/nested.gds.gz"
expect label          1 "$work/label.gds"
expect wrong_top      1 --top huf_partition "$work/clean.gds"
expect missing_block  1 --require fakeram_256x64 "$work/clean.gds"
expect short_gds      2 "$work/short.gds"
expect missing_gds    2 "$work/clean.gds" "$work/missing.gds"
expect netlist        1 "$work/bad.v"
}

if [ "$misses" -ne 0 ]; then
    echo "release_check selftest: FAIL, $misses cases did not end as expected"
    exit 1
fi
echo "release_check selftest: PASS, every bad input failed the check"

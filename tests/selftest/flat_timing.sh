#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : bad inputs that flat timing must refuse
# ============================================================================

set -u

build=${1:-build}
work=${FLAT_SELFTEST_DIR:-$build/moguer_huf/checks/flat_timing_selftest}
make_command=${FLAT_MAKE:-make}
top_netlist=${FLAT_TOP_NETLIST:-$build/moguer_huf/final/moguer_huf.v}
top_spef=${FLAT_TOP_SPEF:-$build/moguer_huf/final/moguer_huf.spef}
block_netlist=${FLAT_BLOCK_NETLIST:-$build/huf_partition/final/huf_partition.v}
block_spef=${FLAT_BLOCK_SPEF:-$build/huf_partition/final/huf_partition.spef}

rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# $1 case name, $2 text the report must hold, rest: arguments
expect_failure() {
    local name=$1 text=$2
    shift 2
    python3 scripts/flat_timing.py --build "$build" --make "$make_command" \
        --top-netlist "$top_netlist" --top-spef "$top_spef" --block-netlist "$block_netlist" \
        --block-spef "$block_spef" \
        --out "$work/$name.txt" --work "$work/$name" --modes func --corners slow "$@" \
        > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q -- "$text" "$work/$name.txt"; then
        echo "pass $name: exit $status, $(grep -m1 -- "$text" "$work/$name.txt")"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, no '$text' in $work/$name.txt"
        failed=$((failed + 1))
    fi
}

# ============================================================================
# Missing parasitics
# ============================================================================

expect_failure missing_spef "^FAIL missing partition SPEF" --block-spef "$work/absent.spef"

# ============================================================================
# Nets dropped from the partition's parasitics
# ============================================================================

# Ten nets from the middle of the file are cut out of a copy, away from the
# port nets at its head.
awk '/^\*D_NET/ { count++; skipping = (count > 1000 && count <= 1010) }
     !skipping { print }
     /^\*END/ { skipping = 0 }' "$block_spef" > "$work/dropped.spef"
expect_failure dropped_nets "^FAIL.*unannotated" --block-spef "$work/dropped.spef"

# ============================================================================
# A cell that no Liberty file holds
# ============================================================================

sed '0,/ BUFx2_ASAP7_75t_R / s// BUFx2_ASAP7_75t_UNKNOWN /' "$block_netlist" > "$work/unlinked.v"
expect_failure unlinked_cell "^FAIL.*unlinked instance" --block-netlist "$work/unlinked.v"

# ============================================================================
# One copy with ten times the capacitance
# ============================================================================

# Every capacitance of u_partition_2 is scaled, so its own register paths must
# come out slower than those of the other copies.
awk '/^\*D_NET/ { $3 = $3 * 10 }
     /^\*(CAP|RES|CONN|END)/ { section = $1 }
     section == "*CAP" && $1 ~ /^[0-9]+$/ { $NF = $NF * 10 }
     { print }' "$block_spef" > "$work/scaled.spef"
expect_failure scaled_copy "^flat_timing: FAIL" --instance-spef "u_partition_2=$work/scaled.spef"

if [ -f "$work/scaled_copy.txt" ]; then
    awk '$1 == "func" && $2 == "slow" && $3 == "setup" && NF == 8 { found = 1; copy = $6; other = $4 }
         END {
             if (!found) { print "FAIL scaled_copy: no setup row inside the partitions"; exit 1 }
             if (copy + 0 < other - 20) { print "pass scaled_copy: u_partition_2 setup " copy " ps against u_partition_0 " other " ps"; exit 0 }
             print "FAIL scaled_copy: u_partition_2 setup " copy " ps, u_partition_0 " other " ps"; exit 1
         }' "$work/scaled_copy.txt" && passed=$((passed + 1)) || failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# ============================================================================
# idle_power.sh : idle-power check must fail on bad activity
# ============================================================================

set -u

cd "$(dirname "$0")/../.."
build=${BUILD:-build}
source_dir=$(realpath "${IDLE_POWER_WORK:-$build/moguer_huf/idle_power}")
out=$(realpath -m "${SELFTEST_OUT:-$build/selftest/idle_power}")
command=${IDLE_POWER_COMMAND:?IDLE_POWER_COMMAND must hold the power command}
status=0

for file in activity.json windows.log load.counts idle.counts; do
    if [ ! -f "$source_dir/$file" ]; then
        echo "selftest idle_power: FAIL (no $source_dir/$file, run the check first)"
        exit 1
    fi
done

# ============================================================================
# Cases
# ============================================================================

# $1 case name, $2 expected exit code, $3 text the report must hold, then
# further options of the check (the netlists of the recorded run)
expect_failure() {
    local name=$1 code=$2 expected=$3
    shift 3
    local report=$out/$name/idle_power.txt
    python3 scripts/idle_power.py --build "$build" --activity-dir "$out/$name" \
        --work "$out/$name/work" --report "$report" --power-command "$command" "$@" \
        > "$out/$name.log" 2>&1
    local result=$?
    if [ "$result" -ne "$code" ]; then
        echo "selftest idle_power $name: FAIL (exit $result, expected $code)"
        status=1
    elif ! head -1 "$report" | grep -q ': FAIL$'; then
        echo "selftest idle_power $name: FAIL (no FAIL report in $report)"
        status=1
    elif ! grep -q "$expected" "$report"; then
        echo "selftest idle_power $name: FAIL (report lacks '$expected')"
        status=1
    else
        echo "selftest idle_power $name: PASS (the check failed as expected, exit $result)"
        grep -E 'standard cells |idle/load|cannot run' "$report" | sed 's/^/    /'
    fi
}

# $1 case name: a copy of the recorded run to be spoiled
new_case() {
    rm -rf "${out:?}/$1"
    mkdir -p "$out/$1"
    cp "$source_dir/activity.json" "$source_dir/windows.log" "$out/$1/"
}

# Gates forced open: the idle window is given the load window's activity,
# restated over the idle window's length, so the design looks as busy as
# under load with every clock running.
new_case gates_open
cp "$source_dir/load.counts" "$out/gates_open/load.counts"
python3 - "$source_dir" "$out/gates_open" <<'END'
import sys

source, target = sys.argv[1], sys.argv[2]
idle_start, idle_end = open(f"{source}/idle.counts").readline().split()[1:]
with open(f"{source}/load.counts") as load, open(f"{target}/idle.counts", "w") as out:
    load_start, load_end = load.readline().split()[1:]
    scale = (int(idle_end) - int(idle_start)) / (int(load_end) - int(load_start))
    out.write(f"window {idle_start} {idle_end}\n")
    for line in load:
        index, changes, high = (int(word) for word in line.split())
        out.write(f"{index} {round(changes * scale)} {round(high * scale)}\n")
END
expect_failure gates_open 1 "idle/load" "$@"

# No idle window: the bench log lost its idle FIGURE lines.
new_case no_idle_window
cp "$source_dir/load.counts" "$source_dir/idle.counts" "$out/no_idle_window/"
grep -v '^FIGURE idle_' "$source_dir/windows.log" > "$out/no_idle_window/windows.log"
expect_failure no_idle_window 2 "no FIGURE idle_start_ns" "$@"

# Swapped windows: each activity file stands for the other window.
new_case swapped
cp "$source_dir/load.counts" "$out/swapped/idle.counts"
cp "$source_dir/idle.counts" "$out/swapped/load.counts"
expect_failure swapped 2 "activity spans" "$@"

exit $status

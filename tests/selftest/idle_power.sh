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

for file in windows.log load.saif idle.saif; do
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
    cp "$source_dir/windows.log" "$source_dir/load.saif" "$source_dir/idle.saif" "$out/$1/"
}

# $1 case name, $2 'keep' to keep the idle file's port valids: the idle file
# is replaced by the load file's activity restated over the idle window.
stretch_load() {
    python3 - "$source_dir" "$out/$1" "$2" <<'END'
import re
import sys

source, target, keep = sys.argv[1:]
net = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
ports = {"desc_valid", "m_axi_arvalid", "m_axi_rvalid", "lit_valid"}


def scopes(path):
    """Each line with the instance depth that it stands at."""
    depth = 0
    in_nets = False
    for line in open(path):
        line = line.rstrip("\n")
        yield line, depth
        if line.startswith("(INSTANCE"):
            depth += 1
        elif line == "(NET":
            in_nets = True
        elif line == ")" and in_nets:
            in_nets = False
        elif line == ")":
            depth -= 1


def duration(path):
    for line in open(path):
        if line.startswith("(DURATION"):
            return int(line.split()[1].rstrip(")"))


idle_lines = {}
if keep == "keep":
    for line, depth in scopes(f"{source}/idle.saif"):
        match = net.match(line)
        if match and depth == 3 and match.group(1) in ports:
            idle_lines[match.group(1)] = line
scale = duration(f"{source}/idle.saif") / duration(f"{source}/load.saif")
with open(f"{target}/idle.saif", "w") as out:
    for line, depth in scopes(f"{source}/load.saif"):
        match = net.match(line)
        if line.startswith("(DURATION"):
            line = f"(DURATION {duration(f'{source}/idle.saif')})"
        elif match and depth == 3 and match.group(1) in idle_lines:
            line = idle_lines[match.group(1)]
        elif match:
            t0, t1, tx, tc = (round(int(value) * scale) for value in match.groups()[1:])
            line = f"({match.group(1)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))"
        out.write(line + "\n")
END
}

mkdir -p "$out"

# Gates forced open: the idle window takes the load window's activity with
# every port valid kept still, so the design looks as busy as under load.
new_case gates_open
stretch_load gates_open keep
expect_failure gates_open 1 "idle/load" "$@"

# Load activity given as idle, restated to the idle window's length: its
# port valids still toggle.
new_case load_as_idle
stretch_load load_as_idle plain
expect_failure load_as_idle 2 "idle activity: .* toggles" "$@"

# Load activity given as idle, as written: it spans the other window.
new_case load_file_as_idle
cp "$source_dir/load.saif" "$out/load_file_as_idle/idle.saif"
expect_failure load_file_as_idle 2 "idle activity spans" "$@"

# An empty activity file
new_case empty_idle
: > "$out/empty_idle/idle.saif"
expect_failure empty_idle 2 "is no SAIF file" "$@"

# A line that the reader does not know
new_case unparsed_line
sed -i '20a (NET_X 1 2)' "$out/unparsed_line/load.saif"
expect_failure unparsed_line 2 "line 21 not understood" "$@"

# No activity file for the idle window
new_case missing_idle
rm "$out/missing_idle/idle.saif"
expect_failure missing_idle 2 "missing file" "$@"

# No idle window: the bench log lost its idle FIGURE lines.
new_case no_idle_window
grep -v '^FIGURE idle_' "$source_dir/windows.log" > "$out/no_idle_window/windows.log"
expect_failure no_idle_window 2 "no FIGURE idle_start_ns" "$@"

# A register that stays unknown through the load window, as in a run from
# X where the workload never writes it: its output net is made unknown for
# the whole window in the load file.
new_case stuck_register
python3 - "$build" "$out/stuck_register/load.saif" <<'END'
import re
import sys
sys.path.insert(0, "scripts")
import idle_power
build, path = sys.argv[1:]
netlist = idle_power.read_netlist(idle_power.pathlib.Path(build) / "moguer_huf/final/moguer_huf.v", "moguer_huf")
output = next(pins["QN"] if "QN" in pins else pins["Q"]
              for _, _, connections in netlist["cells"]
              for pins in [dict(connections)]
              if "CLK" in pins and re.fullmatch(r"\w+", pins.get("QN", pins.get("Q", "-"))))
text = open(path).read()
duration = re.search(r"\(DURATION (\d+)\)", text).group(1)
line = re.compile(rf"^\({output} \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\)\)$", re.M)
text, count = line.subn(f"({output} (T0 0) (T1 0) (TX {duration}) (TC 0))", text)
if count == 0:
    sys.exit(f"no activity line for net {output}")
open(path, "w").write(text)
END
expect_failure stuck_register 2 "registers stay unknown through the load window" "$@"

exit $status

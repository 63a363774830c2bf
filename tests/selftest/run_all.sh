#!/bin/sh
# ============================================================================
# run_all.sh : every check's self-test
# ============================================================================
#
# usage: tests/selftest/run_all.sh [FOLDER]    (tests/selftest by default)

cd "$(dirname "$0")/../.." || exit 2
folder=${1:-tests/selftest}
limit=${SELFTEST_TIMEOUT:-1800}
passed=0
failed=
count=0

# Each self-test exits 0 only when its check failed on every bad input. A
# self-test that runs past the time limit counts as failed.
for test in "$folder"/*.sh; do
    [ -f "$test" ] || continue
    [ "$(basename "$test")" = run_all.sh ] && continue
    count=$((count + 1))
    name=$(basename "$test" .sh)
    echo "==== $name"
    if [ -x "$test" ]; then
        timeout "$limit" "$test"
    else
        timeout "$limit" bash "$test"
    fi
    status=$?
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
    else
        echo "==== $name: exit $status"
        failed="$failed $name"
    fi
done

if [ "$count" -eq 0 ]; then
    echo "selftest: FAIL, no self-test in $folder"
    exit 2
fi
if [ -n "$failed" ]; then
    echo "selftest: FAIL,$failed did not see the expected failure ($passed of $count passed)"
    exit 1
fi
echo "selftest: PASS, $count self-tests each saw the expected failure"

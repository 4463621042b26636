#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Integration checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0

result() {
    if [ "$2" -eq 0 ]; then
        echo "PASS  $1"
        passed=$((passed + 1))
    else
        echo "FAIL  $1 (log in build/ci/$1.log)"
        tail -20 "build/ci/$1.log"
        failed=$((failed + 1))
    fi
}

# Function checks in the background
# lock, design, bench, coverage and mutants need only the sources, and run
# beside the flow to keep CI near 20 minutes.
rm -f build/ci/function.status build/ci/gate-bench.status
{
    make function > build/ci/function.log 2>&1
    echo $? > build/ci/function.status
    make gate-bench > build/ci/gate-bench.log 2>&1
    echo $? > build/ci/gate-bench.status
} &
function_pid=$!

make model-test > build/ci/model-test.log 2>&1
result model-test $?

make check-lanes > build/ci/check-lanes.log 2>&1
result check-lanes $?

make unit-bench > build/ci/unit-bench.log 2>&1
result unit-bench $?

make compare-rtl > build/ci/compare-rtl.log 2>&1
result compare-rtl $?

make port-tables > build/ci/port-tables.log 2>&1
result port-tables $?

make xcheck-test > build/ci/xcheck-test.log 2>&1
result xcheck-test $?

# Flow through placement, floorplan check and early sign-off
make place > build/ci/place.log 2>&1
result place $?

make check-floorplan > build/ci/check-floorplan.log 2>&1
result check-floorplan $?

make check-gates > build/ci/check-gates.log 2>&1
result check-gates $?

make early > build/ci/early.log 2>&1
status=$?
grep -q "^SIGNOFF PARTIAL" build/ci/early.log || status=1
result early $status

wait $function_pid
status=$(cat build/ci/function.status 2>/dev/null || echo 1)
grep -q "^SIGNOFF PARTIAL" build/ci/function.log || status=1
result function "$status"
status=$(cat build/ci/gate-bench.status 2>/dev/null || echo 1)
result gate-bench "$status"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Slaney-BNR continuous-integration steps

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step and keep its log
step() {
    local name=$1
    shift
    echo "ci: start $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "ci: PASS $name"
        return 0
    fi
    echo "ci: FAIL $name (last lines of build/ci/$name.log follow)"
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
    return 1
}

# Count a finished step
record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$1")
    fi
}

# Start the flow through global placement, which takes longest
step flow make flow-ci NUM_CORES=8 &
flow_pid=$!

# Run the model, unit and bench checks beside it
step model make model-test
record model $?
step unit make unit
record unit $?
step bench make bench-mutants JOBS=4
record bench $?
step bench-eco2 make bench-eco2 JOBS=4
record bench-eco2 $?
step eco2-proof make eco2-proof
record eco2-proof $?
step crossing make crossing-check
record crossing $?
step scorers make test-scorers
record scorers $?

wait $flow_pid
record flow $?

# Judge the placed design against its constraints and floorplan targets
if [ " ${failures[*]-} " != *" flow "* ]; then
    step early make early JOBS=8
    record early $?
    step floorplan make floorplan-check
    record floorplan $?
else
    echo "ci: FAIL early and floorplan, since the flow did not reach global placement"
    record early 1
    record floorplan 1
fi

echo "ci: failed steps: ${failures[*]-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

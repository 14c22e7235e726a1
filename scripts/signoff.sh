#!/usr/bin/env bash
# Slaney-BNR sign-off: the command and the project's own checks on the built layout

set -uo pipefail
cd "$(dirname "$0")/.."
results=${FLOW_RESULTS:?}
jobs=${JOBS:-8}
mkdir -p build/signoff-own
passed=0
failed=0
failures=()

# Run one check and keep its log
check() {
    local name=$1
    shift
    echo "signoff: start $name"
    if "$@" > "build/signoff-own/$name.log" 2>&1; then
        echo "signoff: PASS $name"
        passed=$((passed + 1))
    else
        echo "signoff: FAIL $name (last lines of build/signoff-own/$name.log follow)"
        tail -n 15 "build/signoff-own/$name.log" | sed 's/^/    /'
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# Own checks of the targets that the command does not measure
check floorplan openroad -python -exit -no_splash flow/check_floorplan.py \
    "$results/6_final.odb" "$results/2_1_floorplan.odb" flow/config.mk
check slvt openroad -python -exit -no_splash flow/check_design.py "$results/6_final.odb"
check scan-shift env THREADS=4 tests/scan/run.sh "$results/6_final.odb" build/signoff-own/scan
check reset-x tests/xcheck/run.sh "$results/1_2_yosys.v" build/signoff-own/xcheck
check clock-report make --no-print-directory clock-report

# The sign-off command, every check
check command signoff run signoff/slaney_bnr.toml -j "$jobs" ${SIGNOFF_ARGS:-}

echo "signoff: failed: ${failures[*]-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

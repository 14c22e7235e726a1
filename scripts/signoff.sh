#!/usr/bin/env bash
# Slaney-BNR sign-off: the command and the project's own checks on the built layout

set -uo pipefail
cd "$(dirname "$0")/.."
results=${FLOW_RESULTS:?}
jobs=${JOBS:-8}
config=${CONFIG:-signoff/slaney_bnr.toml}
own=${OWN_DIR:-build/signoff-own}
synth=${SYNTH_NETLIST:-$results/1_2_yosys.v}
floorplan=${FLOORPLAN_ODB:-$results/2_1_floorplan.odb}
mkdir -p "$own"
echo "signoff: $config on $results"
passed=0
failed=0
failures=()

# Run one check and keep its log
check() {
    local name=$1
    shift
    echo "signoff: start $name"
    if "$@" > "$own/$name.log" 2>&1; then
        echo "signoff: PASS $name"
        passed=$((passed + 1))
    else
        echo "signoff: FAIL $name (last lines of $own/$name.log follow)"
        tail -n 15 "$own/$name.log" | sed 's/^/    /'
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# Own checks of the targets that the command does not measure
check floorplan openroad -python -exit -no_splash flow/check_floorplan.py \
    "$results/6_final.odb" "$floorplan" flow/config.mk
check slvt openroad -python -exit -no_splash flow/check_design.py "$results/6_final.odb"
check scan-shift env THREADS=4 tests/scan/run.sh "$results/6_final.odb" "$own/scan"
check reset-x tests/xcheck/run.sh "$synth" "$own/xcheck"
check clock-report make --no-print-directory clock-report CLOCK_REPORT_ODB="$results/6_final.odb"

# Reset assertion at the handshake outputs, through the clear arcs that the command's timing leaves out
rm -f "$own/reset_assert.txt"
for corner in slow fast; do
    check "reset-assert-$corner" env RESET_CORNER=$corner RESET_VIEWS="${ABSTRACT_VIEWS:-$PWD/build/handoff}" \
        RESET_DATABASE="$results/6_final.odb" RESET_TABLE="$own/reset_assert.txt" PROJECT_DIR="$PWD" \
        FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" openroad -threads 1 -no_splash -exit scripts/reset_assert.tcl
done

# Earliest output changes against the hand-off models, a target of the ECO releases
if [ -n "${ABSTRACT_VIEWS:-}" ]; then
    check abstract python3 scripts/compare_abstract.py --database "$results/6_final.odb" --views "$ABSTRACT_VIEWS" \
        --handoff-work "${ABSTRACT_HANDOFF_WORK:?}" --work "$own/abstract" --run "${ABSTRACT_RUN:-release}" \
        --out "$own/abstract/abstract.rst" --jobs 4 --early-limit 30
fi

# Port registers of release 1.1 against its gated handshakes, and its synchronized memory-test mode
if [ -n "${PROOF_RTL:-}" ]; then
    check proof tests/port_registers/run.sh "$PROOF_RTL" "$own/proof"
    check crossing env FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" tests/crossing/run.sh "$PROOF_RTL" "$own/crossing"
fi

# The sign-off command, every check
check command signoff run "$config" -j "$jobs" ${SIGNOFF_ARGS:-}

echo "signoff: failed: ${failures[*]-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

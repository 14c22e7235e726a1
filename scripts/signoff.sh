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
opened=0
failures=()
open_items=()

# Print the reason of an own check's row in signoff/pending. Such a key has no colon, so the command passes over
# it. The command judges its own rows, so a row named command is never taken here, and a release run takes no row,
# since nothing may be open then.
pending() {
    [ "$1" != command ] && [[ " ${SIGNOFF_ARGS:-} " != *" --release "* ]] && [ -f signoff/pending ] || return 1
    awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1 } END { exit !found }' signoff/pending
}

# Run one check and keep its log. A listed miss stays open and leaves the exit status alone, as the command's
# SIGNOFF OPEN does, so that only a new failure fails the script. Only exit status 1 is taken as a miss, and a
# check that may be listed must exit otherwise when it cannot run, so that the row never hides that.
check() {
    local name=$1
    local reason
    local status
    shift
    echo "signoff: start $name"
    "$@" > "$own/$name.log" 2>&1
    status=$?
    if [ "$status" -eq 0 ]; then
        if reason=$(pending "$name"); then
            echo "signoff: FAIL $name passes, so its row in signoff/pending must be removed ($reason)"
            failed=$((failed + 1))
            failures+=("$name")
        else
            echo "signoff: PASS $name"
            passed=$((passed + 1))
        fi
    elif [ "$status" -eq 1 ] && reason=$(pending "$name"); then
        echo "signoff: OPEN $name (pending: $reason)"
        tail -n 15 "$own/$name.log" | sed 's/^/    /'
        opened=$((opened + 1))
        open_items+=("$name")
    else
        echo "signoff: FAIL $name, exit status $status (last lines of $own/$name.log follow)"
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
check size-cells python3 flow/check_size.py "$synth"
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

echo "signoff: open: ${open_items[*]-none}"
echo "signoff: failed: ${failures[*]-none}"
echo "signoff: $passed passed, $opened open, $failed failed"
[ "$failed" -eq 0 ]

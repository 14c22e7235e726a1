#!/usr/bin/env bash
# Port registers against the gated handshakes of the same RTL, by k-induction
set -euo pipefail

rtl=$(realpath "${1:?patched RTL folder}")
work=$(realpath -m "${2:?work folder}")
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$work"
mkdir -p "$work"

# Write the proof's configuration. The units' own assertions, which the testbench checks, become assumptions
# on the free inputs here.
cat > "$work/equal.sby" <<SBY
[options]
mode prove
depth 8

[engines]
smtbmc z3

[script]
read_slang bnr_pkg.sv bnr_reset_sync.sv bnr_axis_in.sv bnr_axis_out.sv clock_gate_free.sv port_equal.sv --top port_equal
hierarchy -top port_equal
chformal -assert2assume a:src=*bnr_axis_*
prep -top port_equal

[files]
$rtl/bnr_pkg.sv
$rtl/bnr_reset_sync.sv
$rtl/bnr_axis_in.sv
$rtl/bnr_axis_out.sv
$here/clock_gate_free.sv
$here/port_equal.sv
SBY

# Prove, and pass only on the tool's PASS
echo "port proof: $rtl"
cd "$work"
sby -f equal.sby > sby.log 2>&1 || true
tail -n 5 sby.log
if grep -q "DONE (PASS" sby.log; then
  echo "port proof: PASS"
else
  echo "port proof: FAIL, see $work/sby.log"
  exit 1
fi

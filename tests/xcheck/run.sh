#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail

[ $# -eq 2 ] || { echo "usage: $0 NETLIST WORK_FOLDER"; exit 2; }
[ -f "$1" ] || { echo "FAIL  no netlist $1"; exit 1; }
project=$(cd "$(dirname "$0")/../.." && pwd)
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
netlist=$(realpath "$1") work=$2
mkdir -p "$work"
work=$(realpath "$work")

# The kit's models cover the RVT cells only. Map the other thresholds onto them, since only their timing differs.
echo "Mapping the cells of $netlist onto the RVT models"
sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$netlist" > "$work/netlist_rvt.v"

# Compile. Icarus declines the models' edge-sensitive ifnone paths, which a zero-delay run does not need.
echo "Compiling with Icarus"
start=$(date +%s)
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb \
  "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$models/empty.v" "$project"/tb/macros/*.sv "$work/netlist_rvt.v" "$project/tests/xcheck/xcheck_tb.sv" \
  > "$work/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$work/compile.log" | tail -30; echo "FAIL  cannot compile"; exit 1; }
echo "Compiled in $(( $(date +%s) - start )) s"

# Run
start=$(date +%s)
vvp -n "$work/xcheck.vvp" | tee "$work/sim.log"
echo "Ran in $(( $(date +%s) - start )) s"
grep -q "^XCHECK PASS" "$work/sim.log"

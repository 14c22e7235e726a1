#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

usage="usage: $0 DATABASE WORK_FOLDER, or $0 --netlist NETLIST DESCRIPTION WORK_FOLDER"
project=$(cd "$(dirname "$0")/../.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=${THREADS:-4}

# Take a database, or a netlist with its chain description
if [ "${1:-}" = "--netlist" ]; then
  [ $# -eq 4 ] || { echo "$usage"; exit 2; }
  netlist=$(realpath "$2") description=$(realpath "$3") work=$4
  mkdir -p "$work"
else
  [ $# -eq 2 ] || { echo "$usage"; exit 2; }
  [ -f "$1" ] || { echo "FAIL  no database $1"; exit 1; }
  database=$(realpath "$1") work=$2
  mkdir -p "$work"
  netlist=$work/netlist.v description=$work/scan_chains.txt
  echo "Writing the netlist and the chain description of $database"
  SCAN_DATABASE=$database SCAN_DESCRIPTION=$description SCAN_NETLIST=$netlist \
    openroad -no_init -no_splash -exit "$project/tests/scan/netlist.tcl" > "$work/netlist.log" 2>&1 \
    || { tail -20 "$work/netlist.log"; echo "FAIL  cannot write the netlist"; exit 1; }
  grep "^Scan: chain" "$work/netlist.log"
fi
work=$(realpath "$work")
[ -f "$netlist" ] && [ -f "$description" ] || { echo "FAIL  no netlist or description"; exit 1; }

# Build cell models from the Liberty functions of the three thresholds, once
if [ ! -s "$work/cells.v" ]; then
  echo "Building cell models from Liberty"
  libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*)
  commands=$(for library in $libraries; do printf 'read_liberty -ignore_miss_func %s; ' "$library"; done)
  yosys -q -l "$work/cells.log" -p "${commands} write_verilog -noattr $work/cells.v.tmp" > /dev/null
  mv "$work/cells.v.tmp" "$work/cells.v"
fi

# Compile
echo "Compiling $netlist with Verilator"
start=$(date +%s)
rm -rf "$work/obj"
verilator --binary --timing -j "$threads" --build-jobs "$threads" -Mdir "$work/obj" --top-module scan_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  "$work/cells.v" "$project/tests/scan/clock_gate_cells.sv" \
  "$project"/tb/macros/*.sv "$netlist" "$project/tests/scan/scan_tb.sv" > "$work/compile.log" 2>&1 \
  || { tail -30 "$work/compile.log"; echo "FAIL  cannot compile"; exit 1; }
echo "Compiled in $(( $(date +%s) - start )) s"

# Shift
"$work/obj/Vscan_tb" +chains="$description" | tee "$work/sim.log"
grep -q "^SCAN SHIFT PASS" "$work/sim.log"

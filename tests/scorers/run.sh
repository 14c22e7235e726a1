#!/usr/bin/env bash
# Workload at another scorer count

set -euo pipefail
cd "$(dirname "$0")/../.."
scorers=${1:-6}
work=build/scorers$scorers
mkdir -p "$work/rtl"

# Copy the RTL with the package's scorer count changed
echo "scorers: building the bench with SCORERS = $scorers in $work"
for file in $(jq -r '.files[]' design.json); do
    cp "$file" "$work/rtl/"
done
sed -i "s/parameter int SCORERS = [0-9]*;/parameter int SCORERS = $scorers;/" "$work/rtl/bnr_pkg.sv"
grep -q "parameter int SCORERS = $scorers;" "$work/rtl/bnr_pkg.sv" || { echo "scorers: FAIL, package not changed"; exit 1; }
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
files="$work/rtl/bnr_pkg.sv $(ls $work/rtl/*.sv | grep -v bnr_pkg.sv) tb/macros/*.sv tb/slaney_bnr_tb.sv"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module slaney_bnr_tb \
    --Mdir "$work/obj" -o bench $files \
    $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
    $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v > "$work/build.log" 2>&1

# Run the sustained workload and hold the interval to the limit
echo "scorers: running the workload"
"$work/obj/bench" +test=workload +case=workload +period_ns=1 | tee "$work/run.log" | grep -E "FIGURE|BENCH"
interval=$(awk '/FIGURE mb_interval_cycles/ {print $3}' "$work/run.log")
latency=$(awk '/FIGURE latency_cycles/ {print $3}' "$work/run.log")
[ -n "$interval" ] && [ -n "$latency" ] || { echo "scorers: FAIL, no figures"; exit 1; }
echo "scorers: SCORERS = $scorers gives an MB interval of $interval cycles and a latency of $latency cycles"
grep -q "BENCH PASS" "$work/run.log" || { echo "scorers: FAIL, bench failed"; exit 1; }
awk -v value="$interval" 'BEGIN { exit !(value <= 96) }' || { echo "scorers: FAIL, interval over 96"; exit 1; }
echo "scorers: PASS interval"

#!/usr/bin/env bash
# Synchronizers of the asynchronous inputs
set -euo pipefail

[ $# -eq 2 ] || { echo "usage: $0 RTL_FOLDER WORK_FOLDER"; exit 2; }
[ -f "$1/slaney_bnr.sv" ] || { echo "crossing: FAIL no RTL in $1"; exit 1; }
rtl=$(realpath "$1")
work=$(realpath -m "$2")
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$work"
mkdir -p "$work"

# Inputs asynchronous to clk that must pass a two-flop synchronizer on clk inside the block. The resets have
# synchronizers of their own and are left out.
top=slaney_bnr
clock=clk
asynchronous_inputs="bist_mode"

# Read the kit cells and macros that the RTL instantiates as black boxes
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries="asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib fakeram7_256x256.lib fakeram7_128x64.lib fakeregfile_64x64.lib"
script=""
for library in $libraries; do
  script+="read_liberty -lib $lib/$library; "
done

# Elaborate and flatten. opt_dff folds the synchronous resets into the flip-flops, so that a reset does not count
# as logic between the stages. Passes that merge equal cells (opt_merge) are left out, since they would fold two
# registers that sample the same pin into one.
script+="read_slang --top $top $rtl/*.sv; hierarchy -top $top; proc; flatten; chformal -remove; "
script+="opt_clean; opt_dff; opt_clean; write_json $work/netlist.json"
echo "crossing: elaborating $rtl"
if ! yosys -q -l "$work/yosys.log" -p "$script" > /dev/null 2>&1; then
  grep -i -m 10 "error" "$work/yosys.log" || tail -n 10 "$work/yosys.log"
  echo "crossing: FAIL Yosys could not elaborate $rtl, see $work/yosys.log"
  exit 1
fi

# Walk the netlist
echo "crossing: checking $asynchronous_inputs against $clock"
python3 "$here/crossing.py" "$work/netlist.json" --top "$top" --clock "$clock" $asynchronous_inputs

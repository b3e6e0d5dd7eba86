#!/bin/sh
# Stall profile of s_axis_tready in the workload

set -u
cd "$(dirname "$0")/.." || exit 1

build=${STALL_BUILD:-build/stalls}
mkdir -p "$build"

# Build the testbench with the monitor bound into it
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
echo "stall_profile: building in $build"
if ! verilator --binary --timing -Wno-fatal --x-assign unique --x-initial unique --build-jobs 4 \
     --top pnce_tb --Mdir "$build/obj" $(ls rtl/*.v) tb/fakeram_256x128.v $cell_models tb/pnce_agent.sv \
     tb/pnce_tb.sv scripts/stall_monitor.sv > "$build/build.log" 2>&1; then
  echo "stall_profile: FAIL, build failed, see $build/build.log"
  exit 1
fi

# Run the workload as the bench does
echo "stall_profile: running the workload"
"$build/obj/Vpnce_tb" +test=workload +verilator+seed+1 +verilator+rand+reset+2 +period_ns=0.678 \
  > "$build/workload.log" 2>&1
grep -e '^stall_profile:' -e 'STALLS' -e '^FIGURE' "$build/workload.log"
if ! grep -q '^BENCH PASS$' "$build/workload.log"; then
  echo "stall_profile: FAIL, the workload did not pass, see $build/workload.log"
  exit 1
fi
if ! grep -q '^stall_profile: [0-9]* symbols' "$build/workload.log"; then
  echo "stall_profile: FAIL, no profile was written"
  exit 1
fi

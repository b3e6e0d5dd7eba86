#!/bin/bash
# Lane unit test runner

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/lane}
failed=0
passed=0

for lanes in ${LANES_LIST:-8 7 6 5 4 3 2}; do
    echo "== LANES=$lanes"

    # Generate vectors from the reference model
    vectors=$work/lanes$lanes/vectors
    python3 "$root/tests/unit/pnce_lane_unit_vectors.py" --lanes "$lanes" --seed "$lanes" --out "$vectors"

    # Build the bench
    objdir=$work/lanes$lanes/obj
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
        -GLANES="$lanes" \
        --top-module pnce_lane_unit_tb --Mdir "$objdir" -o sim \
        "$root/tests/unit/pnce_lane_unit_tb.sv" "$root/rtl/pnce_lane.v" "$root/rtl/pnce_axis_out.v" "$root/rtl/pnce_clock_gate.v" \
        -v "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
        > "$work/lanes$lanes/build.log" 2>&1

    # Run clean, then with refusals and backpressure, then with the stream held as the next symbol is taken
    for setting in "+refuse=0 +hold=0" "+refuse=30 +hold=40 +gap=0" "+refuse=60 +hold=10 +gap=200" \
            "+refuse=0 +hold=0 +tail=1"; do
        log=$work/lanes$lanes/run_${setting//[ +=]/_}.log
        echo "-- $setting"
        # shellcheck disable=SC2086
        if "$objdir/sim" +vectors="$vectors" $setting +verilator+rand+reset+2 +verilator+seed+$lanes > "$log" 2>&1 \
            && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
        grep -E "symbol done|errors|Error|BENCH|watchdog|phasors taken|out_beats_left|tail run" "$log" | tail -n 10
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

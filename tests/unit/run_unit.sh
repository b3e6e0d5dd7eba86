#!/bin/sh
# Unit testbench runner

set -u
cd "$(dirname "$0")/../.."

seeds="${SEEDS:-1 2 3}"
build="${UNIT_BUILD:-build/unit}"
kit_cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

if [ $# -eq 0 ]; then
    set -- $(ls tests/unit/*_unit.f | sed 's|tests/unit/||; s|_unit.f||')
fi

passed=0
failed=0

for module in "$@"; do
    folder="$build/$module"
    mkdir -p "$folder"
    echo "run_unit: building $module"

    # Make the vectors that the bench reads, if it has a generator
    plusargs=""
    generator="tests/unit/${module#pnce_}_vectors.py"
    if [ -f "$generator" ]; then
        if ! python3 "$generator" "$folder/vectors.txt"; then
            echo "run_unit: $module vectors FAILED"
            failed=$((failed + 1))
            continue
        fi
        plusargs="+vectors=$folder/vectors.txt"
    fi

    # Build with the kit's cell models as a library
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            --x-assign unique --x-initial unique --Mdir "$folder/obj" --top-module "${module}_unit_tb" \
            -f "tests/unit/${module}_unit.f" tb/fakeram_256x128.v -v "$kit_cells" > "$folder/build.log" 2>&1; then
        echo "run_unit: $module build FAILED, see $folder/build.log"
        failed=$((failed + 1))
        continue
    fi

    # Run each seed from a random start state
    for seed in $seeds; do
        log="$folder/seed$seed.log"
        "$folder/obj/V${module}_unit_tb" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed $plusargs > "$log" 2>&1
        status=$?
        if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
            echo "run_unit: $module seed $seed passed"
            passed=$((passed + 1))
        else
            echo "run_unit: $module seed $seed FAILED, see $log"
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/sh
# Build and run the pnce testbenches

set -u
cd "$(dirname "$0")/.." || exit 1

build=${BENCH_BUILD:-build/bench}
cases=""
# Registers start from random values unless --plain is given; other words pick runs by test name
start_options="--x-assign unique --x-initial unique"
start_args="+verilator+seed+1 +verilator+rand+reset+2"
while [ $# -gt 0 ]; do
  case "$1" in
    --cases) cases="+cases=$2"; shift 2 ;;
    --plain) start_options=""; start_args=""; build=build/bench_plain; shift ;;
    *) break ;;
  esac
done

# The runs, one set of plusargs each
runs="test=workload
test=channels
test=corner_values
test=chain_ends
test=tag_errors
test=apb_change
test=two_slots
test=backpressure seed=3
test=idle_gaps seed=5
test=reset_compute seed=7
test=reset_apb seed=11
test=reset_both seed=13"
chain_runs="seed=1 reset_point=late reset_point=late_east skew=take skew=bound skew=beyond skew=beyond_east
reset_point=held_east reset_point=middle_sum reset_point=middle_total reset_point=east_then_middle
reset_point=middle_then_east reset_point=all reset_point=middle_sum_dmrs discard=dmrs burst=west burst=east"
port_runs="test=local_sum pace=back_to_back
test=local_sum pace=radio
test=local_sum pace=random seed=3
test=local_sum pace=last_gap seed=5
test=late_write
test=late_write seed=2
test=one_beat
test=enable_pause
test=enable_pause seed=2
test=reset_ports seed=7
test=reset_ports seed=8"

# The clock-gate cell comes from the PDK unless a model stands in tb/
cell_models=""
for file in tb/*.v; do
  case "$file" in
    *fakeram_256x128.v) ;;
    *) cell_models="$cell_models $file" ;;
  esac
done
if [ -z "$cell_models" ]; then
  cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
fi
sources="$(ls rtl/*.v) tb/fakeram_256x128.v $cell_models tb/pnce_agent.sv"

# Build one bench top into its own folder
build_bench() {
  top=$1
  bench=$2
  echo "building $top"
  mkdir -p "$build/$top"
  if ! verilator --binary --timing -Wno-fatal $start_options --build-jobs 4 \
       --top "$top" --Mdir "$build/$top" $sources "$bench" > "$build/$top.build.log" 2>&1; then
    echo "build of $top failed, see $build/$top.build.log"
    return 1
  fi
  return 0
}

passed=0
failed=0
start=$(date +%s)

# Run one entry and judge its last line
run_one() {
  top=$1
  plusargs=$2
  name=$(echo "$plusargs" | tr ' ' ',')
  log="$build/$top.$name.log"
  args=""
  for word in $plusargs; do
    args="$args +$word"
  done
  began=$(date +%s.%N)
  "$build/$top/V$top" $args $cases $start_args +period_ns=${PERIOD_NS:-0.625} > "$log" 2>&1
  ended=$(date +%s.%N)
  seconds=$(awk "BEGIN { printf \"%.1f\", $ended - $began }")
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    echo "PASS $top $name (${seconds} s)"
  else
    failed=$((failed + 1))
    echo "FAIL $top $name (${seconds} s), see $log"
    grep -m 3 '^ERROR' "$log" | sed 's/^/    /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
}

wanted=" $* "
selected() {
  [ "$wanted" = "  " ] && return 0
  test_name=$(echo "$1" | sed 's/^test=//; s/ .*//')
  case "$wanted" in
    *" $test_name "*) return 0 ;;
  esac
  return 1
}

mkdir -p "$build"
if build_bench pnce_tb tb/pnce_tb.sv; then
  echo "$runs" | while IFS= read -r plusargs; do
    selected "$plusargs" && run_one pnce_tb "$plusargs"
  done | tee "$build/results.txt"
else
  echo "$runs" | while IFS= read -r plusargs; do
    selected "$plusargs" && echo "FAIL pnce_tb $(echo "$plusargs" | tr ' ' ',') (not built)"
  done | tee "$build/results.txt"
fi

port_wanted=0
for plusargs in $(echo "$port_runs" | sed 's/ .*//'); do
  selected "$plusargs" && port_wanted=1
done
if [ "$port_wanted" -eq 1 ]; then
  if build_bench port_tb tests/port_tb.sv; then
    echo "$port_runs" | while IFS= read -r plusargs; do
      selected "$plusargs" && run_one port_tb "$plusargs"
    done | tee -a "$build/results.txt"
  else
    echo "$port_runs" | while IFS= read -r plusargs; do
      selected "$plusargs" && echo "FAIL port_tb $(echo "$plusargs" | tr ' ' ',') (not built)"
    done | tee -a "$build/results.txt"
  fi
fi

if selected "test=chain"; then
  if build_bench chain_tb tests/chain_tb.sv; then
    for plusargs in $chain_runs; do
      run_one chain_tb "$plusargs"
    done | tee -a "$build/results.txt"
  else
    echo "FAIL chain_tb (not built)" | tee -a "$build/results.txt"
  fi
fi

passed=$(grep -c '^PASS' "$build/results.txt")
failed=$(grep -c '^FAIL' "$build/results.txt")
echo "bench time $(($(date +%s) - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# Mutant equivalence proofs

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${PROVE_BUILD:-$root/build/pnce/mutant-proofs}
seconds=${PROVE_SECONDS:-300}

# The survivors that hold. Two are equivalent at their own module. The reset value of read_arrived
# (read_arrived_reset) is equivalent at the slice only while no input event comes early after a reset, which a
# second proof then shows on the whole design. The limit bit (dmrs_limit_bit2) changes s_axis_tready timing at
# the ports, so it is not in the default set.
if [ $# -eq 0 ]; then
    set -- phase_base_reload wake_count_bit1 read_arrived_reset
fi

# Module settings as pnce instances them
declare -A parameters=(
    [pnce_axis_out]="-G LANES=2"
    [pnce_slice]="-G SUBARRAY=0"
)
declare -A gated_inputs=(
    [pnce_slice]="--gated-input in_gclk=in_clk"
)

# Flops that may differ between the copies while the outputs agree
declare -A apart=(
    [phase_base_reload]="--apart gold.phase_base"
    [wake_count_bit1]="--apart gold.wake_count"
    [read_arrived_reset]="$(printf -- '--apart gold.%s ' read_arrived corr_active corr_port corr_step stored0 stored1 \
        operand_b g_mac m0_valid m0_power m0_negate_i m0_negate_q m1_valid m1_power m1_negate_i m1_negate_q \
        m2_valid m2_power m2_negate_i m2_negate_q acc_fold \
        u_acc_{i,q,p}.{low,middle,high,carry_low,carry_middle})"
)

# Outputs that a harness of the mutant's own compares late
declare -A late=(
    [read_arrived_reset]="--late corr_i --late corr_q --late corr_p"
)

# Cells whose mutant copy takes the original's result while both have the same inputs
declare -A share=(
    [read_arrived_reset]="--share \$mul"
)

# Induction depth where the harness states invariants that make a short one enough
declare -A depth=(
    [read_arrived_reset]=4
)

# Open cycles after a reset in which the mutant's harness assumes no input event, which its window proof then
# shows on the whole design
declare -A quiet=(
    [read_arrived_reset]=20
)

# Units that the window proof cuts out, their outputs free
# The root clock gates stay in, because the input unit's beat registers run on the input gate's clock.
window_cut="pnce_slice pnce_solver pnce_refgen pnce_cascade pnce_lane pnce_axis_out pnce_sram"
# The window keeps the input unit and the control, with the hand-over count and the port rules. The proof
# took 1,007 s on an idle machine and ran out at 1,200 s beside a sign-off run.
window_seconds=${PROVE_WINDOW_SECONDS:-2400}

files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
failures=0

mkdir -p "$build"

report() {
    echo "prove_mutants: $name ... $*"
}

for name in "$@"; do
    patch_file=$root/tests/mutants/$name.patch
    if [ ! -f "$patch_file" ]; then
        report "FAIL, no patch $patch_file"
        failures=$((failures + 1))
        continue
    fi

    module=$(sed -n 's|^+++ b/rtl/\(.*\)\.v.*|\1|p' "$patch_file" | head -1)
    work=$build/$name
    rm -rf "$work"
    mkdir -p "$work/gold" "$work/gate"
    cp -r "$root/rtl" "$work/gold/"
    cp -r "$root/rtl" "$work/gate/"
    report "$(head -1 "$patch_file")"
    report "module $module${parameters[$module]:+ ${parameters[$module]}}"
    start=$(date +%s)

    # Apply the mutant to its own copy
    if ! patch -s -p1 -d "$work/gate" < "$patch_file"; then
        report "FAIL, the patch does not apply"
        failures=$((failures + 1))
        continue
    fi

    # Read each copy with its submodules flattened
    # The clock gate cell stays a black box here and becomes a load enable before the proof. The window proof
    # reads its own model of the cell and cuts out the SRAM macro.
    cat > "$work/boxes.v" <<'EOF'
(* blackbox *)
module ICGx2_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
endmodule

(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk,
                        input ce_in);
endmodule
EOF
    failed=0
    for side in gold gate; do
        (cd "$work/$side" && yosys -q -l ../$side.log -p "
            read_verilog -lib ../boxes.v
            read_slang --top $module ${parameters[$module]:-} --single-unit --ignore-timing --ignore-assertions $files
            hierarchy -top $module
            proc
            flatten
            opt_clean
            rename $module $side
            write_rtlil ../$side.il") > /dev/null || failed=1
    done
    if [ $failed -ne 0 ]; then
        report "FAIL, the RTL does not read (see $work/gold.log and $work/gate.log)"
        failures=$((failures + 1))
        continue
    fi

    # Build the miter over every output
    # Undefined constants, including the out-of-range bits of variable part-selects, become 0 in both
    # copies alike, so they cannot tell the copies apart.
    if ! yosys -q -l "$work/miter.log" -p "
            read_rtlil $work/gold.il
            read_rtlil $work/gate.il
            miter -equiv -flatten -make_outputs gold gate miter
            hierarchy -top miter
            dffunmap
            techmap t:\$shiftx
            setundef -zero
            opt_clean
            write_json $work/miter.json" > /dev/null; then
        report "FAIL, no miter (see $work/miter.log)"
        failures=$((failures + 1))
        continue
    fi

    # Pair the flops, merge the unreached ones and ungate the clocks
    lemma_file=$root/tests/mutants/$name.sv
    lemma_option=""
    if [ -f "$lemma_file" ]; then
        lemma_option="--lemmas $lemma_file"
    fi
    harness_file=$root/tests/mutants/${name}_harness.sv
    probe_option=""
    if [ -f "$harness_file" ]; then
        probe_option="--probes $harness_file"
    fi
    if ! python3 "$root/scripts/miter_prepare.py" ${gated_inputs[$module]:-} ${apart[$name]:-} ${late[$name]:-} \
            ${share[$name]:-} $lemma_option $probe_option "$work/miter.json" "$work/shared.json" |
            sed "s/^miter_prepare: /prove_mutants: $name ... /"; then
        report "FAIL, the miter cannot be prepared"
        failures=$((failures + 1))
        continue
    fi

    # Write the harness, unless the mutant has its own
    # The reset is held in the first cycle, and every reset lasts at least RESET cycles, far below the
    # 59-cycle minimum of rst_n. The gated clock of a slice runs in every cycle that follows a reset cycle,
    # because the input root gate opens from a reset register. Outputs are compared from the first edge on.
    gate_port=""
    gate_rule=""
    if [ -n "${gated_inputs[$module]:-}" ]; then
        gate_port=", .in_gclk_enable(gate_open)"
        gate_rule="if (rst_prev) assume (gate_open);"
    fi
    if [ -f "$harness_file" ]; then
        report "harness ${harness_file#$root/}${quiet[$name]:+, quiet for ${quiet[$name]} open cycles after a reset}"
        cp "$harness_file" "$work/prove.sv"
    else
        cat > "$work/prove.sv" <<EOF
module prove (
    input clk,
    input rst,
    input gate_open
);
    localparam RESET = 4;

    wire trigger;
    wire merge_holds;
    wire start_same;

    miter core (
        .in_clk(clk),
        .in_rst(rst),
        .trigger(trigger),
        .merge_holds(merge_holds),
        .start_same(start_same)$gate_port
    );

    reg [2:0] cycle = 0;
    reg [2:0] held = 0;
    reg       rst_prev = 0;

    always @(posedge clk) begin
        if (cycle != 3'd7) cycle <= cycle + 3'd1;
        held <= rst ? ((held == RESET) ? held : held + 3'd1) : 3'd0;
        rst_prev <= rst;
    end

    always @(*) begin
        if (cycle == 0) assume (rst);
        if (rst_prev && !rst) assume (held >= RESET);
        $gate_rule
\`ifndef LEMMAS
        if (\$initstate) assume (start_same);
        if (cycle != 0) assert (!trigger);
        assert (merge_holds);
\`endif
    end
endmodule
EOF
    fi

    # Build one model, or with a lemma file two: the lemmas on the original copy, then the outputs
    models="prove"
    defines_prove=""
    defines_lemmas="-DLEMMAS"
    defines_equivalence=""
    if [ -f "$lemma_file" ]; then
        models="lemmas equivalence"
    fi
    for model in $models; do
        defines=defines_$model
        if ! yosys -q -l "$work/$model.log" -p "
                read_json $work/shared.json
                read_verilog -formal -sv ${!defines} $work/prove.sv ${lemma_option:+$lemma_file}
                ${quiet[$name]:+chparam -set QUIET ${quiet[$name]} prove}
                hierarchy -top prove
                proc
                flatten
                setundef -undriven -anyseq
                opt_clean
                write_rtlil $work/$model.il" > /dev/null; then
            report "FAIL, no model $model (see $work/$model.log)"
            failed=1
        fi
    done
    if [ $failed -ne 0 ]; then
        failures=$((failures + 1))
        continue
    fi

    # Prove with PDR and k-induction side by side
    # With a lemma file, PDR proves the lemmas and word-level k-induction the outputs, because the mutant then
    # holds an arithmetic function of registers that no short clause over flops describes.
    if [ -f "$lemma_file" ]; then
        cat > "$work/prove.sby" <<EOF
[tasks]
lemmas
equivalence

[options]
mode prove
lemmas: depth 40
equivalence: depth 4
timeout $seconds

[engines]
lemmas: abc pdr
equivalence: smtbmc yices

[script]
lemmas: read_rtlil lemmas.il
equivalence: read_rtlil equivalence.il
prep -top prove

[files]
lemmas.il
equivalence.il
EOF
    else
        cat > "$work/prove.sby" <<EOF
[options]
mode prove
depth ${depth[$name]:-40}
timeout $seconds

[engines]
abc pdr
smtbmc yices

[script]
read_rtlil prove.il
prep -top prove

[files]
prove.il
EOF
    fi
    report "proving, limit $seconds s"
    (cd "$work" && timeout $((seconds + 60)) sby -f prove.sby > sby.log 2>&1)
    elapsed=$(( $(date +%s) - start ))

    # Read the verdict of every task
    # A failed task has a trace from reset. A task that ends unknown, for example on a failed induction
    # step, or runs out of time decides nothing.
    verdicts=$(sed -n 's/.*\[\([a-z_]*\)\] DONE (\([A-Z]*\), rc=.*/\1 \2/p' "$work/sby.log")
    tasks=$(echo $models | wc -w)
    passed=$(echo "$verdicts" | grep -c " PASS$" || true)
    while read -r task verdict; do
        engine=""
        if [ "$verdict" = PASS ]; then
            engine=$(sed -n "s/.*\[$task\] summary: engine_[0-9]* (\([^)]*\)) returned pass.*/\1/ip" "$work/sby.log" | head -1)
        fi
        label=${task#prove_}
        report "${label/#prove/result}: ${verdict:-none}${engine:+ by $engine}"
    done <<< "$verdicts"

    equivalent=0
    if [ "$passed" -eq "$tasks" ]; then
        equivalent=1
    elif echo "$verdicts" | grep -q " FAIL$"; then
        place=$(sed -n 's/.*summary: *failed assertion [^ ]* at \([^ ]*\).*/\1/p' "$work/sby.log" | head -1)
        trace=$(sed -n 's/.*counterexample trace[^:]*: \(.*\)$/\1/p' "$work/sby.log" | head -1)
        output_lines=$(grep -n 'assert (!\(early_\|late_\)\{0,1\}trigger)' "$work/prove.sv" | cut -d: -f1)
        place_line=${place##*prove.sv:}
        if [ "$place_line" != "$place" ] && echo "$output_lines" | grep -qx "${place_line%%.*}"; then
            report "FAIL, not equivalent, found in $elapsed s"
            python3 "$root/scripts/miter_trace.py" "$work/$trace" | sed "s/^/prove_mutants: $name ... /"
        else
            report "FAIL, the assertion at ${place##*/} fails from reset, found in $elapsed s"
        fi
        report "counterexample $work/$trace"
        failures=$((failures + 1))
    else
        step=$(sed -n 's/.*summary: *failed assertion [^ ]* at \([^ ]*\).*/\1/p' "$work/sby.log" | head -1)
        report "FAIL, undecided after $elapsed s, limit $seconds s${step:+, induction fails at ${step##*/}}"
        failures=$((failures + 1))
    fi

    # Prove on the unmutated design that the slice harness's assumptions hold
    # Both clocks run as they are, at 678 ps and 10 ns, and the units that cannot reach the slice's inputs in
    # the window are cut out.
    window_file=$root/tests/mutants/${name}_window.sv
    clocks_file=$root/tests/mutants/${name}_clocks.v
    if [ "$equivalent" -eq 1 ] && [ -f "$window_file" ]; then
        report "window ${window_file#$root/} on the whole design, limit $window_seconds s"
        cut_options=""
        for unit in $window_cut; do
            cut_options="$cut_options --blackboxed-module $unit"
        done

        # Model the clock gate cell as a latch and an AND gate, so that a gated clock ticks exactly when the
        # cell lets it through
        cat > "$work/window_cells.v" <<'EOF'
module ICGx2_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
    reg enable_latched;

    always @(*) begin
        if (!CLK) enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;
endmodule

(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk,
                        input ce_in);
endmodule
EOF
        if ! (cd "$work/gold" && yosys -q -w "Latch inferred for signal .*enable_latched" -l ../window_read.log -p "
                read_verilog ../window_cells.v
                read_slang --top prove_window -G QUIET=${quiet[$name]} --single-unit --ignore-timing $cut_options \
                    $files $window_file
                read_verilog -formal $clocks_file
                hierarchy -top prove_clocks
                proc
                flatten
                cutpoint -blackbox
                setundef -undriven -anyseq
                opt_clean
                write_rtlil ../window.il") > /dev/null; then
            report "FAIL, the window proof does not read (see $work/window_read.log)"
            failures=$((failures + 1))
            continue
        fi
        cat > "$work/window.sby" <<EOF
[options]
mode prove
multiclock on
timeout $window_seconds

[engines]
abc pdr

[script]
read_rtlil window.il
prep -top prove_clocks

[files]
window.il
EOF
        window_start=$(date +%s)
        (cd "$work" && timeout $((window_seconds + 60)) sby -f window.sby > window_sby.log 2>&1)
        window_elapsed=$(( $(date +%s) - window_start ))
        verdict=$(sed -n 's/.*\[window\] DONE (\([A-Z]*\), rc=.*/\1/p' "$work/window_sby.log")
        report "window: ${verdict:-none} after $window_elapsed s"
        if [ "$verdict" = FAIL ]; then
            place=$(sed -n 's/.*summary: *failed assertion [^ ]* at \([^ ]*\) step \([0-9]*\).*/\1 fails in step \2/p' \
                "$work/window_sby.log" | head -1)
            report "FAIL, the assertion at ${place##*/}, counterexample $work/window/engine_0/trace.vcd"
        fi
        if [ "$verdict" != PASS ]; then
            equivalent=0
            failures=$((failures + 1))
        fi
    fi
    if [ "$equivalent" -eq 1 ]; then
        report "proved in $(( $(date +%s) - start )) s"
    fi
done

if [ $failures -ne 0 ]; then
    echo "prove_mutants: $failures of $# not proved"
    exit 1
fi
echo "prove_mutants: all $# proved"

#!/usr/bin/env bash
# Unit tests of the RTL units, wrappers and macro models
set -uo pipefail

cd "$(dirname "$0")/../.."
build=${UNIT_BUILD:-build/unit}
jobs=${NUM_CORES:-4}
mkdir -p "$build"

passed=0
failed=0

result() {
    if [ "$2" -eq 0 ]; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1 (log in $3)"
        failed=$((failed + 1))
    fi
}

# A run passes when it exits cleanly, prints TEST PASS and prints no TEST FAIL.
judge() {
    [ "$1" -eq 0 ] && grep -q '^TEST PASS' "$2" && ! grep -q 'TEST FAIL' "$2"
}

for tool in python3 verilator iverilog vvp; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL $tool not found"
        failed=$((failed + 1))
    fi
done

# macro ports against the platform LEFs
python3 tests/unit/check_macro_ports.py > "$build/macro_ports.log" 2>&1
result macro_ports $? "$build/macro_ports.log"

# Verilog-2005 subset of the RTL and models
iverilog -g2005 -o /dev/null rtl/dpe_clock_gate.v rtl/dpe_reset_sync.v rtl/dpe_feature_pipe.v \
    rtl/dpe_sram_*.v rtl/dpe_regfile_128x64.v models/*.v > "$build/verilog2005.log" 2>&1
result verilog2005 $? "$build/verilog2005.log"

declare -A sources=(
    [feature_pipe]="rtl/dpe_feature_pipe.v rtl/dpe_clock_gate.v"
    [clock_gate]="rtl/dpe_clock_gate.v"
    [reset_sync]="rtl/dpe_reset_sync.v"
    [macro_models]="rtl/dpe_sram_256x256.v rtl/dpe_sram_256x64.v rtl/dpe_sram_64x256.v rtl/dpe_regfile_128x64.v models/*.v"
)

for name in feature_pipe clock_gate reset_sync macro_models; do
    bench=tests/unit/tb_$name.sv

    log=$build/${name}_icarus.log
    { iverilog -g2012 -o "$build/$name.vvp" "$bench" ${sources[$name]} && vvp -n "$build/$name.vvp"; } > "$log" 2>&1
    judge $? "$log"
    result "${name}_icarus" $? "$log"

    log=$build/${name}_verilator.log
    { verilator --binary --timing -Wno-fatal -Wno-LATCH --build-jobs "$jobs" -CFLAGS -O0 \
        -Mdir "$build/$name" -o tb --top-module "tb_$name" "$bench" ${sources[$name]} \
        && "$build/$name/tb"; } > "$log" 2>&1
    judge $? "$log"
    result "${name}_verilator" $? "$log"
done

# RTL unit benches in Verilator
declare -A unit_sources=(
    [dpe_divider]="rtl/dpe_divider.v rtl/dpe_clock_gate.v"
    [dpe_plane_stepper]="rtl/dpe_plane_stepper.v rtl/dpe_sequencer.v rtl/dpe_divider.v rtl/dpe_clock_gate.v"
    [dpe_sequencer]="rtl/dpe_sequencer.v"
    [dpe_axil_regs]="rtl/dpe_axil_regs.v rtl/dpe_clock_gate.v"
    [dpe_ingest]="rtl/dpe_ingest.v rtl/dpe_clock_gate.v"
    [dpe_fetch]="rtl/dpe_window_cache.v rtl/dpe_fetch.v rtl/dpe_lane.v rtl/dpe_sram_256x256.v models/fakeram7_256x256.v rtl/dpe_clock_gate.v"
    [dpe_cost]="rtl/dpe_cost.v rtl/dpe_sram_256x64.v rtl/dpe_regfile_128x64.v models/fakeram_256x64.v models/fakeregfile_128x64.v rtl/dpe_clock_gate.v"
    [dpe_sweep]="rtl/dpe_sweep.v rtl/dpe_depth_out.v rtl/dpe_sram_64x256.v models/fakeram7_64x256.v rtl/dpe_clock_gate.v"
)

# The benches close with different lines, so each one's own pass line is given.
declare -A unit_pass=(
    [dpe_divider]="TEST PASS dpe_divider"
    [dpe_plane_stepper]="TEST PASS dpe_plane_stepper"
    [dpe_sequencer]="TEST PASS dpe_sequencer"
    [dpe_axil_regs]="TEST PASS dpe_axil_regs"
    [dpe_ingest]="TEST PASS dpe_ingest"
    [dpe_fetch]="PASS dpe_fetch_tb"
    [dpe_cost]="PASS dpe_cost_tb"
    [dpe_sweep]="PASS dpe_sweep_tb"
)

# Verilator takes over ten minutes to build the cost and sweep benches with their loops unrolled, so they stay rolled.
declare -A unit_flags=(
    [dpe_cost]="--unroll-count 1"
    [dpe_sweep]="--unroll-count 1"
)

# A bench passes when it builds, exits cleanly, prints no FAIL or ERROR line, and its last line before
# Verilator's closing report is its pass line.
judge_unit() {
    [ "$1" -eq 0 ] || return 1
    ! grep -qE '^(TEST )?(FAIL|ERROR)' "$2" || return 1
    [ "$(grep -v '^- ' "$2" | tail -n 1)" = "$3" ]
}

for name in dpe_divider dpe_plane_stepper dpe_sequencer dpe_axil_regs dpe_ingest dpe_fetch dpe_cost dpe_sweep; do
    bench=$(ls tests/unit/${name}_tb.v tests/unit/${name}_tb.sv 2>/dev/null | head -n 1)
    build_log=$build/${name}_build.log
    log=$build/${name}.log
    rm -f "$log"
    if [ -z "$bench" ]; then
        echo "no bench for $name" > "$log"
        result "$name" 1 "$log"
        continue
    fi

    verilator --binary --timing -Wno-fatal -Wno-LATCH ${unit_flags[$name]:-} --build-jobs "$jobs" \
        -Mdir "$build/$name" -o tb --top-module "${name}_tb" "$bench" ${unit_sources[$name]} > "$build_log" 2>&1
    status=$?
    if [ "$status" -eq 0 ]; then
        "$build/$name/tb" > "$log" 2>&1
        status=$?
    else
        cp "$build_log" "$log"
    fi
    judge_unit "$status" "$log" "${unit_pass[$name]}"
    result "$name" $? "$log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Unit tests of the wrappers, clock gate, reset synchronizer, feature pipe and macro models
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

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

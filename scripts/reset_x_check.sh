#!/usr/bin/env bash
# Four-state reset check in Icarus: scripts/reset_x_check.sh [gate netlist]
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
bench=tests/reset_x/tb_reset_x.v
if [ -n "$netlist" ]; then
    work=build/checks/reset_x/$(basename "$netlist" .v)
    limit=3600
else
    work=build/checks/reset_x/rtl
    limit=600
fi

fail() {
    echo "reset_x: FAIL, $*"
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
rm -rf "$work"
mkdir -p "$work"

# Macro models in design.json, and in RTL mode its sources in their order
models=$(python3 -c 'import json; print("\n".join(m["model"] for m in json.load(open("design.json"))["macros"]))') ||
    fail "design.json lists no macro models"
if [ -n "$netlist" ]; then
    sources=$netlist
else
    sources=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') ||
        fail "design.json lists no RTL files"
fi
for file in $bench $models $sources; do
    [ -f "$file" ] || fail "$file is missing"
done

# Cell models
# The kit ships Verilog models for its RVT cells only. Every flavour has the
# same functions, so the LVT and SLVT models are the RVT ones renamed. Each of
# the five files defines the same UDPs, so only the first copy is kept. Icarus
# does not support ifnone on an edge-sensitive path, so the ifnone lines (all
# zero delays) are dropped.
cells=()
if [ -n "$netlist" ]; then
    kit=$flow_home/platforms/asap7/verilog/stdcell
    kit_files=()
    for group in SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
        kit_files+=("$kit/asap7sc7p5t_$group.v")
    done
    kit_files+=("$kit/empty.v")
    for file in "${kit_files[@]}"; do
        [ -f "$file" ] || fail "$file is missing"
    done

    awk -v primitives="$work/primitives.v" -v modules="$work/cells_R.v" '
        /^[ \t]*primitive[ \t]/ {
            name = $2
            sub(/\(.*/, "", name)
            in_primitive = 1
            keep = !(name in seen)
            seen[name] = 1
        }
        in_primitive {
            if (keep) print > primitives
            if ($1 == "endprimitive") in_primitive = 0
            next
        }
        /^[ \t]*ifnone[ \t]*\(/ { next }
        { print > modules }
    ' "${kit_files[@]}" || fail "the kit models could not be prepared"
    for flavour in L SL; do
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$work/cells_R.v" > "$work/cells_$flavour.v"
    done
    cells=("$work/primitives.v" "$work/cells_R.v" "$work/cells_L.v" "$work/cells_SL.v")

    # Every cell of the netlist needs a model.
    awk '/^[ \t]*module[ \t]/ { name = $2; sub(/[(;].*/, "", name); print name }' \
        "${cells[@]}" $models "$netlist" | sort -u > "$work/defined.txt"
    awk '$1 !~ /^(module|input|output|inout|wire|reg|assign|endmodule|supply0|supply1|tri)$/ &&
         $0 ~ /^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+[^ \t(]+[ \t]*\(/ { print $1 }' \
        "$netlist" | sort -u > "$work/used.txt"
    comm -23 "$work/used.txt" "$work/defined.txt" > "$work/missing.txt"
    if [ -s "$work/missing.txt" ]; then
        echo "reset_x: cells of $netlist without a model:"
        sed 's/^/reset_x:   /' "$work/missing.txt"
        fail "$(wc -l < "$work/missing.txt") cell types have no simulation model"
    fi
    echo "reset_x: $(wc -l < "$work/used.txt") cell and module types in $netlist, all with models"
fi

# Compile and run
start=$(date +%s)
timeout $limit iverilog -g2012 -o "$work/sim.vvp" -s tb_reset_x $bench "${cells[@]}" $models $sources \
    > "$work/compile.log" 2>&1
status=$?
compiled=$(date +%s)
if [ $status -ne 0 ]; then
    grep -v -i warning "$work/compile.log" | head -20
    fail "iverilog exited with $status"
fi

timeout $limit vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
finished=$(date +%s)
grep '^reset_x:' "$work/sim.log"
echo "reset_x: compile $((compiled - start)) s, simulation $((finished - compiled)) s, log in $work"
[ $status -eq 0 ] || fail "vvp exited with $status"

rows=$(grep -cE '^reset_x: [a-z_]+ +[0-9]+ +[0-9]+ ' "$work/sim.log")
[ "$rows" -eq 12 ] || fail "the result table has $rows rows, not 12"
grep -q '^reset_x: result PASS$' "$work/sim.log" || fail "an output was unknown after reset, or a read went unanswered"
echo "reset_x: PASS"

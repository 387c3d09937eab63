#!/usr/bin/env bash
# Scan shift through every chain of a gate netlist: scripts/scan_shift_check.sh [netlist]
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/6_final.v}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=build/checks/scan_shift/$(basename "$netlist" .v)
limit=3600

fail() {
    echo "scan_shift: FAIL, $*"
    exit 1
}

for tool in yosys verilator python3 timeout make; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "$netlist is missing"
rm -rf "$work"
mkdir -p "$work"

models=$(python3 -c 'import json; print("\n".join(m["model"] for m in json.load(open("design.json"))["macros"]))') ||
    fail "design.json lists no macro models"
for file in $models; do
    [ -f "$file" ] || fail "$file is missing"
done

# Cell models
# Yosys builds a functional model of each cell from its Liberty function.
# It skips the integrated clock gates, whose state table it cannot read, so
# those get the latch and AND gate that the Liberty describes.
lib=$flow_home/platforms/asap7/lib/NLDM
liberty=()
for flavour in LVT SLVT; do
    for group in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                 OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                 SIMPLE_${flavour}_SS_nldm_211120.lib.gz; do
        [ -f "$lib/asap7sc7p5t_$group" ] || fail "$lib/asap7sc7p5t_$group is missing"
        liberty+=("$lib/asap7sc7p5t_$group")
    done
done
reads=""
for file in "${liberty[@]}"; do
    case $file in
        *.gz) gzip -dc "$file" > "$work/$(basename "$file" .gz)" || fail "$file could not be unpacked"
              file=$work/$(basename "$file" .gz) ;;
    esac
    reads="$reads read_liberty -ignore_miss_func -ignore_miss_dir $file;"
done
TMPDIR=/tmp yosys -q -p "$reads write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 ||
    fail "yosys could not model the cells (see $work/cells.log)"
rm -f "$work"/*.lib

# Chains and bench
# Each chain is traced in the netlist from scan_in[k] through buffers and
# inverters to an SI pin, then from that flop's QN to the next, until it
# reaches a scan output. A chain's polarity counts QN and every inverter.
# Every SDFH must lie on a chain. Two swapped SI nets in one chain leave a
# loop of flops that no chain reaches, and the rest still shifts cleanly.
# The bench runs both clocks at the shift period with scan_en and scan_mode
# high and the resets inactive. Every chain shifts its own pseudo-random
# pattern, and what leaves a chain of length L after cycle c + L - 1 must
# be the bit that entered at cycle c, inverted when the chain inverts.
python3 - "$netlist" "$work" <<'EOF' || fail "the chains could not be traced"
import re
import sys

netlist, work = sys.argv[1], sys.argv[2]
text = open(netlist).read()
top = re.search(r'\bmodule\s+rhinestone_dpe\b(.*?)\bendmodule\b', text, re.S)
if not top:
    sys.exit('scan_shift: no module rhinestone_dpe in ' + netlist)
body = top.group(1)

name = r'(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)'
aliases = {}
for left, right in re.findall(r'\bassign\s+(' + name + r')\s*=\s*(' + name + r')\s*;', body):
    aliases[left] = right

def net_of(net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net

loads = {}
cells = {}
statement = re.compile(r'^\s*([A-Za-z_]\w*)\s+(' + name + r')\s*\((.*?)\)\s*;', re.S | re.M)
for master, instance, pins in statement.findall(body):
    if master in ('input', 'output', 'inout', 'wire', 'reg', 'assign'):
        continue
    connections = {}
    for pin, net in re.findall(r'\.(\w+)\s*\(\s*(' + name + r')\s*\)', pins):
        connections[pin] = net_of(net)
        loads.setdefault(net_of(net), []).append((instance, pin))
    cells[instance] = (master, connections)
open(work + '/used.txt', 'w').write('\n'.join(sorted({master for master, _ in cells.values()})) + '\n')

# Taps and fillers have only supply pins, which the netlist leaves out.
connected = {master for master, connections in cells.values() if connections}
with open(work + '/physical.v', 'w') as file:
    for master in sorted({master for master, _ in cells.values()} - connected):
        file.write('module %s;\nendmodule\n' % master)

def follow(net):
    """Every SI pin and scan output behind a net, through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        out = re.fullmatch(r'scan_out\[(\d+)\]', net)
        if out:
            found.append(('out', int(out.group(1)), inversions))
        for instance, pin in loads.get(net, []):
            master, connections = cells[instance]
            if master.startswith('SDFH') and pin == 'SI':
                found.append(('flop', instance, inversions))
            elif re.match(r'(BUF|INV|HB)', master) and pin == 'A' and 'Y' in connections:
                pending.append((connections['Y'], inversions + master.startswith('INV')))
    return found

chains = []
chained = set()
failed = False
for index in range(16):
    found = follow(net_of('scan_in[%d]' % index))
    length = 0
    inversions = 0
    while len(found) == 1 and found[0][0] == 'flop' and length <= len(cells):
        kind, instance, extra = found[0]
        chained.add(instance)
        length += 1
        inversions += extra + 1
        found = follow(cells[instance][1].get('QN', ''))
    if len(found) != 1 or found[0][0] != 'out':
        print('scan_shift: chain %d breaks after %d flops, where %d paths go on' % (index, length, len(found)))
        failed = True
        continue
    if found[0][1] != index:
        print('scan_shift: scan_in[%d] reaches scan_out[%d]' % (index, found[0][1]))
        failed = True
        continue
    chains.append((index, length, (inversions + found[0][2]) % 2))
if failed:
    sys.exit(1)

scan_flops = {instance for instance, (master, _) in cells.items() if master.startswith('SDFH')}
unchained = sorted(scan_flops - chained)
if unchained:
    print('scan_shift: %d of %d scan flops are on no chain, %s among them'
          % (len(unchained), len(scan_flops), unchained[0]))
    sys.exit(1)
print('scan_shift: %d scan flops, all on the 16 chains' % len(scan_flops))

cycles = 2 * max(length for _, length, _ in chains) + 64
bench = open(work + '/scan_shift_tb.v', 'w')
bench.write("""`timescale 1ns/1ps
module scan_shift_tb;
  localparam integer CYCLES = %d;
  localparam real HALF_PERIOD = 5.0;
  reg clock = 0;
  reg [15:0] scan_in = 0;
  wire [15:0] scan_out;
  integer length [0:15];
  reg inverted [0:15];
  reg pattern [0:15][0:CYCLES-1];
  integer cycle, chain, errors;

  rhinestone_dpe dut (
    .clk(clock), .s_axil_aclk(clock), .rst_n(1'b1), .s_axil_aresetn(1'b1),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .s_axis_pix_tdata(128'd0), .s_axis_pix_tvalid(1'b0), .s_axis_pix_tlast(1'b0), .m_axis_depth_tready(1'b0),
    .s_axil_awaddr(12'd0), .s_axil_awvalid(1'b0), .s_axil_wdata(32'd0), .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0), .s_axil_bready(1'b0), .s_axil_araddr(12'd0), .s_axil_arvalid(1'b0), .s_axil_rready(1'b0),
    .feat_in_data(256'd0), .feat_in_valid(1'b0), .feat_in_sideband(8'd0));

  initial begin
""" % cycles)
for index, length, inverted in chains:
    bench.write('    length[%d] = %d;\n    inverted[%d] = %d;\n' % (index, length, index, inverted))
bench.write("""    for (chain = 0; chain < 16; chain = chain + 1)
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
        pattern[chain][cycle] = $urandom % 2;
    errors = 0;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < 16; chain = chain + 1)
        scan_in[chain] = pattern[chain][cycle];
      #(HALF_PERIOD) clock = 1;
      #(HALF_PERIOD) clock = 0;
      for (chain = 0; chain < 16; chain = chain + 1)
        if (cycle + 1 >= length[chain] &&
            scan_out[chain] !== (pattern[chain][cycle + 1 - length[chain]] ^ inverted[chain])) begin
          if (errors < 10)
            $display("scan_shift: chain %0d after cycle %0d gives %b", chain, cycle, scan_out[chain]);
          errors = errors + 1;
        end
    end
    for (chain = 0; chain < 16; chain = chain + 1)
      $display("scan_shift: chain %0d length %0d %0s, %0d bits compared", chain, length[chain],
               inverted[chain] ? "inverting" : "non-inverting", CYCLES + 1 - length[chain]);
    if (errors == 0)
      $display("scan_shift: result PASS");
    else
      $display("scan_shift: result FAIL, %0d bits wrong", errors);
    $finish;
  end
endmodule
""")
EOF

# Every cell of the netlist needs a model.
awk '/^[ \t]*module[ \t]/ { name = $2; sub(/[(;].*/, "", name); print name }' \
    "$work/cells.v" "$work/physical.v" $models | sort -u > "$work/defined.txt"
grep -v '^ICGx' "$work/used.txt" | sort -u | comm -23 - "$work/defined.txt" > "$work/missing.txt"
if [ -s "$work/missing.txt" ]; then
    sed 's/^/scan_shift: no model for /' "$work/missing.txt"
    fail "$(wc -l < "$work/missing.txt") cell types have no simulation model"
fi
for gate in $(grep '^ICGx' "$work/used.txt"); do
    cat >> "$work/cells.v" <<EOF
module $gate(GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
done

# Compile and run
# The model is compiled without C++ optimization, because gcc spends
# minutes on its 90 MB of C++ and the shift runs in under a second anyway.
start=$(date +%s)
timeout $limit verilator --binary --timing -O1 -j 4 --timescale 1ns/1ps --top-module scan_shift_tb \
    -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-COMBDLY -Wno-LATCH --Mdir "$work/obj" \
    "$work/scan_shift_tb.v" "$work/cells.v" "$work/physical.v" $models "$netlist" > "$work/compile.log" 2>&1
status=$?
compiled=$(date +%s)
[ $status -eq 124 ] && fail "verilator timed out after $limit s"
if [ $status -ne 0 ]; then
    grep -i '%error' "$work/compile.log" | head -20
    fail "verilator exited with $status"
fi

timeout $limit "$work/obj/Vscan_shift_tb" > "$work/sim.log" 2>&1
status=$?
finished=$(date +%s)
grep '^scan_shift:' "$work/sim.log"
echo "scan_shift: compile $((compiled - start)) s, simulation $((finished - compiled)) s, log in $work"
[ $status -eq 124 ] && fail "the simulation timed out after $limit s"
[ $status -eq 0 ] || fail "the simulation exited with $status"

rows=$(grep -c '^scan_shift: chain [0-9]* length' "$work/sim.log")
[ "$rows" -eq 16 ] || fail "$rows chains reported, not 16"
grep -q '^scan_shift: result PASS$' "$work/sim.log" || fail "a chain did not shift its pattern through"
echo "scan_shift: PASS"

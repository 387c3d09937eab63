#!/usr/bin/env bash
# The floorplan check's split rule must fail on release 1.2's chains: 12 on
# clk of 1,423 or 1,424 flops and 4 on s_axil_aclk of 603 or 604, where 14
# and 2 give 1,220 and 1,207. It must pass on that split.
set -uo pipefail
cd "$(dirname "$0")/../../.."

command -v tclsh >/dev/null || { echo "scan_split_bad: FAIL, tclsh not found"; exit 1; }
output=$(tclsh <<'TCL'
source scripts/scan_split.tcl
set old [dict create clk [concat [lrepeat 4 1424] [lrepeat 8 1423]] axil_clk [concat [lrepeat 2 604] [lrepeat 2 603]]]
set new [dict create clk [lrepeat 14 1220] axil_clk [lrepeat 2 1207]]
puts "old: [join [scan_split_errors $old] {; }]"
puts "new: [join [scan_split_errors $new] {; }]"
TCL
) || { echo "scan_split_bad: FAIL, the rule did not run"; exit 1; }
echo "$output"
expected='old: the longest chain has 1424 flops with 12 on clk (17080 flops), 4 on axil_clk (2414 flops); 14 on clk and 2 on axil_clk would give 1220'
if [ "$(sed -n 1p <<<"$output")" != "$expected" ]; then
    echo "scan_split_bad: FAIL, the rule did not fail the 12 and 4 split as expected"
    exit 1
fi
if [ "$(sed -n 2p <<<"$output")" != "new: " ]; then
    echo "scan_split_bad: FAIL, the rule failed the 14 and 2 split"
    exit 1
fi
echo "scan_split_bad: PASS"

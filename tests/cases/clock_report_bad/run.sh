#!/usr/bin/env bash
# The clock report must fail on an unknown corner, a missing SPEF, a SPEF without the tree's nets and a clock that reaches no register.
set -uo pipefail
cd "$(dirname "$0")/../../.."

database=${DPE_DB:-build/flow/6_final.odb}
spef=${DPE_SPEF:-${database%.odb}.spef}
cases=tests/cases/clock_report_bad
work=build/checks/clock_report_bad
mkdir -p $work
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
verdict=PASS

# Each bad input as corner, SPEF, SDC and the line that the report must print
for case in "unknown_corner|XX|$spef|constraints/func.sdc|^clock_report: FAIL, DPE_CORNER is 'XX'" \
            "missing_spef|TT|$work/missing.spef|constraints/func.sdc|^clock_report: FAIL, SPEF .* does not exist" \
            "one_net_spef|TT|$cases/one_net.spef|constraints/func.sdc|^clock_report: FAIL, [0-9]+ of [0-9]+ nets of the clk tree have no parasitics" \
            "core_clock_only|TT|$spef|$cases/core_clock_only.sdc|^clock_report: FAIL, no arrival of axil_clk at any register clock pin"; do
    IFS='|' read -r name corner case_spef sdc expected <<< "$case"
    DPE_DB=$database DPE_SPEF=$case_spef DPE_SDC=$sdc DPE_CORNER=$corner DPE_REPORT=$work/$name.txt \
        openroad -no_init -exit -threads 2 scripts/clock_report.tcl > $work/$name.log 2>&1
    status=$?
    grep '^clock_report: FAIL' $work/$name.log
    if [ $status -ne 1 ] || ! grep -Eq "$expected" $work/$name.log; then
        echo "clock_report_bad: the report did not fail on $name (exit $status)"
        verdict=FAIL
    fi
done

echo "clock_report_bad: $verdict"
[ $verdict = PASS ]

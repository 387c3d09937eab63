#!/usr/bin/env bash
# The shift power report must refuse a database timed in the functional mode,
# whose clocks run at 1 GHz and 500 MHz with scan_en free.
set -uo pipefail
cd "$(dirname "$0")/../../.."

placed=${DPE_DB:-build/flow/3_2_detail.odb}
work=build/checks/shift_power_bad
mkdir -p $work
: > $work/empty.spef

DPE_DB=$placed DPE_SPEF=$work/empty.spef DPE_SDC=constraints/func.sdc DPE_REPORT=$work/report.txt \
    FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} openroad -no_init -exit scripts/shift_power.tcl > $work/check.log 2>&1
status=$?
grep '^shift_power:' $work/check.log
if [ $status -ne 1 ] || ! grep -q "^shift_power: FAIL, clock .* expected the shift mode's 10000" $work/check.log; then
    echo "shift_power_bad: FAIL, the report did not refuse the functional mode (exit $status)"
    exit 1
fi
echo "shift_power_bad: PASS"

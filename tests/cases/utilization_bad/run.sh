#!/usr/bin/env bash
# The utilization check must fail on a placed database whose core is a tenth narrower.
set -uo pipefail
cd "$(dirname "$0")/../../.."

placed=${DPE_DB:-build/flow/3_2_detail.odb}
netlist=${DPE_NETLIST:-build/flow/1_synth.v}
work=build/checks/utilization_bad
mkdir -p $work

DPE_DB=$placed DPE_DAMAGED=$work/damaged.odb \
    openroad -no_init -exit tests/cases/utilization_bad/damage.tcl > $work/damage.log 2>&1
if [ $? -ne 0 ] || [ ! -f $work/damaged.odb ]; then
    tail -5 $work/damage.log
    echo "utilization_bad: FAIL, the damaged database was not written"
    exit 1
fi
grep '^damage:' $work/damage.log

DPE_DB=$work/damaged.odb DPE_NETLIST=$netlist DPE_BUILD=$work \
    openroad -no_init -exit scripts/utilization.tcl > $work/check.log 2>&1
status=$?
grep '^utilization:' $work/check.log
rm -f $work/damaged.odb
if [ $status -ne 1 ] || ! grep -q '^utilization: FAIL, starting utilization' $work/check.log; then
    echo "utilization_bad: FAIL, the check did not fail (exit $status)"
    exit 1
fi
echo "utilization_bad: PASS"

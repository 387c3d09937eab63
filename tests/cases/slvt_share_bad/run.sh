#!/usr/bin/env bash
# The SLVT check must fail on a placed database with half of its LVT cells made SLVT.
set -uo pipefail
cd "$(dirname "$0")/../../.."

placed=${DPE_DB:-build/flow/3_2_detail.odb}
work=build/checks/slvt_share_bad
mkdir -p $work

DPE_DB=$placed DPE_DAMAGED=$work/damaged.odb \
    openroad -no_init -exit tests/cases/slvt_share_bad/damage.tcl > $work/damage.log 2>&1
if [ $? -ne 0 ] || [ ! -f $work/damaged.odb ]; then
    tail -5 $work/damage.log
    echo "slvt_share_bad: FAIL, the damaged database was not written"
    exit 1
fi
grep '^damage:' $work/damage.log

DPE_DB=$work/damaged.odb openroad -no_init -exit scripts/slvt_share.tcl > $work/check.log 2>&1
status=$?
grep '^slvt_share:' $work/check.log
rm -f $work/damaged.odb
if [ $status -ne 1 ] || ! grep -q '^slvt_share: FAIL, .* SLVT is above the limit' $work/check.log; then
    echo "slvt_share_bad: FAIL, the check did not fail (exit $status)"
    exit 1
fi
echo "slvt_share_bad: PASS"

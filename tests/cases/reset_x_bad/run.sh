#!/usr/bin/env bash
# The reset check must fail on a netlist with an unreset valid and on one with a cell that has no model.
set -uo pipefail
cd "$(dirname "$0")/../../.."

case_dir=tests/cases/reset_x_bad
mkdir -p build/checks
verdict=PASS

bash scripts/reset_x_check.sh $case_dir/unreset_valid.v > build/checks/reset_x_bad.log 2>&1
status=$?
grep '^reset_x:' build/checks/reset_x_bad.log
if [ $status -ne 1 ] || ! grep -Eq '^reset_x: m_axis_depth_tvalid +[0-9]+ +[1-9][0-9]* ' build/checks/reset_x_bad.log; then
    echo "reset_x_bad: the check did not fail on the unknown m_axis_depth_tvalid (exit $status)"
    verdict=FAIL
fi

bash scripts/reset_x_check.sh $case_dir/no_model.v > build/checks/reset_x_bad.log 2>&1
status=$?
grep '^reset_x:' build/checks/reset_x_bad.log
if [ $status -ne 1 ] || ! grep -q '^reset_x:   DECAPx2b_ASAP7_75t_L$' build/checks/reset_x_bad.log; then
    echo "reset_x_bad: the check did not fail on the cell without a model (exit $status)"
    verdict=FAIL
fi

echo "reset_x_bad: $verdict"
[ $verdict = PASS ]

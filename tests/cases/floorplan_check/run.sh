#!/usr/bin/env bash
# The floorplan check must fail on a damaged copy of the placed design.
set -uo pipefail

build=${FLOW_BUILD:-build/flow}
work=$build/floorplan_check_case
mkdir -p "$work"

DPE_PLACED=$build/3_2_detail.odb DPE_DAMAGED=$work/damaged.odb \
    openroad -no_init -exit tests/cases/floorplan_check/damage.tcl > "$work/damage.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$work/damaged.odb" ]; then
    tail -20 "$work/damage.log"
    echo "floorplan check case: FAIL (the damaged database was not written)"
    exit 1
fi

DPE_PLACED=$work/damaged.odb DPE_START=$build/2_4_pdn.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1
status=$?
cat "$work/check.log" | grep '^floorplan_check'

verdict=PASS
if [ $status -ne 1 ]; then
    echo "the check exited with $status, not 1"
    verdict=FAIL
fi
for item in macros pin_sides halos; do
    if ! grep -Eq "^floorplan_check $item +FAIL" "$work/check.log"; then
        echo "the check did not fail $item"
        verdict=FAIL
    fi
done
if ! grep -q "u_cache/u_bank2/u_macro stands 0.000 um above u_cache/u_bank3/u_macro" "$work/check.log"; then
    echo "the check did not find the abutted banks"
    verdict=FAIL
fi
echo "floorplan check case: $verdict"
[ $verdict = PASS ]

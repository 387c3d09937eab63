#!/usr/bin/env bash
# The cache-to-lane report must fail when no path reaches lane 5.
set -uo pipefail
cd "$(dirname "$0")/../../.."

placed=${DPE_DB:-build/flow/3_2_detail.odb}
work=build/checks/cache_lane_slack_bad
mkdir -p $work

DPE_DB=$placed DPE_DAMAGED=$work/damaged.odb \
    openroad -no_init -exit tests/cases/cache_lane_slack_bad/damage.tcl > $work/damage.log 2>&1
if [ $? -ne 0 ] || [ ! -f $work/damaged.odb ]; then
    tail -5 $work/damage.log
    echo "cache_lane_slack_bad: FAIL, the damaged database was not written"
    exit 1
fi
grep '^damage:' $work/damage.log

DPE_DB=$work/damaged.odb DPE_REPORT=$work/report.txt DPE_BUILD=$work \
    openroad -no_init -exit -threads 4 scripts/cache_lane_slack.tcl > $work/check.log 2>&1
status=$?
grep '^cache_lane_slack:' $work/check.log
rm -f $work/damaged.odb
if [ $status -ne 1 ] || ! grep -q '^cache_lane_slack: FAIL, no path for bank 0 to lane 5' $work/check.log; then
    echo "cache_lane_slack_bad: FAIL, the check did not fail (exit $status)"
    exit 1
fi
echo "cache_lane_slack_bad: PASS"

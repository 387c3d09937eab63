#!/usr/bin/env bash
# The router report summary must fail on a line it does not understand, a violation without its place and text before the first violation.
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/drc_summary_bad
verdict=PASS
for name in unknown_line no_bbox no_type; do
    output=$(python3 scripts/drc_summary.py $cases/$name.rpt 2>&1)
    status=$?
    echo "$output" | grep '^drc_summary: FAIL'
    if [ $status -ne 2 ] || ! echo "$output" | grep -q '^drc_summary: FAIL'; then
        echo "drc_summary_bad: the summary did not fail on $name (exit $status)"
        verdict=FAIL
    fi
done

echo "drc_summary_bad: $verdict"
[ $verdict = PASS ]

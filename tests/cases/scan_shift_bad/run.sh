#!/usr/bin/env bash
# The scan shift check must fail on a cut chain, on two swapped SI nets and on one scan flop with SE low.
set -uo pipefail
cd "$(dirname "$0")/../../.."

netlist=${1:-build/flow/6_final.v}
work=build/checks/scan_shift_bad
rm -rf $work
mkdir -p $work
verdict=PASS

python3 tests/cases/scan_shift_bad/damage.py "$netlist" $work > $work/damage.log 2>&1
status=$?
cat $work/damage.log
if [ $status -ne 0 ]; then
    echo "scan_shift_bad: FAIL, the broken netlists were not written"
    exit 1
fi

# Each broken copy, with the line that the check must print
for case in "cut_chain|^scan_shift: chain [0-9]+ breaks after [0-9]+ flops, where 0 paths go on" \
            "swapped_si|^scan_shift: 1 of [0-9]+ scan flops are on no chain" \
            "scan_enable_low|^scan_shift: result FAIL, [0-9]+ bits wrong"; do
    name=${case%%|*}
    expected=${case#*|}
    bash scripts/scan_shift_check.sh $work/$name.v > $work/$name.log 2>&1
    status=$?
    grep '^scan_shift:' $work/$name.log | grep -v ' length [0-9]* '
    if [ $status -ne 1 ] || ! grep -Eq "$expected" $work/$name.log; then
        echo "scan_shift_bad: the check did not fail on $name.v (exit $status)"
        verdict=FAIL
    fi
    rm -f $work/$name.v
done

echo "scan_shift_bad: $verdict"
[ $verdict = PASS ]

#!/bin/bash
# The strict antenna check against the layouts of tests/cases/antenna_cases.py: it must pass the small plate and
# the diode joined on Metal1, and fail the large plate and the diode joined only through Metal3 (which the kit's
# own deck passes). Any other outcome fails this test.
set -u
cd "$(dirname "$0")/.."
out=${1:-build/strict_antenna_selftest}
python=${PYTHON_EXE:-python3}
rm -rf "$out"
mkdir -p "$out"
"$python" tests/cases/antenna_cases.py "$out" || { echo "strict_antenna_selftest: cases not written"; exit 1; }
failed=0
for pair in small:pass plate:fail diode_below:pass diode_above:fail; do
    name=${pair%%:*}
    expected=${pair##*:}
    "$python" scripts/strict_antenna.py "$out/$name.gds" antenna_case "$out/$name" 1 > "$out/$name.log" 2>&1
    status=$?
    # A failing case must end with 1 and a count of failing markers, not with 2 for a check that could not run
    if [ "$expected:$status" = fail:1 ] && ! tail -n 1 "$out/$name.log" | grep -Eq ": [1-9][0-9]* markers fail,"; then
        status="1 without a count of failing markers"
    fi
    case "$expected:$status" in
        pass:0 | fail:1) echo "strict_antenna_selftest: $name: $expected as expected: $(tail -n 1 "$out/$name.log")" ;;
        *) echo "strict_antenna_selftest: $name: expected to $expected, ended with $status:"; tail -n 5 "$out/$name.log"; failed=1 ;;
    esac
done
exit $failed

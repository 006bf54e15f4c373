#!/bin/bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

out=build/flow/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Run one check, keep its log, and count its outcome
step() {
    local name=$1
    shift
    local begun=$SECONDS
    echo "== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - begun)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - begun)) s), last lines of $out/$name.log:"
        tail -n 15 "$out/$name.log"
    fi
}

# Start the benches of both levels beside the flow
jobs=${BENCH_JOBS:-4}
signoff run signoff/sgr_core.toml --only lock,design,bench -j $jobs --out "$out/signoff_core_bench" > "$out/bench_core.log" 2>&1 &
core_bench=$!
signoff run signoff/sgr_chip.toml --only lock,design,bench,coverage,mutants -j $jobs --out "$out/signoff_chip_bench" > "$out/bench_chip.log" 2>&1 &
chip_bench=$!

step model python3 model/check_model.py
step synthesis make synth
step placement make place
step floorplan_targets env FLOW=flow IN=build/flow/sgr_core/4_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
step keepout_selftest env FLOW=flow IN=build/flow/sgr_core/4_place.odb OUT=$out/keepout_selftest openroad -no_init -exit scripts/check_floorplan_selftest.tcl
step strict_antenna_selftest scripts/strict_antenna_selftest.sh $out/strict_antenna_selftest
step core_early signoff run signoff/sgr_core.toml --early build/flow/sgr_core/4_place.odb -j ${THREADS:-6} --out "$out/signoff_core_early"
step chip_early signoff run signoff/sgr_chip.toml --early build/flow/sgr_chip/1_synth.v -j ${THREADS:-6} --out "$out/signoff_chip_early"

step core_bench wait $core_bench
step chip_bench wait $chip_bench
for level in core chip; do
    grep -E "^(PASS|FAIL|ERROR|SIGNOFF)" "$out/bench_$level.log" | sed "s/^/  $level: /"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# =============================================================================
# ci.sh : the checks that every landing must pass
# =============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
CONFIG=signoff/noia_rake.toml
LOGS=build/ci
mkdir -p $LOGS

passed=0
failed=0
failures=""

# One step: a name and a command, logged to its own file
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > $LOGS/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "    passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "    FAILED in $((SECONDS - start)) s, last lines of $LOGS/$name.log:"
        tail -n 25 $LOGS/$name.log | sed 's/^/    /'
    fi
}

# Stall, sample FIFO and engine bound runs of the corrections, on the
# patched RTL copies before any fault run patches them, and each on the RTL
# before the corrections, where it must fail
step corrections bash -c "make eco-rtl rake8-rtl && make stall-sim stall-sim-bad fifo-sim fifo-sim-bad fifo-skew-sim fifo-skew-sim-bad \
    bound-sim bound-sim-bad late-reset-sim-bad"

# The derivative's allocator bench at eight fingers, the toggle coverage of
# its top-level bench with the check's failing inputs, that bench with
# mutants, and the hand mutants of the merged-path retirement, beside the
# other steps on half the threads; its result is counted at the end.
HALF=$(( THREADS > 1 ? THREADS / 2 : 1 ))
background_start=$SECONDS
( make rake8-rtl && make rake8-unit && make rake8-toggle && make rake8-toggle-short && signoff run signoff/noia_rake8.toml \
    --only lock,design,bench,coverage,mutants,faults -j $HALF --out build/signoff/ci_rake8_function ) \
    > $LOGS/rake8_function.log 2>&1 &
background=$!

# Reference model
step model_selftest python3 model/selftest.py

# Bench on the RTL, with mutants
step function signoff run $CONFIG --only lock,design,bench,coverage,mutants -j $HALF --out build/signoff/ci_function

# The ECO's allocator bench and top-level bench on the patched RTL, with
# their mutants and the hand mutants of the change
step eco_function bash -c "make eco-rtl && make eco-unit && signoff run signoff/noia_rake_eco.toml \
    --only lock,design,bench,coverage,mutants,faults -j $THREADS --out build/signoff/ci_eco_function"

# Check of synthesis's clocks and worst slack on the log that must fail it
step synth_check_bad make synth-check-bad THREADS=$THREADS

# Flow through global placement, with its own constraint, macro and supply checks
step flow make ci-flow THREADS=$THREADS
step rake8_flow make rake8-ci-flow THREADS=$THREADS

# Floorplan and scan rules, and the layout that must break them
step floorplan_check make floorplan-check THREADS=$THREADS
step floorplan_check_bad make floorplan-check-bad THREADS=$THREADS
step rake8_floorplan_check make rake8-floorplan-check THREADS=$THREADS
step floorplan_check_scan_bad make floorplan-check-scan-bad THREADS=$THREADS

# Read-back checks of the hand-off views on their failing fixture
step views_check_bad make views-check-bad THREADS=$THREADS

# Stitched netlist against the RTL
step equivalence make equivalence THREADS=$THREADS

# Constraints and taps on the placed design
step early signoff run $CONFIG --early build/noia_rake/4_global_place.def -j $THREADS --out build/signoff/ci_early
step rake8_early signoff run signoff/noia_rake8.toml --early build/noia_rake8/4_global_place.def -j $THREADS \
    --out build/signoff/ci_rake8_early

# Four-state reset and scan shift simulations, with their failing inputs
step simulations make sim-checks THREADS=$THREADS

echo "=== rake8_function"
if wait $background; then
    passed=$((passed + 1))
    echo "    passed in $((SECONDS - background_start)) s, beside the steps above"
else
    failed=$((failed + 1))
    failures="$failures rake8_function"
    echo "    FAILED after $((SECONDS - background_start)) s, last lines of $LOGS/rake8_function.log:"
    tail -n 25 $LOGS/rake8_function.log | sed 's/^/    /'
fi

echo
if [ $failed -ne 0 ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

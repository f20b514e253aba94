#!/usr/bin/env bash
# Project checks for CI

set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
started=$SECONDS

# Every step, in the order of the verdict
steps=(lock slice_function top_function probes slice_coverage top_coverage slice_mutants top_mutants
       slice_global_place slice_early top_synth top_early floorplan floorplan_bad_case)
status=$out/status
rm -rf "$status"
mkdir -p "$status"
for name in "${steps[@]}"; do
    rm -f "$out/$name.log"
done

# Split the cores between four lanes, sized for a 15-core CI machine
# A smaller CORES scales every lane down to at least one thread, and the top lane takes what is
# left. The top's mutants set the run's length, so their lane keeps at least half of the cores,
# even where the lanes then take more threads than CORES (below six).
cores=${CORES:-4}
share() {
    local threads=$(($1 * cores / 15))
    echo $((threads > 0 ? threads : 1))
}
slice_threads=$(share 2)
place_threads=$(share 3)
bench_threads=$(share 2)
top_threads=$((cores - slice_threads - place_threads - bench_threads))
[ "$top_threads" -ge $(((cores + 1) / 2)) ] || top_threads=$(((cores + 1) / 2))

# Run one step, keep its log and write its outcome
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name started: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "pass $((SECONDS - start))" > "$status/$name"
        echo "== $name passed in $((SECONDS - start)) s"
    else
        echo "fail $((SECONDS - start))" > "$status/$name"
        echo "== $name FAILED in $((SECONDS - start)) s (log in $out/$name.log)"
    fi
}

# Count a step that could not run as failed
blocked() {
    local name=$1
    local reason=$2
    echo "blocked 0 $reason" > "$status/$name"
    echo "== $name FAILED: not run, $reason"
}

# Wait for a step's outcome, which another lane may still be working on
# A lane that has stopped without writing it leaves the step failed.
declare -A lane_of
outcome() {
    local name=$1
    local lane=${lane_of[$name]:-}
    while [ ! -s "$status/$name" ] && [ -n "$lane" ] && kill -0 "$lane" 2> /dev/null; do
        sleep 5
    done
    if [ -s "$status/$name" ]; then
        cut -d ' ' -f 1 "$status/$name"
    else
        echo fail
    fi
}

# Run a step only once the step it needs has passed
after() {
    local needed=$1
    local name=$2
    shift 2
    if [ "$(outcome "$needed")" = pass ]; then
        step "$name" "$@"
    else
        blocked "$name" "$needed failed"
    fi
}

# Check that the floorplan check rejects the damaged database
floorplan_rejects_bad_case() {
    local placed=$1
    local threads=$2
    local bad=$out/floorplan_bad.odb
    GOOD_DB=$placed BAD_DB=$bad \
        openroad -threads "$threads" -no_init -no_splash -exit tests/cases/floorplan_bad/damage.tcl || return 1
    if CHECK_DB=$bad CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl \
        openroad -threads "$threads" -no_init -no_splash -exit scripts/check_floorplan.tcl > "$out/floorplan_bad_check.log" 2>&1; then
        cat "$out/floorplan_bad_check.log"
        echo "floorplan check passed a damaged database"
        return 1
    fi
    cat "$out/floorplan_bad_check.log"
    local check
    for check in macro_halo macro_orientation pin_sides scan_chains routing_layers; do
        if ! grep -q "^FAIL $check " "$out/floorplan_bad_check.log"; then
            echo "floorplan check missed the damage to $check"
            return 1
        fi
    done
    grep -q "^FLOORPLAN FAIL" "$out/floorplan_bad_check.log"
}

# Top benches, then its mutants
top_lane() {
    local threads=$top_threads
    export OMP_NUM_THREADS=$threads
    step top_function signoff run signoff/cfr_top.toml --only lock,design,bench -j "$threads" --out "$out/signoff_top_function"
    after top_function top_mutants signoff run signoff/cfr_top.toml --only mutants -j "$threads" --out "$out/signoff_top_mutants"
}

# Slice benches, then its mutants and coverage
slice_lane() {
    local threads=$slice_threads
    export OMP_NUM_THREADS=$threads
    step slice_function signoff run signoff/cfr_slice.toml --only lock,design,bench -j "$threads" --out "$out/signoff_slice_function"
    after slice_function slice_mutants signoff run signoff/cfr_slice.toml --only mutants -j "$threads" --out "$out/signoff_slice_mutants"
    after slice_function slice_coverage signoff run signoff/cfr_slice.toml --only coverage -j "$threads" --out "$out/signoff_slice_coverage"
}

# Top synthesis, then the slice through global placement with the floorplan checks
# Both make runs write the same input hashes under build/.hash, so they must not overlap.
place_lane() {
    local threads=$place_threads
    export OMP_NUM_THREADS=$threads
    step top_synth make --no-print-directory LEVEL=cfr_top THREADS="$threads" synth
    step slice_global_place make --no-print-directory LEVEL=cfr_slice THREADS="$threads" ci-place
    step slice_early signoff run signoff/cfr_slice.toml --early build/cfr_slice/4_global_place.odb -j "$threads" \
        --out "$out/signoff_slice_early"

    # The gate's legalized copy is checked, since global placement alone leaves cells in the halos.
    local placed=build/cfr_slice/4_global_place_legal.odb
    step floorplan env CHECK_DB="$placed" \
        openroad -threads "$threads" -no_init -no_splash -exit scripts/check_floorplan.tcl
    step floorplan_bad_case floorplan_rejects_bad_case "$placed" "$threads"
}

# Probes, then the top's constraints and coverage once their inputs are ready
bench_lane() {
    local threads=$bench_threads
    export OMP_NUM_THREADS=$threads
    step probes env THREADS="$threads" bash scripts/probe_checks.sh
    after top_synth top_early signoff run signoff/cfr_top.toml --early build/cfr_top/1_synth.v -j "$threads" \
        --out "$out/signoff_top_early"
    after top_function top_coverage signoff run signoff/cfr_top.toml --only coverage -j "$threads" --out "$out/signoff_top_coverage"
}

# Locked limits, before anything else
step lock signoff lock

# Start the lanes side by side
echo "lanes on $cores cores: top $top_threads, slice $slice_threads, place $place_threads, bench $bench_threads threads"
top_lane &
lane_of[top_function]=$!
slice_lane &
place_lane &
lane_of[top_synth]=$!
bench_lane &
wait

# Logs of every step, in order
failed=0
passed=0
failures=()
for name in "${steps[@]}"; do
    echo
    echo "== $name"
    verdict=missing
    seconds=0
    reason=
    [ -s "$status/$name" ] && read -r verdict seconds reason < "$status/$name"
    [ "$verdict" = blocked ] || cat "$out/$name.log" 2> /dev/null
    case $verdict in
        pass)
            passed=$((passed + 1))
            echo "== $name passed in $seconds s"
            continue
            ;;
        fail) echo "== $name FAILED in $seconds s (log in $out/$name.log)" ;;
        blocked) echo "== $name FAILED: not run, $reason" ;;
        *) echo "== $name FAILED: no outcome, its lane stopped early" ;;
    esac
    failed=$((failed + 1))
    failures+=("$name")
done

# Verdict
echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "checks took $((SECONDS - started)) s on $cores cores"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

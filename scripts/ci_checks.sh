#!/usr/bin/env bash
# Project checks for CI

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
out=build/ci
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

passed=0
failed=0
failures=()
declare -A outcome

# Run one step, keep its log and count it
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" 2>&1 | tee "$out/$name.log"; [ "${PIPESTATUS[0]}" -eq 0 ]; then
        outcome[$name]=pass
        passed=$((passed + 1))
        echo "== $name passed in $((SECONDS - start)) s"
    else
        outcome[$name]=fail
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name FAILED in $((SECONDS - start)) s (log in $out/$name.log)"
    fi
}

# Count a step that could not run as failed
blocked() {
    local name=$1
    local reason=$2
    echo "== $name FAILED: not run, $reason"
    outcome[$name]=fail
    failed=$((failed + 1))
    failures+=("$name")
}

# Run a step only once the step it needs has passed
after() {
    local needed=$1
    local name=$2
    shift 2
    if [ "${outcome[$needed]:-fail}" = pass ]; then
        step "$name" "$@"
    else
        blocked "$name" "$needed failed"
    fi
}

# Check that the floorplan check rejects the damaged database
floorplan_rejects_bad_case() {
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

# Locked limits
step lock signoff lock

# Design description and benches on the RTL
step slice_function signoff run signoff/cfr_slice.toml --only lock,design,bench -j "$threads" --out "$out/signoff_slice_function"
step top_function signoff run signoff/cfr_top.toml --only lock,design,bench -j "$threads" --out "$out/signoff_top_function"

# Bench checks on internal registers, which the sign-off builds leave out
step probes env THREADS="$threads" bash scripts/probe_checks.sh

# Line and branch coverage, once the benches pass
after slice_function slice_coverage signoff run signoff/cfr_slice.toml --only coverage -j "$threads" --out "$out/signoff_slice_coverage"
after top_function top_coverage signoff run signoff/cfr_top.toml --only coverage -j "$threads" --out "$out/signoff_top_coverage"

# Mutants, once the benches pass
after slice_function slice_mutants signoff run signoff/cfr_slice.toml --only mutants -j "$threads" --out "$out/signoff_slice_mutants"
after top_function top_mutants signoff run signoff/cfr_top.toml --only mutants -j "$threads" --out "$out/signoff_top_mutants"

# Slice flow through global placement, with the flow's own gate on its database
placed=build/cfr_slice/4_global_place.odb
step slice_global_place make --no-print-directory LEVEL=cfr_slice THREADS="$threads" ci-place

# Constraints and taps of each level before routing
step slice_early signoff run signoff/cfr_slice.toml --early "$placed" -j "$threads" --out "$out/signoff_slice_early"
step top_synth make --no-print-directory LEVEL=cfr_top THREADS="$threads" synth
after top_synth top_early signoff run signoff/cfr_top.toml --early build/cfr_top/1_synth.v -j "$threads" --out "$out/signoff_top_early"

# Floorplan and scan targets of the placed slice, and the damaged case that must fail
# The gate's legalized copy is checked, since global placement alone leaves cells in the halos.
placed=build/cfr_slice/4_global_place_legal.odb
step floorplan env CHECK_DB="$placed" \
    openroad -threads "$threads" -no_init -no_splash -exit scripts/check_floorplan.tcl
step floorplan_bad_case floorplan_rejects_bad_case

# Verdict
echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Four-state reset simulation of each level's RTL

set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/four_state.sh [--self-test] [LEVEL ...]"
    echo "  LEVEL is cfr_slice or cfr_top (default both). The self-test runs cfr_slice without reset."
    exit 2
}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
    levels=(cfr_slice cfr_top)
    [ "$self_test" -eq 1 ] && levels=(cfr_slice)
fi
work=build/scripts/four_state
mkdir -p "$work"

for tool in iverilog vvp python3; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "four_state: $tool is not on PATH"
        echo "FOUR-STATE FAIL"
        exit 1
    fi
done

failed=()
for level in "${levels[@]}"; do
    case $level in
        cfr_slice) defines=() ;;
        cfr_top) defines=(-DLEVEL_TOP) ;;
        *) usage ;;
    esac
    out=$work/$level
    [ "$self_test" -eq 1 ] && out=$work/self_test_$level
    mkdir -p "$out"

    # Sources named by the design description
    if ! files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
            "designs/$level.json"); then
        echo "four_state: cannot read designs/$level.json"
        failed+=("$level")
        continue
    fi
    echo "== four_state $level"

    # Compile, and list every construct that Icarus refuses
    # Icarus notes that it makes some always_comb blocks sensitive to whole vectors; those are kept in the log only.
    if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb "${defines[@]}" \
            scripts/four_state.sv $files tb/models/fakeram7_64x28.sv tb/models/fakeregfile_128x64.sv \
            scripts/icg_model.sv > "$out/compile.log" 2>&1; then
        echo "four_state: Icarus cannot compile $level (log in $out/compile.log):"
        grep -v 'constant selects in always_\* processes' "$out/compile.log" | sort -u -t: -k1,1 -k2,2n \
            | awk '!seen[$0]++' | sed 's/^/  /'
        echo "FOUR-STATE FAIL ($level not compiled)"
        failed+=("$level")
        continue
    fi

    # Run
    plusargs=()
    [ "$self_test" -eq 1 ] && plusargs+=(+skip_reset)
    start=$SECONDS
    vvp -n "$out/four_state.vvp" "${plusargs[@]}" 2>&1 | tee "$out/run.log"
    echo "four_state: $level simulated in $((SECONDS - start)) s"
    verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)' "$out/run.log" | tail -n 1)

    # Without reset the outputs must be caught unknown
    if [ "$self_test" -eq 1 ]; then
        if [ "${verdict#FOUR-STATE FAIL}" != "$verdict" ] && grep -q ' FAIL$' "$out/run.log"; then
            echo "four_state: $level without reset was caught"
        else
            echo "four_state: $level without reset was not caught"
            failed+=("$level")
        fi
    elif [ "${verdict#FOUR-STATE PASS}" = "$verdict" ]; then
        [ -n "$verdict" ] || echo "four_state: $level ended without a verdict"
        failed+=("$level")
    fi
done

if [ "$self_test" -eq 1 ]; then
    if [ ${#failed[@]} -eq 0 ]; then
        echo "SELF-TEST PASS"
        exit 0
    fi
    echo "SELF-TEST FAIL (${failed[*]})"
    exit 1
fi
if [ ${#failed[@]} -gt 0 ]; then
    echo "four_state: failed ${failed[*]}"
    exit 1
fi
echo "four_state: every level passed"

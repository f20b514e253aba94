#!/usr/bin/env bash
# Four-state reset simulation of the gate netlists

set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/four_state.sh [--self-test] [LEVEL [NETLIST [SLICE_NETLIST]]]"
    echo "  LEVEL is cfr_slice or cfr_top (default both). NETLIST defaults to build/LEVEL/8_final.v,"
    echo "  or build/LEVEL/1_synth.v while there is no routed netlist. SLICE_NETLIST feeds the slice"
    echo "  instances of cfr_top and defaults the same way. The self-test runs cfr_slice without reset."
    exit 2
}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
[ $# -le 3 ] || usage
netlist_given=${2:-}
slice_given=${3:-}
if [ $# -ge 1 ]; then
    levels=("$1")
elif [ "$self_test" -eq 1 ]; then
    levels=(cfr_slice)
else
    levels=(cfr_slice cfr_top)
fi
for level in "${levels[@]}"; do
    case $level in
        cfr_slice|cfr_top) ;;
        *) usage ;;
    esac
done
[ -z "$slice_given" ] || [ "${levels[0]}" = cfr_top ] || usage

export TMPDIR=/tmp
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
run_cycles=${RUN_CYCLES:-400}
time_limit=${TIME_LIMIT:-1800}
work=build/scripts/four_state
mkdir -p "$work"

# Stop with a verdict, also from the sourced model steps
fail() {
    echo "four_state: $*" >&2
    echo "FOUR-STATE FAIL" >&2
    exit 1
}

for tool in iverilog vvp yosys timeout stdbuf; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool is not on PATH"
done

# Take the cell model steps from the scan shift script
# They write the Liberty models once into $work, the clock gates and physical cells into $out,
# and stop on a cell without a model. Their instance pattern wants the one-space indent of
# OpenROAD netlists, so they are given the netlists' cell types in that form.
model_steps=$(sed -n '/^# Cell models from the Liberty files/,/^# Build$/p' scripts/scan_shift.sh | sed '$d')
case $model_steps in
    *read_liberty*cells_extra.v*masters.txt*) ;;
    *) fail "the cell model steps were not found in scripts/scan_shift.sh" ;;
esac

# Icarus base directory without the dangling-net pass
# That pass removes the duplicate clock event of every flop model one at a time from the clock
# net, which takes quadratic time and had not finished the top after eight minutes. The nets it
# would remove cost little at run time.
ivl_installed=$(dirname "$(readlink -f "$(command -v iverilog)")")/../lib/ivl
[ -f "$ivl_installed/vvp.conf" ] || fail "no Icarus base directory at $ivl_installed"
ivl_base=$work/ivl
mkdir -p "$ivl_base"
for file in "$ivl_installed"/*; do
    [ "${file##*/}" = vvp.conf ] || ln -sfn "$(readlink -f "$file")" "$ivl_base/"
done
grep -v '^functor:nodangle$' "$ivl_installed/vvp.conf" > "$ivl_base/vvp.conf.new"
mv "$ivl_base/vvp.conf.new" "$ivl_base/vvp.conf"

default_netlist() {
    if [ -f "build/$1/8_final.v" ]; then
        echo "build/$1/8_final.v"
    else
        echo "build/$1/1_synth.v"
    fi
}

failed=()
for level in "${levels[@]}"; do
    out=$work/$level
    [ "$self_test" -eq 1 ] && out=$work/self_test_$level
    mkdir -p "$out"
    echo "== four_state $level"

    # Netlists
    design=("${netlist_given:-$(default_netlist "$level")}")
    defines=()
    if [ "$level" = cfr_top ]; then
        design+=("${slice_given:-$(default_netlist cfr_slice)}")
        defines=(-DLEVEL_TOP)
    fi
    for netlist in "${design[@]}"; do
        [ -f "$netlist" ] || fail "no netlist $netlist"
    done
    echo "four_state: $level netlist ${design[0]}"
    [ "$level" = cfr_top ] && echo "four_state: slice netlist ${design[1]}"

    # Cell models
    awk '/^ +[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ { print " " $1 " cell (" }' "${design[@]}" \
        | sort -u > "$out/cell_types.v"
    netlists=("$out/cell_types.v")
    eval "$model_steps"
    if grep -l -w initial "$models" "$extra" tb/models/*.sv scripts/icg_model.sv "${design[@]}"; then
        fail "the files above set initial values, so the start would not be all X"
    fi

    # Compile
    echo "four_state: compiling with Icarus"
    start=$SECONDS
    if ! iverilog -B "$ivl_base" -g2012 -o "$out/four_state.vvp" -s four_state_tb "${defines[@]}" scripts/four_state.sv \
            "${design[@]}" "$models" "$extra" tb/models/fakeram7_64x28.sv tb/models/fakeregfile_128x64.sv \
            > "$out/compile.log" 2>&1; then
        echo "four_state: Icarus cannot compile $level (log in $out/compile.log):"
        grep -i -E 'error|sorry' "$out/compile.log" | head -n 20 | sed 's/^/  /'
        echo "FOUR-STATE FAIL ($level not compiled)"
        failed+=("$level")
        continue
    fi
    echo "four_state: compiled in $((SECONDS - start)) s"

    # Run
    plusargs=(+run_cycles="$run_cycles")
    [ "$self_test" -eq 1 ] && plusargs+=(+skip_reset)
    start=$SECONDS
    timeout "$time_limit" stdbuf -oL vvp -n "$out/four_state.vvp" "${plusargs[@]}" 2>&1 | tee "$out/run.log"
    status=${PIPESTATUS[0]}
    echo "four_state: $level simulated in $((SECONDS - start)) s"
    [ "$status" -ne 124 ] || echo "four_state: $level stopped after the limit of $time_limit s"
    verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)' "$out/run.log" | tail -n 1)

    # Without reset the outputs must be caught unknown
    if [ "$self_test" -eq 1 ]; then
        if [ "${verdict#FOUR-STATE FAIL}" != "$verdict" ] && grep -q ' FAIL$' "$out/run.log"; then
            echo "four_state: $level without reset was caught"
        else
            echo "four_state: $level without reset was not caught"
            failed+=("$level")
        fi
    elif [ "$status" -ne 0 ] || [ "${verdict#FOUR-STATE PASS}" = "$verdict" ]; then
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

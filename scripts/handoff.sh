#!/usr/bin/env bash
# Hand-off views of the peak canceller

set -u -o pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
    echo "usage: handoff.sh OUT_DIR SLICE_BUILD TOP_BUILD" >&2
    exit 2
fi
out=$1
slice=$2
top=$3
python=${PYTHON_EXE:-python3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# List each view with its source
views="cfr_slice.gds $slice/8_final.gds
cfr_slice.lef $slice/cfr_slice.lef
cfr_slice_SS.lib $slice/cfr_slice_SS.lib
cfr_slice_TT.lib $slice/cfr_slice_TT.lib
cfr_slice_FF.lib $slice/cfr_slice_FF.lib
cfr_slice.v $slice/8_final.v
cfr_slice.spef $slice/8_final.spef
cfr_top.gds $top/8_final.gds
cfr_top.v $top/8_final.v
cfr_top.spef $top/8_final.spef"
flat=cfr_top_flat.v

# List each SDC with the final database that it is written from
# Each is the mode's SDC in constraints/ as read on that database and its SPEF, written out by
# flow/handoff_sdc.tcl, so that it names no file and every port budget has its reference pin.
written="cfr_slice_func.sdc $slice/8_final.odb
cfr_slice_shift.sdc $slice/8_final.odb
cfr_top_func.sdc $top/8_final.odb
cfr_top_shift.sdc $top/8_final.odb"

# Check every source before copying any
echo "Hand-off: checking the views of $slice and $top"
rm -f "$out/MANIFEST"
findings=0
while read -r view source; do
    if [ ! -e "$source" ]; then
        echo "Hand-off: view $view is missing ($source)"
        findings=$((findings + 1))
    elif [ ! -s "$source" ]; then
        echo "Hand-off: view $view is empty ($source)"
        findings=$((findings + 1))
    fi
done <<< "$views"$'\n'"$written"

# Take the slice's abstract only from its routed database
abstract=$(cat "$slice/abstract_source.txt" 2>/dev/null)
if [ "$abstract" != 8_final ]; then
    echo "Hand-off: views cfr_slice.lef and cfr_slice_*.lib come from '${abstract:-an unknown stage}'" \
        "($slice/abstract_source.txt), not from 8_final"
    findings=$((findings + 1))
fi
if [ $findings -gt 0 ]; then
    echo "HANDOFF FAIL: nothing copied, findings: $findings"
    exit 1
fi

# Copy the views
mkdir -p "$out"
rm -f "$out/$flat"
count=0
while read -r view source; do
    if ! cp -f "$source" "$out/$view"; then
        echo "HANDOFF FAIL: view $view not copied"
        exit 1
    fi
    count=$((count + 1))
done <<< "$views"
echo "Hand-off: copied $count views into $out"

# Write the SDC views
# An earlier hand-off's SDCs are removed first, with the environment file that they read.
logs=$(mktemp -d)
rm -f "$out/environment.sdc"
while read -r view source; do
    rm -f "$out/$view"
    name=${view%.sdc}
    echo "Hand-off: writing $view from $source"
    if ! FLOW_DIR=flow LEVEL=${name%_*} BUILD_DIR=$(dirname "$source") BLOCK_DIR=$slice \
        SDC_FILES=constraints/$view HANDOFF_SDC=$out/$view \
        openroad -threads 2 -no_init -no_splash -exit flow/handoff_sdc.tcl > "$logs/$name.log" 2>&1; then
        grep -E '^(Error|\[ERROR)' "$logs/$name.log"
        echo "HANDOFF FAIL: view $view not written (log $logs/$name.log)"
        exit 1
    fi
    echo "Wrote $out/$view"
    count=$((count + 1))
done <<< "$written"

failures=()
log=$(mktemp)

# Read each SDC in a fresh session with the hand-off views alone, against the flow's reading
while read -r view source; do
    name=${view%.sdc}
    bash scripts/check_handoff_sdc.sh "$out" "${name%_*}" "${name##*_}" "$logs" ||
        failures+=("$view is not read as the flow reads its mode")
done <<< "$written"

# Look for the sign-off tool's and the build folders' paths in every view
bash scripts/check_view_paths.sh "$out" "$slice" "$top" $(cut -d' ' -f1 <<< "$views"$'\n'"$written") ||
    failures+=("a view names /opt/signoff or a build folder, or the paths were not checked")

# Join both gate netlists into the flat netlist and link it
if python3 scripts/flat_netlist.py "$out/cfr_top.v" "$out/cfr_slice.v" "$out/$flat"; then
    FLAT_NETLIST=$out/$flat sta -no_init -no_splash -threads 2 -exit scripts/flat_link.tcl | tee "$log"
    grep -q '^FLAT LINK PASS' "$log" || failures+=("$flat does not link")
else
    failures+=("$flat not written")
fi

# Check that the top's layout holds the slice's
"$python" scripts/check_top_gds.py "$out/cfr_top.gds" "$out/cfr_slice.gds" | tee "$log"
grep -q '^TOP GDS PASS' "$log" || failures+=("cfr_top.gds does not hold the layout of cfr_slice.gds")
rm -f "$log"

if [ ${#failures[@]} -gt 0 ]; then
    for failure in "${failures[@]}"; do
        echo "Hand-off: $failure"
    done
    echo "HANDOFF FAIL: no MANIFEST written, failed checks: ${#failures[@]} (SDC logs in $logs)"
    exit 1
fi
rm -rf "$logs"

# List the size and SHA-256 of every view
manifest() {
    local view size sum
    echo "# Hand-off views of the peak canceller, written by scripts/handoff.sh (make handoff)"
    echo "# file bytes sha256"
    for view in $(cut -d' ' -f1 <<< "$views"$'\n'"$written") $flat; do
        size=$(stat -L -c %s "$out/$view") && sum=$(sha256sum "$out/$view") || return 1
        echo "$view $size ${sum%% *}"
    done
}
if ! manifest > "$out/MANIFEST.new"; then
    rm -f "$out/MANIFEST.new"
    echo "HANDOFF FAIL: MANIFEST not written"
    exit 1
fi
mv "$out/MANIFEST.new" "$out/MANIFEST"
echo "Wrote $out/MANIFEST"
echo "HANDOFF PASS: $((count + 1)) views in $out"

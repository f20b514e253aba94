#!/usr/bin/env bash
# Handed-off SDC against the flow's own

set -u -o pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 4 ]; then
    echo "usage: check_handoff_sdc.sh VIEWS_DIR LEVEL MODE OUT_DIR" >&2
    exit 2
fi
views=$1
level=$2
mode=$3
out=$4
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"
name=${level}_$mode
failures=0

# Read one SDC in a fresh session
read_sdc_in_sta() {
    local role=$1
    local sdc=$2
    shift 2
    env "$@" CHECK_LEVEL="$level" CHECK_NETLIST="$views/$level.v" CHECK_SDC="$sdc" \
        CHECK_SLICE_LIB="$views/cfr_slice_SS.lib" CHECK_WRITTEN="$out/${name}_$role.sdc" \
        sta -no_init -no_splash -threads 2 -exit scripts/check_handoff_sdc.tcl > "$out/${name}_$role.log" 2>&1
    grep -E '^(Reading|FAIL|Count|SDC READ)' "$out/${name}_$role.log" | sed "s/^/  /"
    if ! grep -q '^SDC READ PASS' "$out/${name}_$role.log"; then
        echo "Hand-off SDC: $sdc is not read cleanly (log $out/${name}_$role.log)"
        failures=$((failures + 1))
    fi
}

# Read the mode's SDC as the flow does, then the handed-off one with the hand-off views alone
echo "Hand-off SDC: $name as the flow reads it"
read_sdc_in_sta flow "constraints/$name.sdc"
echo "Hand-off SDC: $name as an integrator reads it"
read_sdc_in_sta view "$views/$name.sdc" CHECK_VIEWS="$views"

# Compare the counts of both readings
grep '^Count ' "$out/${name}_flow.log" > "$out/${name}_flow.count"
grep '^Count ' "$out/${name}_view.log" > "$out/${name}_view.count"
if [ ! -s "$out/${name}_flow.count" ] || [ ! -s "$out/${name}_view.count" ]; then
    echo "Hand-off SDC: $name has no counts to compare"
    failures=$((failures + 1))
else
    while IFS='|' read -r flow view; do
        if [ "$flow" != "$view" ]; then
            echo "Hand-off SDC: $name holds ${flow#Count } as the flow reads it, ${view#Count } as handed off"
            failures=$((failures + 1))
        fi
    done < <(paste -d '|' "$out/${name}_flow.count" "$out/${name}_view.count")
fi

if [ $failures -gt 0 ]; then
    echo "HANDOFF SDC FAIL $name ($failures findings)"
    exit 1
fi
echo "HANDOFF SDC PASS $name"

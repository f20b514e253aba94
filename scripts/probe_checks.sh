#!/usr/bin/env bash
# Hierarchical bench checks
# The benches hold checks on internal registers behind CFR_PROBES (slices agreeing on the
# live bank, the ring request toggle at a ring reset, a late ring status, a crossing bit that
# arrives late). The sign-off builds leave them out, so this script builds both benches with them
# and runs every run.

set -u
cd "$(dirname "$0")/.."

out=build/probes
threads=${THREADS:-4}
status=0
mkdir -p "$out"

# Build one bench with the probes
build_bench() {
    local level=$1
    local files
    files=$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "designs/$level.json")
    echo "Probes: building ${level}_tb"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DCFR_PROBES -j "$threads" -Itb \
        --Mdir "$out/$level" --top-module "${level}_tb" -o bench --x-initial unique --x-assign unique \
        scripts/icg_model.sv tb/models/fakeram7_64x28.sv tb/models/fakeregfile_128x64.sv $files \
        tb/cfr_ring_driver.sv "tb/${level}_tb.sv" > "$out/$level.build.log" 2>&1
}

# Run every bench run of a level, and every case folder that the design's run list leaves out
# The sign-off's bench takes at most 12 runs a level, so the later cases run here only.
run_bench() {
    local level=$1
    local runs
    runs=$(python3 - "designs/$level.json" "tests/cases/${level#cfr_}" <<'LIST'
import json, os, sys
runs = [a.split('=')[1] for a in json.load(open(sys.argv[1]))['bench']['plusargs']]
runs += sorted(name for name in os.listdir(sys.argv[2])
               if os.path.isdir(os.path.join(sys.argv[2], name)) and name not in runs)
print(' '.join(runs))
LIST
)
    if [ -z "$runs" ]; then
        echo "Probes: FAIL $level has no bench runs"
        return 1
    fi
    local failed=0
    for run in $runs; do
        timeout 600 "$out/$level/bench" +verilator+seed+1 +test="$run" +period_ns=0.8138 > "$out/$level.$run.log" 2>&1
        if tail -n 8 "$out/$level.$run.log" | grep -q 'BENCH PASS'; then
            echo "Probes: pass $level $run"
        else
            echo "Probes: FAIL $level $run (log in $out/$level.$run.log)"
            failed=1
        fi
    done
    return $failed
}

for level in cfr_slice cfr_top; do
    if ! build_bench "$level"; then
        tail -n 20 "$out/$level.build.log"
        echo "Probes: FAIL $level does not build"
        status=1
        continue
    fi
    run_bench "$level" || status=1
done

if [ $status -eq 0 ]; then
    echo "PROBES PASS"
else
    echo "PROBES FAIL"
fi
exit $status

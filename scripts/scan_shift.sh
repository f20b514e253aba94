#!/usr/bin/env bash
# Scan shift simulation of a gate netlist

set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: scripts/scan_shift.sh [--self-test] LEVEL [NETLIST [SLICE_NETLIST]]"
    echo "  NETLIST is a Verilog netlist or a database (default build/LEVEL/8_final.v)."
    echo "  SLICE_NETLIST feeds the slice instances of cfr_top (default build/cfr_slice/8_final.v)."
    exit 2
}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    shift
fi
[ $# -ge 1 ] || usage
level=$1
netlist=${2:-build/$level/8_final.v}
slice_netlist=${3:-build/cfr_slice/8_final.v}
case $level in
    cfr_slice) chains=4 ;;
    cfr_top) chains=34 ;;
    *) usage ;;
esac

export TMPDIR=/tmp
threads=${THREADS:-2}
[ "$threads" -le 2 ] || threads=2
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
work=build/scripts/scan_shift
out=$work/$level
[ "$self_test" -eq 1 ] && out=$work/self_test_$level
mkdir -p "$out"

# Stop with a verdict, also from inside a command substitution
fail() {
    echo "scan_shift: $*" >&2
    echo "SCAN FAIL" >&2
    exit 1
}

for tool in openroad yosys verilator; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool is not on PATH"
done

# Write a database's netlist, or take a netlist as it is
netlist_of() {
    local source=$1
    local name=$2
    [ -f "$source" ] || fail "no netlist or database $source"
    case $source in
        *.odb)
            echo "scan_shift: writing the netlist of $source" >&2
            printf 'read_db %s\nwrite_verilog %s\n' "$source" "$out/$name.v" > "$out/$name.write.tcl"
            openroad -threads 1 -no_init -no_splash -exit "$out/$name.write.tcl" > "$out/$name.write.log" 2>&1 \
                || fail "openroad could not write the netlist of $source (see $out/$name.write.log)"
            echo "$out/$name.v"
            ;;
        *)
            echo "$source"
            ;;
    esac
}

netlists=()
netlist=$(netlist_of "$netlist" "$level") || exit 1
netlists+=("$netlist")
if [ "$level" = cfr_top ]; then
    slice_netlist=$(netlist_of "$slice_netlist" cfr_slice) || exit 1
    netlists+=("$slice_netlist")
fi
echo "scan_shift: $level from ${netlists[*]}"

# Expected chain lengths from the flow's stitching record
chain_lengths() {
    local record=$1
    [ -f "$record" ] || fail "no chain record $record"
    awk '$1 == "chain" { print $2, $6 }' "$record"
}
: > "$out/lengths.txt"
if [ "$level" = cfr_top ]; then
    slice_record=$(chain_lengths build/cfr_slice/scan_chains.txt) || exit 1
    for slice in 0 1 2 3 4 5 6 7; do
        echo "$slice_record" | awk -v slice="$slice" '{ print 4 * slice + $1, $2 }' >> "$out/lengths.txt"
    done
    chain_lengths build/cfr_top/scan_chains.txt >> "$out/lengths.txt" || exit 1
else
    chain_lengths build/cfr_slice/scan_chains.txt >> "$out/lengths.txt" || exit 1
fi
sort -n "$out/lengths.txt" | awk -v chains="$chains" '
    { length_of[$1] = $2 }
    END {
        for (chain = 0; chain < chains; chain++) {
            if (!(chain in length_of)) { exit 1 }
            printf "%x\n", length_of[chain]
        }
    }' > "$out/lengths.hex" || fail "the chain record misses some of the $chains chains"

# Damage one connection for the self-test
# The SI of the 101st flop of chain 1 is moved to the SI net of the 100th, so that the chain
# skips one flop and must come back one cycle early and with the other polarity.
if [ "$self_test" -eq 1 ]; then
    [ "$level" = cfr_slice ] || fail "the self-test runs on cfr_slice"
    pair=$(awk '
        $1 == "chain" { chain = $2; position = 0; next }
        chain == 1 { position++; if (position == 100 || position == 101) print $1 }' build/cfr_slice/scan_chains.txt)
    kept=$(echo "$pair" | sed -n 1p | sed 's/\\\([][]\)/\1/g')
    skipped=$(echo "$pair" | sed -n 2p | sed 's/\\\([][]\)/\1/g')
    [ -n "$kept" ] && [ -n "$skipped" ] || fail "chain 1 is too short for the self-test"
    echo "scan_shift: self-test, $skipped takes its scan input from the net before $kept"
    damaged=$out/damaged.v
    awk -v kept="$kept" -v skipped="$skipped" '
        function instance_name(line,    fields) {
            split(line, fields, " ")
            name = fields[2]
            sub(/^\\/, "", name)
            return name
        }
        FNR == 1 { pass++ }
        /^ +[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ { current = instance_name($0) }
        pass == 1 && current == kept && index($0, ".SI(") {
            net = substr($0, index($0, ".SI(") + 4)
            sub(/\)[;,)]*$/, "", net)
            sub(/\)$/, "", net)
        }
        pass == 2 {
            if (current == skipped && index($0, ".SI(")) {
                end = $0
                sub(/.*\.SI\([^)]*\)/, "", end)
                start = substr($0, 1, index($0, ".SI(") - 1)
                $0 = start ".SI(" net ")" end
                changed++
            }
            print
        }
        END {
            if (net == "" || changed != 1) {
                exit 1
            }
        }' "$netlist" "$netlist" > "$damaged" || fail "could not damage $netlist"
    diff "$netlist" "$damaged" | sed 's/^/scan_shift: /'
    netlists[0]=$damaged
fi

# Scan flops in the netlist against the record
count_scan_flops() {
    awk '/^ +SDF[A-Za-z0-9_]* +[^ ]+ +\(/ { count++ } END { print count + 0 }' "$1"
}
recorded=$(awk '{ sum += $2 } END { print sum }' "$out/lengths.txt")
if [ "$level" = cfr_top ]; then
    slices=$(awk '/^ +cfr_slice +[^ ]+ +\(/ { count++ } END { print count + 0 }' "${netlists[0]}")
    in_netlist=$(( $(count_scan_flops "${netlists[0]}") + slices * $(count_scan_flops "${netlists[1]}") ))
else
    in_netlist=$(count_scan_flops "${netlists[0]}")
fi
echo "scan_shift: $in_netlist scan flops in the netlist, $recorded in the recorded chains"
flop_count_ok=1
if [ "$in_netlist" -ne "$recorded" ]; then
    echo "scan_shift: FAIL, the chains leave out or invent $((in_netlist - recorded)) scan flops"
    flop_count_ok=0
fi

# Cell models from the Liberty files, read once
models=$work/cells_TT.v
if [ ! -s "$models" ]; then
    echo "scan_shift: writing cell models from the TT Liberty files"
    commands=""
    for vt in LVT RVT SLVT; do
        for file in SEQ_${vt}_TT_nldm_220123.lib INVBUF_${vt}_TT_nldm_220122.lib.gz AO_${vt}_TT_nldm_211120.lib.gz \
                OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
            [ -f "$lib_dir/asap7sc7p5t_$file" ] || fail "no Liberty file $lib_dir/asap7sc7p5t_$file"
            commands+="read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$file; "
        done
    done
    yosys -q -p "$commands write_verilog -noattr $models.new" > "$work/cells_TT.log" 2>&1 \
        || fail "yosys could not read the Liberty files (see $work/cells_TT.log)"
    mv "$models.new" "$models"
fi

# Clock gates from the own model, physical cells as empty modules
# read_liberty leaves out the clock gates, whose function is a state table.
extra=$out/cells_extra.v
: > "$extra"
awk '/^ +[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ { print $1 }' "${netlists[@]}" | sort -u > "$out/masters.txt"
missing=()
while read -r master; do
    case $master in
        cfr_slice|fakeram7_64x28|fakeregfile_128x64)
            ;;
        ICG*)
            sed "s/ICGx1_ASAP7_75t_R/$master/" scripts/icg_model.sv >> "$extra"
            ;;
        TAPCELL*|FILLER*|DECAP*)
            printf 'module %s ();\nendmodule\n' "$master" >> "$extra"
            ;;
        *)
            grep -q "^module $master(" "$models" || missing+=("$master")
            ;;
    esac
done < "$out/masters.txt"
[ "${#missing[@]}" -eq 0 ] || fail "no model for ${missing[*]}"
echo "scan_shift: $(wc -l < "$out/masters.txt") cell types"

# Build
# The C++ is compiled without optimization, because the shift runs for seconds while optimizing a
# netlist of this size takes several minutes. At the top the slice is built once as a hierarchical
# block, since Verilator did not finish the flattened top in half an hour.
options=()
if [ "$level" = cfr_top ]; then
    printf '`verilator_config\nhier_block -module "cfr_slice"\n' > "$out/hierarchy.vlt"
    options+=(-DLEVEL_TOP --hierarchical --hierarchical-threads 1 "$out/hierarchy.vlt")
fi
echo "scan_shift: building with Verilator ($threads jobs)"
start=$SECONDS
rm -rf "$out/obj"
verilator --binary --timing -j "$threads" --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift_tb "${options[@]}" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    scripts/scan_shift.sv "${netlists[@]}" "$models" "$extra" tb/models/fakeram7_64x28.sv \
    tb/models/fakeregfile_128x64.sv > "$out/build.log" 2>&1 \
    || fail "Verilator build failed (see $out/build.log)"
echo "scan_shift: built in $((SECONDS - start)) s"

# Shift from a random start state
start=$SECONDS
"$out/obj/scan_shift_tb" +lengths="$out/lengths.hex" +verilator+rand+reset+2 +verilator+seed+7 2>&1 \
    | tee "$out/run.log"
echo "scan_shift: simulated in $((SECONDS - start)) s"
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$out/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "the simulation ended without a verdict"

# The self-test passes when the damaged chain, and only it, comes back one flop short
if [ "$self_test" -eq 1 ]; then
    expected=$(awk '$1 == 1 { print $2 }' "$out/lengths.txt")
    if [ "$verdict" = "SCAN FAIL (1 of 4 chains)" ] \
            && grep -Eq "^chain  1  length +$((expected - 1)) .* FAIL$" "$out/run.log"; then
        echo "scan_shift: the damaged chain 1 was found, $((expected - 1)) flops for $expected"
        echo "SELF-TEST PASS"
        exit 0
    fi
    echo "scan_shift: the damaged netlist was not caught as expected"
    echo "SELF-TEST FAIL"
    exit 1
fi

if [ "$verdict" != "${verdict#SCAN PASS}" ] && [ "$flop_count_ok" -eq 1 ]; then
    exit 0
fi
[ "$flop_count_ok" -eq 1 ] || echo "SCAN FAIL (scan flop count)"
exit 1

#!/usr/bin/env bash
# Build folders with a missing, an empty and a stale view

set -eu
out=$1
rm -rf "$out"
mkdir -p "$out/cfr_slice" "$out/cfr_top"

# Write one line into every source that the hand-off takes
for file in 8_final.gds 8_final.odb cfr_slice.lef cfr_slice_SS.lib cfr_slice_FF.lib 8_final.v 8_final.spef; do
    echo "stand-in for the hand-off test" > "$out/cfr_slice/$file"
done
for file in 8_final.gds 8_final.odb 8_final.v; do
    echo "stand-in for the hand-off test" > "$out/cfr_top/$file"
done

# Leave out the slice's TT Liberty, empty the top's SPEF and take the abstract from placement
: > "$out/cfr_top/8_final.spef"
echo 5_place > "$out/cfr_slice/abstract_source.txt"
echo "Wrote stand-in build folders in $out"

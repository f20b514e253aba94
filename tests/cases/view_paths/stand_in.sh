#!/usr/bin/env bash
# Stand-in build folders and views for the view path check: two clean views, and one view
# that names the slice's build folder by its real path, as a view written with a build
# folder's path in it would

set -eu
out=$1
rm -rf "$out"
mkdir -p "$out/cfr_slice" "$out/cfr_top" "$out/views"
real=$(realpath -e "$out/cfr_slice")
echo "set_load 1.0 [get_ports out_iq]" > "$out/views/clean.sdc"
echo "library (cfr_slice_SS) { }" > "$out/views/clean.lib"
echo "*D_NET net1 0.5 $real/8_final.spef" > "$out/views/named.spef"
echo "Wrote stand-in views in $out/views"

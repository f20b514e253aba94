#!/usr/bin/env bash
# Hand-off folder with the slice's SDC copied unresolved

set -eu
out=$1
rm -rf "$out"
mkdir -p "$out"

# Copy the functional SDC with the file that it reads from its own folder
cp constraints/cfr_slice_func.sdc constraints/environment.sdc "$out/"

# Write a netlist of the slice's ports without cells
python3 - rtl/cfr_slice.sv "$out/cfr_slice.v" <<'PYTHON'
import re
import sys

header = open(sys.argv[1]).read().split(");", 1)[0]
ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)", header, re.M)
if len(ports) < 10:
    sys.exit(f"found {len(ports)} ports in {sys.argv[1]}")
with open(sys.argv[2], "w") as netlist:
    netlist.write(f"module cfr_slice ({', '.join(name for _, _, name in ports)});\n")
    for direction, width, name in ports:
        netlist.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
    netlist.write("endmodule\n")
print(f"Wrote {sys.argv[2]} with {len(ports)} ports")
PYTHON
echo "Wrote a stand-in hand-off folder in $out"

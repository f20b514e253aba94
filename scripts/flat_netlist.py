#!/usr/bin/env python3
# Flat netlist of the top and the slice

import os
import re
import sys

MODULE = re.compile(r'^[ \t]*(?:macro)?module[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)', re.M)

if len(sys.argv) != 4:
    sys.exit('usage: flat_netlist.py TOP.v SLICE.v FLAT.v')
top_path, slice_path, flat_path = sys.argv[1:]

# Read both netlists and their module names
texts = {}
defined = {}
failures = []
for path in (top_path, slice_path):
    try:
        with open(path) as netlist:
            texts[path] = netlist.read()
    except OSError as error:
        failures.append(f'{path} cannot be read ({error.strerror})')
        continue
    names = MODULE.findall(texts[path])
    if not names:
        failures.append(f'{path} defines no module')
    print(f'Flat netlist: {path} defines {", ".join(names) or "nothing"}')
    for name in names:
        defined.setdefault(name, []).append(path)

# Refuse a module name that the two netlists share, because OpenSTA silently keeps the last definition
for name, paths in sorted(defined.items()):
    if len(paths) > 1:
        where = paths[0] if len(set(paths)) == 1 else ' and '.join(paths)
        failures.append(f'module {name} is defined {len(paths)} times, in {where}')

if failures:
    if os.path.exists(flat_path):
        os.remove(flat_path)
    for failure in failures:
        print(f'FAIL {failure}')
    print(f'FLAT NETLIST FAIL ({len(failures)} failures), {flat_path} not written')
    sys.exit(1)

# Write the top first, then the slice
with open(flat_path + '.new', 'w') as flat:
    flat.write('// Flat netlist of the peak canceller, written by scripts/flat_netlist.py\n')
    flat.write(f'// from {top_path} and {slice_path}\n')
    for path in (top_path, slice_path):
        flat.write(f'\n// {path}\n')
        flat.write(texts[path])
        if not texts[path].endswith('\n'):
            flat.write('\n')
os.replace(flat_path + '.new', flat_path)
print(f'Wrote {flat_path} ({len(defined)} modules)')

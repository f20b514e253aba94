#!/usr/bin/env python3
# Slice layout in the top's GDS

import sys

import klayout.db as db

TOP = 'cfr_top'
SLICE = 'cfr_slice'
SLICES = 8

if len(sys.argv) != 3:
    sys.exit('usage: check_top_gds.py TOP.gds SLICE.gds')
top_path, slice_path = sys.argv[1:]
failures = []


# Shape counts by layer, child cells and box of the slice cell
def slice_cell(path):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(SLICE):
        return None, layout
    cell = layout.cell(SLICE)
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    children = sorted(layout.cell(child).name for child in cell.each_child_cell())
    return (shapes, children, cell.bbox()), layout


# Read the slice cell of both layouts
print(f'Top GDS: reading {top_path}')
try:
    in_top, top_layout = slice_cell(top_path)
    print(f'Top GDS: reading {slice_path}')
    in_slice, _ = slice_cell(slice_path)
except RuntimeError as error:
    print(f'FAIL a layout cannot be read: {error}')
    print('TOP GDS FAIL')
    sys.exit(1)

# Count the slice instances in the top cell
top_cells = [cell.name for cell in top_layout.top_cells()]
if top_cells != [TOP]:
    failures.append(f'{top_path} has top cells {", ".join(top_cells) or "none"}, expected {TOP}')
elif in_top is None:
    failures.append(f'{top_path} has no {SLICE} cell')
else:
    slice_index = top_layout.cell(SLICE).cell_index()
    placed = sum(inst.cell_inst.size() for inst in top_layout.cell(TOP).each_inst()
                 if inst.cell_index == slice_index)
    print(f'Top GDS: {placed} instances of {SLICE} in {TOP}')
    if placed != SLICES:
        failures.append(f'{TOP} places {placed} instances of {SLICE}, expected {SLICES}')
if in_slice is None:
    failures.append(f'{slice_path} has no {SLICE} cell')

# Compare the slice cell with the slice's own GDS
if in_top is not None and in_slice is not None:
    (top_shapes, top_children, top_box), (own_shapes, own_children, own_box) = in_top, in_slice
    print(f'Top GDS: {SLICE} holds {sum(top_shapes.values())} shapes on {len(top_shapes)} layers '
          f'and {len(top_children)} child cells ({sum(own_shapes.values())}, {len(own_shapes)} and '
          f'{len(own_children)} in {slice_path})')
    if not top_shapes:
        failures.append(f'{SLICE} in {top_path} holds no shapes')
    for layer in sorted(set(top_shapes) | set(own_shapes)):
        if top_shapes.get(layer, 0) != own_shapes.get(layer, 0):
            failures.append(f'{SLICE} has {top_shapes.get(layer, 0)} shapes on layer {layer} in {top_path}, '
                            f'{own_shapes.get(layer, 0)} in {slice_path}')
    if top_children != own_children:
        failures.append(f'{SLICE} has other child cells in {top_path} than in {slice_path}')
    if top_box != own_box:
        failures.append(f'{SLICE} spans {top_box} in {top_path}, {own_box} in {slice_path}')

for failure in failures:
    print(f'FAIL {failure}')
if failures:
    print(f'TOP GDS FAIL ({len(failures)} failures)')
    sys.exit(1)
print(f'TOP GDS PASS: {top_path} holds the layout of {slice_path}')

#!/usr/bin/env python3
# Top-level buses of the routed top

import argparse
import os
import re
from collections import Counter

from common import (ORIENTATION, InputError, list_table, need, number, output_of, read_def, read_flat_timing,
                    registers_by_prefix, run, trace, worst, write_table)

SLICES = 8
LAYER = re.compile(r"^M(\d+)$")


def read_sizes(paths):
    """Macro sizes (um) from LEF files."""
    sizes = {}
    for path in paths:
        need(path)
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name is not None:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    if not sizes:
        raise InputError("the LEF files give no macro size")
    return sizes


def span(low, high):
    return f"{low:,.1f} to {high:,.1f}"


def floorplan(design, sizes):
    """Regions of the built outline (um): die, slice columns and rows, spine, channels, strips."""
    unit = design.units
    slices = {name: place for name, place in design.components.items() if place[0] == "cfr_slice"}
    if len(slices) != SLICES:
        raise InputError(f"the DEF places {len(slices)} slices, expected {SLICES}")
    if "cfr_slice" not in sizes:
        raise InputError("no LEF gives the size of cfr_slice")
    width, height = sizes["cfr_slice"]
    boxes = {name: (x / unit, y / unit, x / unit + width, y / unit + height, orient)
             for name, (master, x, y, orient) in slices.items()}
    xs = sorted({box[:1] + box[2:3] for box in boxes.values()})
    ys = sorted({box[1:2] + box[3:4] for box in boxes.values()})
    if len(xs) != 2 or len(ys) != SLICES // 2:
        raise InputError(f"the slices stand in {len(xs)} columns and {len(ys)} rows, expected 2 and 4")

    points = [(x / unit, y / unit) for x, y in design.die]
    left, right = min(x for x, y in points), max(x for x, y in points)
    bottom, top = min(y for x, y in points), max(y for x, y in points)
    corners = {(left, bottom), (left, top), (right, top), (right, bottom)}
    missing = [corner for corner in corners if corner not in points]
    notch = None
    if len(points) == 6 and len(missing) == 1:
        inner = [point for point in points if point[0] not in (left, right) and point[1] not in (bottom, top)]
        if len(inner) != 1:
            raise InputError(f"unexpected die outline {points}")
        corner, inner = missing[0], inner[0]
        notch = (min(corner[0], inner[0]), min(corner[1], inner[1]), max(corner[0], inner[0]), max(corner[1], inner[1]))
    elif len(points) != 4:
        raise InputError(f"die outline of {len(points)} vertices is not handled")

    regions = [["Die", span(left, right), span(bottom, top)]]
    for column, (low, high) in enumerate(xs):
        members = sorted(name for name, box in boxes.items() if box[0] == low)
        orients = sorted({ORIENTATION.get(boxes[name][4], boxes[name][4]) for name in members})
        regions.append([f"{'West' if column == 0 else 'East'} column, "
                        + ", ".join(f"``{name.split('.')[0]}``" for name in members)
                        + f" ({'/'.join(orients)})", span(low, high), ""])
    for row, (low, high) in enumerate(ys):
        regions.append([f"Row {row}", "", span(low, high)])
    regions.append(["Spine", span(xs[0][1], xs[1][0]), span(ys[0][0], ys[-1][1])])
    for row in range(len(ys) - 1):
        regions.append([f"Channel between rows {row} and {row + 1}", "", span(ys[row][1], ys[row + 1][0])])
    regions.append(["West edge strip", span(left, xs[0][0]), ""])
    regions.append(["South edge strip", "", span(bottom, ys[0][0])])
    regions.append(["North edge strip", "", span(ys[-1][1], top)])
    if notch:
        regions.append(["Strip beside the notch", span(xs[1][1], notch[0]), span(notch[1], notch[3])])
        regions.append(["Bay above the notch", span(xs[1][1], right), span(notch[3], top)])
        regions.append(["Notch (no top cells)", span(notch[0], notch[2]), span(notch[1], notch[3])])
    return regions, (right - left, top - bottom, ys[0][1] - ys[0][0])


def stations(design, sizes):
    unit = design.units
    groups = registers_by_prefix(design)
    wanted = [f"u_spine.g_row[{row}].u_row" for row in range(4)]
    wanted += [f"u_spine.g_half[{half}].u_half" for half in range(2)]
    wanted += ["u_spine.u_centre", "u_spine.u_node"]
    rows = []
    for prefix in wanted:
        names = groups.get(prefix)
        if not names:
            raise InputError(f"the DEF has no register of {prefix}")
        boxes = []
        for name in names:
            master, x, y, orient = design.components[name]
            if master not in sizes:
                raise InputError(f"no LEF gives the size of {master}")
            width, height = sizes[master]
            boxes.append((x / unit, y / unit, x / unit + width, y / unit + height))
        rows.append([f"``{prefix}``", f"{len(names):,}",
                     span(min(box[0] for box in boxes), max(box[2] for box in boxes)),
                     span(min(box[1] for box in boxes), max(box[3] for box in boxes))])
    return rows


def register_names(design):
    if not hasattr(design, "registers"):
        design.registers = sorted((name for name in design.components if "$" in name),
                                  key=lambda name: [int(part) if part.isdigit() else part
                                                    for part in re.split(r"(\d+)", name)])
    return design.registers


def register_bits(design, prefix, signals):
    """Output terminals of the registers of some signals of a block, by bit."""
    pattern = re.compile(re.escape(prefix) + r"(" + "|".join(signals) + r")(\[\d+\])?\$\w+$")
    names = [name for name in register_names(design) if pattern.match(name)]
    if not names:
        raise InputError(f"the DEF has no register {prefix}{'|'.join(signals)}")
    return [output_of(design, name) for name in names]


def slice_pins(slice_index, pins):
    return [(f"g_slice[{slice_index}].u_slice", pin) for pin in pins]


def bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def buses():
    """Each bus: name, route, sources, expected ends by source or None, slack keys."""
    entries = []
    for index in range(SLICES):
        pins = bits("in_iq", 32) + ["in_valid", "in_first"]
        ports = [("PIN", port) for port in [f"in_iq[{32 * index + bit}]" for bit in range(32)]
                 + [f"in_valid[{index}]", f"in_first[{index}]"]]
        entries.append((f"Samples in, ``g_slice[{index}]``", "north ports to the slice",
                        ports, dict(zip(ports, [[pin] for pin in slice_pins(index, pins)])),
                        [("boundary", f"g_slice[{index}].u_slice", "samples_in")]))
    for index in range(SLICES):
        pins = bits("out_iq", 32) + ["out_valid", "out_first"]
        registers = ("", [rf"out_iq\[{32 * index + bit}\]" for bit in range(32)]
                     + [rf"out_valid\[{index}\]", rf"out_first\[{index}\]"])
        entries.append((f"Samples out, ``g_slice[{index}]``", "slice to output register to port",
                        slice_pins(index, pins) + [registers], "ports",
                        [("boundary", f"g_slice[{index}].u_slice", "samples_out"),
                         ("bus", f"output_registers[{index}]", "top", "ports")]))
    for index in range(SLICES):
        entries.append((f"``candidates[{index}]``", f"slice to row station {index // 2}",
                        slice_pins(index, bits("candidate", 215)), None,
                        [("boundary", f"g_slice[{index}].u_slice", "candidate")]))
    for row in range(4):
        entries.append((f"``row_candidates[{row}]``", f"row station {row} to half station {row // 2}",
                        [(f"u_spine.g_row[{row}].u_row.", ["candidate"])], None,
                        [("bus", f"row_candidates[{row}]", f"u_spine.g_row[{row}]", f"u_spine.g_half[{row // 2}]")]))
    for half in range(2):
        entries.append((f"``half_candidates[{half}]``", f"half station {half} to the centre",
                        [(f"u_spine.g_half[{half}].u_half.", ["candidate"])], None,
                        [("bus", f"half_candidates[{half}]", f"u_spine.g_half[{half}]", "u_spine.u_centre")]))
    entries.append(("``broadcast``", "centre to both half stations",
                    [("u_spine.u_centre.", ["broadcast"])], None,
                    [("bus", "broadcast", "u_spine.u_centre", f"u_spine.g_half[{half}]") for half in range(2)]))
    for half in range(2):
        entries.append((f"``half_beams[{half}]``, ``half_slots[{half}]``",
                        f"half station {half} to row stations {2 * half} and {2 * half + 1}",
                        [(f"u_spine.g_half[{half}].u_half.", ["beam", "slot_out"])], None,
                        [("bus", f"half_beams[{half}]", f"u_spine.g_half[{half}]", f"u_spine.g_row[{row}]")
                         for row in (2 * half, 2 * half + 1)]))
    for row in range(4):
        entries.append((f"``row_beams[{row}]``, ``row_slots[{row}]``",
                        f"row station {row} to ``g_slice[{2 * row}]`` and ``g_slice[{2 * row + 1}]``",
                        [(f"u_spine.g_row[{row}].u_row.", ["beam", "slot_out"])],
                        ("rename", [2 * row, 2 * row + 1], {"slot_out": "slot_sync"}),
                        [("boundary", f"g_slice[{index}].u_slice", "beam") for index in (2 * row, 2 * row + 1)]))
    entries.append(("``in_slot``", "port to the spine, and the slot strobe to the half stations",
                    [("PIN", "in_slot")], None,
                    [("bus", "in_slot", "in_slot", "u_spine")]
                    + [("bus", "centre_slot", "u_spine", f"u_spine.g_half[{half}]") for half in range(2)]))

    ring_ports = [("PIN", port) for port in bits("ring_in_data", 16) + ["ring_in_valid"]]
    entries.append(("Ring in", "west port to the feedthrough of ``g_slice[2]``", ring_ports,
                    dict(zip(ring_ports, [[pin] for pin in slice_pins(2, bits("through_east_in", 17))])),
                    [("boundary", "g_slice[2].u_slice", "through_east_in")]))
    entries.append(("Ring to the spine", "feedthrough of ``g_slice[2]`` to the spine's node",
                    slice_pins(2, bits("through_east_out", 17)), None,
                    [("boundary", "g_slice[2].u_slice", "through_east_out")]))
    node = [("u_spine.u_node.", ["ring_out_data", "ring_out_valid"])]
    entries.append(("Ring, spine to ``g_slice[0]``", "spine's node to the first slice", node,
                    ("rename", [0], {"ring_out": "ring_in"}),
                    [("boundary", "g_slice[0].u_slice", "ring_in")]))
    for index in range(SLICES - 1):
        sources = slice_pins(index, bits("ring_out_data", 16) + ["ring_out_valid"])
        ends = slice_pins(index + 1, bits("ring_in_data", 16) + ["ring_in_valid"])
        entries.append((f"Ring, ``g_slice[{index}]`` to ``g_slice[{index + 1}]``", "slice to slice", sources,
                        dict(zip(sources, [[end] for end in ends])),
                        [("boundary", f"g_slice[{index}].u_slice", "ring_out")]))
    sources = slice_pins(7, bits("ring_out_data", 16) + ["ring_out_valid"])
    entries.append(("Ring, ``g_slice[7]`` to ``g_slice[4]``", "last slice to the feedthrough of ``g_slice[4]``",
                    sources, dict(zip(sources, [[end] for end in slice_pins(4, bits("through_west_in", 17))])),
                    [("boundary", "g_slice[7].u_slice", "ring_out")]))
    sources = slice_pins(4, bits("through_west_out", 17))
    ports = [("PIN", port) for port in bits("ring_out_data", 16) + ["ring_out_valid"]]
    entries.append(("Ring out", "feedthrough of ``g_slice[4]`` to the west port", sources,
                    dict(zip(sources, [[port] for port in ports])),
                    [("boundary", "g_slice[4].u_slice", "through_west_out")]))
    return entries


def expand(design, sources):
    """Source terminals of a bus, and its width; register groups become their output pins.

    The output registers of a sample bus (prefix "") are its second stage and add no width."""
    terminals = []
    width = 0
    for source in sources:
        if isinstance(source[1], list) and source[0] == "":
            pattern = re.compile("(" + "|".join(source[1]) + r")\$\w+$")
            names = [name for name in register_names(design) if pattern.match(name)]
            if len(names) != len(source[1]):
                raise InputError(f"found {len(names)} of the {len(source[1])} output registers {source[1][0]}...")
            terminals += [output_of(design, name) for name in names]
        elif isinstance(source[1], list):
            group = register_bits(design, *source)
            terminals += group
            width += len(group)
        else:
            terminals.append(source)
            width += 1
    return terminals, width


def signal_of(instance):
    return instance.rsplit(".", 1)[-1].split("$")[0]


def check_ends(name, design, source, ends, expected):
    """Fail when a bit does not end where its bus must."""
    described = f"{name}: {source[0]} {source[1]} reaches {sorted(ends)}"
    slice_ends = [end for end in ends if end[0] == "PIN" or design.components[end[0]][0] == "cfr_slice"]
    if isinstance(expected, dict):
        if sorted(ends) != sorted(expected[source]):
            raise InputError(f"{described}, expected {expected[source]}")
    elif expected == "ports":
        if source[0].startswith("g_slice"):
            if slice_ends:
                raise InputError(f"{described} before its output register")
        elif ends != [("PIN", signal_of(source[0]))]:
            raise InputError(f"{described}, expected the port {signal_of(source[0])}")
    elif isinstance(expected, tuple):
        _, indices, renames = expected
        pin = signal_of(source[0])
        for old, new in renames.items():
            pin = pin.replace(old, new)
        wanted = sorted((f"g_slice[{index}].u_slice", pin) for index in indices)
        if sorted(ends) != wanted:
            raise InputError(f"{described}, expected {wanted}")
    elif slice_ends:
        raise InputError(f"{described}, expected top cells only")


def measure(design, name, sources, expected):
    lengths = Counter()
    repeaters = Counter()
    terminals, width = expand(design, sources)
    unused = []
    for source in terminals:
        net = design.terminals.get(source)
        if net is not None and design.nets[net][0] == [source]:
            unused.append(source)
            continue
        bit_lengths, bit_repeaters, ends = trace(design, source)
        if not ends:
            raise InputError(f"{name}: {source[0]} {source[1]} reaches no functional pin")
        if sum(bit_lengths.values()) == 0:
            raise InputError(f"{name}: {source[0]} {source[1]} has no routed wire")
        check_ends(name, design, source, ends, expected)
        lengths.update(bit_lengths)
        repeaters.update(bit_repeaters)
    return lengths, repeaters, width, unused


def slack_of(keys, boundary, bus_slacks):
    setups = []
    holds = []
    for key in keys:
        table = boundary if key[0] == "boundary" else bus_slacks
        if key[1:] not in table:
            raise InputError(f"the flat timing logs have no slack for {' '.join(key[1:])}")
        for setup, hold in table[key[1:]]:
            setups.append(setup)
            holds.append(hold)
    return worst(setups), worst(holds)


def generate(arguments):
    design = read_def(arguments.top_def)
    sizes = read_sizes(arguments.lef)
    print(f"Read {len(design.components):,} components and {len(design.nets):,} nets of {arguments.top_def}")

    boundary = {}
    bus_slacks = {}
    for corner in ("SS", "FF"):
        corner_boundary, corner_buses = read_flat_timing(arguments.flat_timing, "func", corner)
        for key, pair in corner_boundary.items():
            boundary.setdefault(key, []).append(pair)
        for key, pair in corner_buses.items():
            bus_slacks.setdefault(key, []).append(pair)

    regions, (die_width, die_height, row_height) = floorplan(design, sizes)
    station_rows = stations(design, sizes)

    measured = []
    for name, route, sources, expected, keys in buses():
        lengths, repeaters, width, unused = measure(design, name, sources, expected)
        setup, hold = slack_of(keys, boundary, bus_slacks)
        count = f"{width}" + (f" ({len(unused)} unloaded)" if unused else "")
        measured.append((name, route, count, lengths, repeaters, setup, hold))
        print(f"{name}: {count} bits, {sum(lengths.values()) / design.units:,.0f} um, "
              f"{sum(repeaters.values())} repeaters, setup {number(setup)} ps, hold {number(hold)} ps")

    layers = sorted({layer for entry in measured for layer in entry[3] if entry[3][layer]},
                    key=lambda layer: int(LAYER.match(layer).group(1)) if LAYER.match(layer) else 99)
    header = ["Bus", "Route", "Bits"] + [f"{layer} (µm)" for layer in layers]
    header += ["Total (µm)", "Repeaters", "Setup (ps)", "Hold (ps)"]
    rows = []
    for name, route, count, lengths, repeaters, setup, hold in measured:
        kinds = Counter()
        for master, amount in repeaters.items():
            kinds[re.sub(r"_ASAP7_75t_\w+$", "", master)] += amount
        repeater_text = ", ".join(f"{amount} {kind}" for kind, amount in sorted(kinds.items(), key=lambda item: -item[1]))
        rows.append([name, route, count]
                    + [f"{lengths[layer] / design.units:,.0f}" for layer in layers]
                    + [f"{sum(lengths.values()) / design.units:,.0f}", repeater_text or "none",
                       number(setup), number(hold)])

    body = list_table(f"Regions of the built outline ({die_width:,.1f} x {die_height:,.1f} µm, "
                      f"slice rows of {row_height:,.1f} µm), µm from the south-west corner",
                      ["Region", "x", "y"], regions, [50, 25, 25])
    body += "\n" + list_table("Register bounding boxes of the spine's stations (µm)",
                              ["Station", "Registers", "x", "y"], station_rows, [40, 12, 24, 24])
    body += "\n" + list_table("Routed buses: wire length by layer summed over the bits, repeaters, "
                              "worst flat timing slack", header, rows)
    body += """
Lengths are the routed wires of the top's nets from the driving pin or register through every
buffer and inverter to the first other cell, slice pin or port, with any branch that reaches
only scan inputs left out. Slack is the worst of the SS and FF corners in the functional mode.
For a bus into or out of a slice it is the slice port group's slack in that context. For the
buses between the spine's stations and from the output registers it is the worst path from the
source registers to the data pins of the next station or to the ports.
"""
    lefs = [path if not os.path.isabs(path) else os.path.basename(path) for path in arguments.lef]
    sources = [arguments.top_def] + lefs + [os.path.join(arguments.flat_timing, "func_{SS,FF}.log")]
    write_table(arguments.out, "scripts/as_built/bus_plan.py", arguments.run, sources, body)


def main():
    parser = argparse.ArgumentParser(description="Routed lengths, repeaters and slack of the top's buses")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs and the slice's LEF")
    parser.add_argument("--flat-timing", required=True, help="folder of the flat timing logs")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    run("bus_plan", lambda: generate(arguments))


if __name__ == "__main__":
    main()

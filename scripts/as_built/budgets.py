#!/usr/bin/env python3
# Slice port budgets in the eight placed contexts

import argparse
import os
import re

from common import (ORIENTATION, InputError, list_table, need, number, read_def, read_flat_timing, run, worst,
                    write_table)

PORTS = re.compile(r"\[get_ports (?:\{([^}]+)\}|([\w]+))\]")


def port_names(text):
    """Port specs of a get_ports list: (base name, bit or '*')."""
    names = []
    for word in text.split():
        match = re.fullmatch(r"(\w+)(?:\[(\d+|\*)\])?", word)
        if not match:
            raise InputError(f"unparsed port {word}")
        names.append((match.group(1), match.group(2) or "*"))
    return names


def ports_in(text):
    match = PORTS.search(text)
    if not match:
        raise InputError(f"no get_ports list in: {text}")
    return match.group(1) or match.group(2)


def read_sdc(path):
    """Budgets of the slice's ports by base name, in ps."""
    need(path)
    variables = {}
    references = {}
    budgets = {}

    def budget(base):
        return budgets.setdefault(base, {})

    with open(path) as sdc:
        for line_number, line in enumerate(sdc, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            where = f"{path} line {line_number}"
            if words[0] == "set" and "get_ports" in line:
                variables[words[1]] = port_names(ports_in(line))
            elif words[0] == "set" and "at_mean_arrival" in line:
                references[words[1]] = re.search(r"at_mean_arrival (\w+)", line).group(1)
            elif words[0] in ("set_input_delay", "set_output_delay"):
                match = re.fullmatch(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) ([\d.]+) (.+)", line)
                if not match:
                    raise InputError(f"{where}: unparsed delay: {line}")
                side, reference, bound, value, target = match.groups()
                if reference not in references:
                    raise InputError(f"{where}: {reference} is not a clock reference")
                if target.startswith("$"):
                    if target[1:] not in variables:
                        raise InputError(f"{where}: {target} is not a port list")
                    ports = variables[target[1:]]
                else:
                    ports = port_names(ports_in(target))
                for base, bit in ports:
                    budget(base).setdefault((side, bound), set()).add(float(value))
            elif words[0] == "set_max_delay" and "get_ports" in line:
                value = float(words[1])
                for base, bit in port_names(ports_in(line)):
                    budget(base).setdefault(("max_delay", "max"), set()).add(value)
            elif words[0] == "set_false_path" and "-hold" in words and "get_ports" in line:
                for base, bit in port_names(ports_in(line)):
                    budget(base)["no_hold"] = True
            elif words[0] == "set_case_analysis":
                for base, bit in port_names(ports_in(line)):
                    budget(base)["constant"] = words[1]
    if not budgets:
        raise InputError(f"{path} sets no port budget")
    return budgets


def read_groups(path):
    """Slice port groups of the flat timing script, in their order."""
    need(path)
    with open(path) as script:
        text = script.read()
    match = re.search(r"set interface_of \[dict create \\\n(.*?)\]", text, re.S)
    if not match:
        raise InputError(f"{path} has no interface_of table")
    words = match.group(1).replace("\\", " ").split()
    if len(words) % 2:
        raise InputError(f"{path}: the interface_of table has an odd number of words")
    groups = {}
    for base, group in zip(words[0::2], words[1::2]):
        groups.setdefault(group, []).append(base)
    return groups


def compact(value):
    return f"{value:,.1f}".rstrip("0").rstrip(".")


def describe(budgets, bases, side):
    """Budget text of one side of a group, e.g. '660 / 40'."""
    texts = []
    for base in bases:
        entry = budgets.get(base, {})
        if side == "input" and ("max_delay", "max") in entry:
            text = f"at most {compact(max(entry[('max_delay', 'max')]))}"
            text += ", no hold" if entry.get("no_hold") else ""
        elif (side, "max") in entry or (side, "min") in entry:
            text = " / ".join(
                "/".join(compact(value) for value in sorted(entry.get((side, bound), ()))) or "none"
                for bound in ("max", "min"))
        else:
            continue
        if text not in texts:
            texts.append(text)
    return ", ".join(texts) if texts else "–"


def slice_orientations(path):
    design = read_def(path, nets=False)
    slices = {}
    for name, (master, x, y, orient) in design.components.items():
        if master == "cfr_slice":
            if orient not in ORIENTATION:
                raise InputError(f"{name} has orientation {orient}")
            slices[name] = ORIENTATION[orient]
    if len(slices) != 8:
        raise InputError(f"{path} places {len(slices)} slices, expected 8")
    return dict(sorted(slices.items()))


def generate(arguments):
    budgets = read_sdc(arguments.sdc)
    groups = read_groups(arguments.groups)
    slacks = {}
    for corner in ("SS", "FF"):
        boundary, _ = read_flat_timing(arguments.flat_timing, "func", corner, buses=False)
        for key, pair in boundary.items():
            slacks.setdefault(key, []).append(pair)
    orientations = slice_orientations(arguments.top_def)

    for slice_name, group in slacks:
        if slice_name not in orientations:
            raise InputError(f"the flat timing log names {slice_name}, which the DEF does not place")
        if group not in groups:
            raise InputError(f"the flat timing log has group {group}, which {arguments.groups} does not define")

    for name in orientations:
        if not any(slice_name == name for slice_name, group in slacks):
            raise InputError(f"the flat timing logs time no port of {name}")

    print(f"Read {len(budgets)} budgeted ports, {len(groups)} groups and {len(slacks)} timed contexts")
    header = ["Group", "Ports", "Input (ps)", "Output (ps)"]
    header += [f"``{name.split('.')[0]}``" + (f" ({orient})" if orient != "R0" else "")
               for name, orient in orientations.items()]
    header.append("Worst")
    rows = []
    for group, bases in groups.items():
        timed = [slacks.get((name, group)) for name in orientations]
        constant = all(budgets.get(base, {}).get("constant") is not None for base in bases)
        if not any(timed):
            if constant:
                continue
            raise InputError(f"group {group} has no timed path in any slice")
        for base in bases:
            if base not in budgets:
                raise InputError(f"port {base} of group {group} has no budget in {arguments.sdc}")
        cells = []
        for pairs in timed:
            if pairs is None:
                cells.append("–")
                continue
            setup = worst(pair[0] for pair in pairs)
            hold = worst(pair[1] for pair in pairs)
            cells.append(f"{number(setup)} / {number(hold)}")
        all_setup = worst(pair[0] for pairs in timed if pairs for pair in pairs)
        all_hold = worst(pair[1] for pairs in timed if pairs for pair in pairs)
        rows.append([f"``{group}``", ", ".join(f"``{base}``" for base in bases),
                     describe(budgets, bases, "input"), describe(budgets, bases, "output")]
                    + cells + [f"{number(all_setup)} / {number(all_hold)}"])

    samples_in = describe(budgets, groups.get("samples_in", []), "input")
    samples_out = describe(budgets, groups.get("samples_out", []), "output")
    if "–" in (samples_in, samples_out):
        raise InputError("the sample port groups have no budget")
    mirrored = [f"``{name.split('.')[0]}``" for name, orient in orientations.items() if orient == "MY"]
    body = list_table("Slice port budgets and flat timing slack (setup / hold, ps)", header, rows)
    body += f"""
Budgets are the slice's functional-mode SDC, given as max / min delay outside the slice and
counted from the mean clock arrival at the slice's registers. Each slack is the worst path
through any port of the group in flat timing of both levels on extracted parasitics, the worst
of the SS and FF corners. A dash marks a context without a timed path. The feedthroughs are
tied off in the slices that do not carry the ring, and the resets have no hold check. The
mirrored slices ({", ".join(mirrored)}) are placed in MY.

The sample ports carry the one rebudget that the specification allows (*Reserved-beam peak
canceller*, *Port budgets*). Their first budgets, 570 ps in and 630 ps out, were derived for
the planned 95 µm slice. The built slice is 144.7 µm tall, so a sample input runs about 470 µm
of M7 from the north edge to row 0 and needs a repeater in each channel. The sample inputs
were moved onto registers at the slice's north edge, and the budgets became {samples_in} in
and {samples_out} out (max / min), with the hold buffers of the inputs in the top's north
strip and channels.
"""
    sources = [arguments.sdc, arguments.groups,
               os.path.join(arguments.flat_timing, "func_{SS,FF}.log"), arguments.top_def]
    write_table(arguments.out, "scripts/as_built/budgets.py", arguments.run, sources, body)


def main():
    parser = argparse.ArgumentParser(description="Slice port budgets and their flat timing slack")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--groups", required=True, help="the flat timing script")
    parser.add_argument("--flat-timing", required=True, help="folder of the flat timing logs")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    run("budgets", lambda: generate(arguments))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Static IR drop and power of both levels

import argparse
import hashlib
import json
import os
import re

from common import InputError, list_table, need, run, write_table

RAILS = ("VDD", "VSS")
IR_FIELDS = {
    "supply": re.compile(r"^Supply voltage\s*:\s*(\S+) V"),
    "drop": re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V"),
    "percent": re.compile(r"^Percentage drop\s*:\s*(\S+) %"),
}
POWER_FIGURES = ("power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw", "macro_power_mw",
                 "leakage_power_mw")


def read_ir(folder, rail):
    path = need(os.path.join(folder, "ir", f"{rail}.log"))
    values = {}
    with open(path) as log:
        for line in log:
            for field, pattern in IR_FIELDS.items():
                match = pattern.match(line.strip())
                if match:
                    values[field] = float(match.group(1))
    missing = [field for field in IR_FIELDS if field not in values]
    if missing:
        raise InputError(f"{path} has no IR report ({', '.join(missing)} missing)")
    return values


def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    with open(path) as text:
        report = json.load(text)
    checks = report.get("checks", {})
    for check in ("ir", "power"):
        if check not in checks or checks[check].get("status") in (None, "not run"):
            raise InputError(f"{path} has no {check} result")
    limits = {}
    places = {}
    for item in checks["ir"].get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        detail = re.search(r"\(at most ([\d.]+)\), \S+ mV at (.+)$", item.get("text", ""))
        if match and detail:
            limits[match.group(1)] = float(detail.group(1))
            place = re.fullmatch(r"(\S+) (\(.+\))", detail.group(2))
            places[match.group(1)] = f"``{place.group(1)}`` {place.group(2)}" if place else detail.group(2)
    if sorted(limits) != sorted(RAILS):
        raise InputError(f"{path} gives IR limits for {sorted(limits)}, expected {list(RAILS)}")
    figures = checks["power"].get("figures", {})
    power = {}
    for figure in POWER_FIGURES:
        if figure not in figures or figures[figure].get("value") is None:
            raise InputError(f"{path} has no power figure {figure}")
        power[figure] = figures[figure]["value"]
    workload = None
    for item in checks["power"].get("items", []):
        match = re.search(r"on the run (\S+), mode (\w+), corner (\w+)", item.get("text", ""))
        if item.get("name") == "total" and match:
            workload = match.groups()
    if workload is None:
        raise InputError(f"{path} does not name the power run's workload")
    notes = checks["power"].get("notes", []) + checks["ir"].get("notes", [])
    databases = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")}
    return {"name": report.get("name", "?"), "limits": limits, "places": places, "power": power,
            "workload": workload, "notes": notes, "databases": databases, "path": path}


def check_database(report, odb):
    """Fail unless the sign-off ran on this database."""
    need(odb)
    if not report["databases"]:
        raise InputError(f"{report['path']} records no database among its inputs")
    digest = hashlib.sha256()
    with open(odb, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    if digest.hexdigest() not in report["databases"].values():
        raise InputError(f"{report['path']} was made from another database than {odb}")


def generate(arguments):
    levels = [("Top", arguments.top_signoff), ("Slice", arguments.slice_signoff)]
    drops = {}
    reports = {}
    for level, folder in levels:
        reports[level] = read_report(folder)
        for rail in RAILS:
            drops[level, rail] = read_ir(folder, rail)
    check_database(reports["Top"], arguments.top_odb)
    check_database(reports["Slice"], arguments.slice_odb)
    print(f"Read the IR and power results of {reports['Top']['name']} and {reports['Slice']['name']}")

    rows = []
    for rail in RAILS:
        sums = [0.0, 0.0]
        for level, _ in levels:
            drop = drops[level, rail]
            limit = reports[level]["limits"][rail]
            sums = [sums[0] + drop["drop"] * 1000, sums[1] + drop["percent"]]
            rows.append([rail, level, f"{drop['drop'] * 1000:.3g}", f"{drop['percent']:.2f}", f"{limit:g}",
                         "within" if drop["percent"] <= limit else "over", reports[level]["places"][rail]])
        rows.append([rail, "Sum", f"{sums[0]:.3g}", f"{sums[1]:.2f}", f"{arguments.limit:g}",
                     "within" if sums[1] <= arguments.limit else "over", ""])
    body = list_table("Static IR drop by rail and level",
                      ["Rail", "Level", "Drop (mV)", "Drop (%)", "Limit (%)", "Result", "Worst place (µm)"], rows,
                      [8, 8, 10, 10, 10, 10, 44])
    body += (f"\nDrops are static and worst-case, from the sign-off's IR analysis of each level, in % of "
             f"{drops['Top', 'VDD']['supply']:g} V. The sum adds the slice's own worst drop to the top's, "
             f"which bounds the drop at a cell inside a slice.\n\n")

    rows = []
    for level, _ in levels:
        power = reports[level]["power"]
        test, mode, corner = reports[level]["workload"]
        rows.append([level, f"{test}, {mode}, {corner}"]
                    + [f"{power[figure]:,.1f}" for figure in POWER_FIGURES[:5]])
    body += list_table("Power at the workload (mW)",
                       ["Level", "Run, mode, corner", "Total", "Registers", "Logic", "Clock", "Macros"], rows)
    notes = []
    for level, _ in levels:
        for note in reports[level]["notes"]:
            if note not in notes and not note.startswith("static, with ideal supplies"):
                notes.append(note)
    leakage = " and ".join(f"{reports[level]['power']['leakage_power_mw']:,.2f} mW in the {level.lower()}"
                           for level, _ in levels)
    body += (f"\nMacros are the SRAMs in the slice and the eight slices in the top. Leakage is {leakage}. "
             "The sign-off notes:\n\n" + "".join(f"- {note[0].upper()}{note[1:]}.\n" for note in notes))
    sources = [os.path.join(folder, part) for _, folder in levels for part in ("ir/{VDD,VSS}.log", "report.json")]
    sources += [f"{arguments.top_odb} and {arguments.slice_odb} (the databases that the reports name)"]
    write_table(arguments.out, "scripts/as_built/ir_power.py", arguments.run, sources, body)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop and power from the sign-off outputs")
    parser.add_argument("--top-signoff", required=True, help="output folder of the top's sign-off")
    parser.add_argument("--slice-signoff", required=True, help="output folder of the slice's sign-off")
    parser.add_argument("--top-odb", required=True, help="the routed top that the tables describe")
    parser.add_argument("--slice-odb", required=True, help="the routed slice that the tables describe")
    parser.add_argument("--limit", type=float, required=True, help="static drop limit of a rail, in %")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    run("ir_power", lambda: generate(arguments))


if __name__ == "__main__":
    main()

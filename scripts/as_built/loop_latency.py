#!/usr/bin/env python3
# Loop round trip and sample latency of the routed top

import argparse
import re

from common import InputError, list_table, need, run, write_table

SLICES = 8
ANTENNAS = 64
SLICE_LINE = re.compile(r"^slice (\d): round trip (\d+) to (\d+) cycles, pulses (\d+), candidate at E\+(\d+), "
                        r"beam port at E\+(\d+), beam register at E\+(\d+)")
LOOP_LINE = re.compile(r"^(PASS|FAIL) loop: (\d+) cycles at most, limit (\d+), expected (\d+) in every slice")
LATENCY_LINE = re.compile(r"^(PASS|FAIL) latency: (\d+) antennas measured with at least (\d+) samples each, "
                          r"(all equal|not equal), expected (\d+)")
ANTENNA_LINE = re.compile(r"^FIGURE latency_cycles_antenna(\d+) (\d+)$")


def read_log(path):
    need(path)
    slices = {}
    antennas = {}
    loop = None
    latency = None
    with open(path) as log:
        for line in log:
            line = line.strip()
            if SLICE_LINE.match(line):
                values = [int(value) for value in SLICE_LINE.match(line).groups()]
                slices[values[0]] = values[1:]
            elif ANTENNA_LINE.match(line):
                antenna, cycles = (int(value) for value in ANTENNA_LINE.match(line).groups())
                antennas[antenna] = cycles
            elif LOOP_LINE.match(line):
                loop = LOOP_LINE.match(line).groups()
            elif LATENCY_LINE.match(line):
                latency = LATENCY_LINE.match(line).groups()
    if loop is None or latency is None:
        raise InputError(f"{path} has no loop or latency verdict, so the simulation did not finish")
    if sorted(slices) != list(range(SLICES)):
        raise InputError(f"{path} gives the round trip of slices {sorted(slices)}, expected 0 to {SLICES - 1}")
    if sorted(antennas) != list(range(ANTENNAS)):
        raise InputError(f"{path} gives the latency of {len(antennas)} antennas, expected {ANTENNAS}")
    return slices, antennas, loop, latency


def generate(arguments):
    slices, antennas, loop, latency = read_log(arguments.log)
    limit = int(loop[2])
    expected = int(latency[4])
    print(f"Read {len(slices)} round trips and {len(antennas)} latencies from {arguments.log}")

    trips = {trip for values in slices.values() for trip in values[:2]}
    equal = len(trips) == 1
    rows = []
    for index, (shortest, longest, pulses, candidate, port, register) in sorted(slices.items()):
        trip = f"{longest}" if shortest == longest else f"{shortest} to {longest}"
        rows.append([f"``g_slice[{index}]``", trip, str(pulses), f"E+{candidate}", f"E+{register}"])
    body = list_table("Loop round trip in the netlist simulation (cycles)",
                      ["Slice", "Round trip", "Pulses", "Candidate leaves", "Broadcast registered"], rows,
                      [20, 20, 15, 22, 23])
    worst = max(trips)
    meets = equal and worst <= limit
    body += (f"\nThe round trip is {worst} cycles at most and {'the same' if equal else 'not the same'} in "
             f"every slice, against at most {limit} cycles, equal in all slices, in the specification, so "
             f"the loop {'meets' if meets else 'misses'} it. E is the last cycle of a window, and the round "
             f"trip runs from the candidate leaving the slice to the broadcast registered in it.\n\n")

    rows = []
    for index in range(SLICES):
        rows.append([f"``g_slice[{index}]``"] + [str(antennas[8 * index + antenna]) for antenna in range(8)])
    body += list_table("Sample latency from ``in_iq`` to ``out_iq`` by antenna (cycles)",
                       ["Slice"] + [f"Antenna {antenna}" for antenna in range(8)], rows)
    values = sorted(set(antennas.values()))
    measured = str(values[0]) if len(values) == 1 else f"{values[0]} to {values[-1]}"
    meets = values == [expected] and latency[3] == "all equal"
    body += (f"\nEvery antenna was measured on at least {latency[2]} samples. The latency is {measured} "
             f"cycles against the specified {expected}, so it {'meets' if meets else 'misses'} the "
             f"specification.\n")
    write_table(arguments.out, "scripts/as_built/loop_latency.py", arguments.run, [arguments.log], body)


def main():
    parser = argparse.ArgumentParser(description="Loop round trip and sample latency from the netlist simulation")
    parser.add_argument("--log", required=True, help="run log of scripts/netlist_latency.sh")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    run("loop_latency", lambda: generate(arguments))


if __name__ == "__main__":
    main()

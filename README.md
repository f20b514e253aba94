# Reserved-beam peak canceller

This repository holds the peak canceller of a 64T64R massive-MIMO radio unit,
from RTL to layout in ASAP7 at 1,228.8 MHz. The block cuts the peaks of the
64 antenna streams with pulses that carry energy only in the reserved beams
and resource elements. It is built as eight hardened antenna slices
(`cfr_slice`, eight antennas each) placed as mirrored pairs around a spine in
`cfr_top`, which merges the slices' candidates and broadcasts the chosen
pulse back to all of them.

![Routed antenna slice](runs/slice_run_5.png)

The design is **not signed off**. This state is the first full pass of the
slice and the start of the top's: the slice is routed to GDS and has been
through a whole `signoff run` (SIGNOFF FAIL, see *Open*), and the top is
placed with its clock tree built, but its global route did not converge.
The RTL is not frozen yet, because the four-state simulation asks for one
more change.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`, on
the commits given there. Timing is at SS with 5% derates and 25 ps setup
uncertainty. Figures that rest on the SRAMs' typical-only view are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, slice after placement | WNS no worse than −41 ps | −26.4 ps | slice run 5 |
| Main clock, slice routed, extracted | setup and hold met at SS and FF | setup −1.8 ps at SS (2 endpoints), hold met at SS and FF in func | slice sign-off 1 |
| Main clock, spine after placement | WNS no worse than −41 ps | +1.2 ps (all top paths) | top placement 5 |
| Main clock, top after clock tree | met | −98.3 ps (W3 sample output to the south port) | top run 5 |
| Slice routing | no DRC marker | 0 markers, 0 antenna violations; signoff drc, lvs and routing pass | slice run 5, slice sign-off 1 |
| Static IR drop, slice | at most 0.5% (its share of 2.5%) | 1.81% VDD, 1.83% VSS at 59 mW | slice sign-off 1 |
| Slice utilization | 53% | 52.8% at the floorplan, 57% routed | slice run 5 |
| SLVT share | at most 28% at each level | slice 23.1%, top 17.7% | slice run 5, top placement 5 |
| Channels between slice rows | at most 12 µm | 8.64 µm | top placement 5 |
| Slice cells (plan) | about 29,000 | 71,363 | slice run 5 |
| Spine cells (plan) | about 14,000 | 23,555 | top run 5 |
| Samples per 1,000 cycles | 800 (slice), 6,400 (top) | 800, 6,400 | benches, workload |
| Pulses per 1,000 sample periods | at least 41 | 60.6 | top bench, workload |
| Loop round trip | at most 10 cycles, equal in all slices | 8 cycles in every slice | netlist simulation, routed slice in the synthesized top |
| Sample latency | equal on all 64 antennas, as specified (324) | 324 on all 64 | netlist simulation, routed slice in the synthesized top |
| Line and branch coverage | 90% at each level | slice 100% and 100%, top 100% and 99.8% | signoff coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 29 and 18, top 27 and 19 | signoff mutants |
| Scan chains | every chain shifts | 4 of 4 in the routed slice, 34 of 34 in the placed top | scan shift simulation |
| Detector misses of the kept eight | stated in the specification | 0 of 16,004 windows | model statistics |

## What is closed and what is open

Closed:

- The specification, interface, review table, bus plan and integration
  notes in `doc/`, and
  the bit-exact model in `model/`, which writes every bench vector.
- The RTL of both levels at full size, benches whose runs all pass, mutants
  and coverage in CI.
- Constraints by level and mode, with the one rebudget of the sample ports
  (660 ps in, 650 ps out, hold 40 ps in), recorded in the specification and
  in `signoff/cfr_slice.toml`.
- The flow for both levels, one script a stage: synthesis, floorplan, power
  grid, placement, clock tree, global and detailed routing, a timing ECO on
  the routed database, fill, extraction and GDS, and the hand-off views.
- Placed timing within 5% of the period at SS for the slice and the spine.

Open, each with its figure in `signoff/pending`:

- The slice's sign-off items that the first whole run left open (slice
  sign-off 1): setup misses by 1.8 ps at SS, the 68 feedthrough ports have no
  buffer, one clock pin has 69.8 ps of slew at TT (limit 60), and the static
  IR drop is 1.8% against the slice's 0.5% share. Shift-mode hold and
  removal, which failed in that run, pass on the corrected shift SDC.
- The top's global route, which ended with 2,849 overflowed edges along the
  outer edge of E0, where unused feedthrough pins face the notch edge of the
  die, then its detailed routing, ECO, GDS and sign-off run. The W3 sample outputs miss by 98 ps
  after the clock tree, on an unrepeated M7 run over three slices.
- Flat timing across both levels, the netlist simulations and the scan shift
  on the routed netlists.
- The four-state simulation: `candidate[214]` goes unknown after reset at
  both levels, because the P1 tap register `first_tap` has no reset and an
  unknown tap times a zero coefficient stays unknown in gates. The fix is a
  reset on that register, which is the last RTL change before the freeze.

## Test

```
make check
```

`.ci/run` calls this command. It runs `signoff lock`, the design, bench,
coverage and mutant checks of both levels, the flow of `cfr_slice` through
global placement with its gate, `signoff run --early` on both levels and the
floorplan check (with a damaged database that it must reject). It prints
`N passed, M failed` last.

## Build

```
make gds LEVEL=cfr_slice          # slice to build/cfr_slice/8_final.gds
make views LEVEL=cfr_slice        # GDS, LEF, Liberty, netlist, SPEF and SDC in build/cfr_slice/handoff
make gds LEVEL=cfr_top            # the top on the routed slice's views
make signoff                      # both levels, the sign-off command at each and the project's scripts
```

The stages can also be run one at a time (`synth`, `floorplan`, `pdn`,
`global-place`, `place`, `cts`, `global-route`, `route`, `eco`, `final`,
`gds`), with `THREADS` pinning the thread count (8 by default). `build/`
holds every result and can be a link to a cache folder. Each stage writes a
checkpoint database and reruns only when the content of its inputs changes.

The project's own checks, which `make signoff` also runs:

| Target | What it does |
|---|---|
| `make scan-sim LEVEL=...` | shifts a pattern through every scan chain of the netlist |
| `make four-state` | four-state Icarus simulation of the gate netlists, no control output unknown after reset |
| `make targets LEVEL=...` | utilization, SLVT share, channel widths and outline against the specification |
| `make netlist-sim` | loop round trip and the 64 sample latencies in the top's netlist |
| `make flat-timing` | both levels flat with extracted parasitics, at SS and FF in both modes |
| `make script-tests` | each of these on a damaged input, where it must fail |

## Tools

The flow needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off, together with Yosys with `read_slang`, OpenROAD and
OpenSTA, KLayout, Verilator 5, Icarus Verilog, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (default
`/opt/orfs/flow`). Only SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Benches of both levels, the netlist latency bench and the SRAM simulation models |
| `model/` | Reference model and vector generator |
| `tests/cases/` | Vectors written by the model, and the damaged cases of the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `scripts/` | Project checks |
| `doc/` | Specification, interface, review table, bus plan, integration notes |
| `runs/` | Table of runs, run records and layout pictures |

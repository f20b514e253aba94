# Reserved-beam peak canceller

This repository holds the peak canceller of a 64T64R massive-MIMO radio unit,
from RTL to layout in ASAP7 at 1,228.8 MHz. The block cuts the peaks of the
64 antenna streams with pulses that carry energy only in the reserved beams
and resource elements. It is built as eight hardened antenna slices
(`cfr_slice`, eight antennas each) placed as mirrored pairs around a spine in
`cfr_top`, which merges the slices' candidates and broadcasts the chosen
pulse back to all of them.

![Routed antenna slice](runs/slice_run_10.png)

The design is **not signed off**; the antenna slice is. Slice run 10
(slice run 9's clean build, its ECO and the threshold-voltage swap that
this flow adds) passes its whole sign-off run (SIGNOFF PASS). The top's
latest build is top run 17, routed again from top run 14's clock tree with
its critical nets routed resistance-aware. Its sign-off without drc (top
sign-off 5) passes 24 checks, among them the output registers' clock,
static drop (1.99%), levels, equivalence and gate simulation. The bottom
row's sample inputs now meet setup by 66.7 ps in flat timing (−115.7 ps in
top run 15). Setup at SS misses by 107.5 ps, worst inside the spine on
the candidate paths from the lower half station into the centre, and hold at
FF by 11.3 ps on two endpoints; 80 pins are over the slew limit. The ECO's
route left four shorts on one net at a slice's edge, on which routing and
LVS fail; the new route repair stage routes that net again, and its run on
top run 17 is not yet through. The top's DRC (top run 15) fails two M4
rules on the SRAM pins inside the slices, where the sign-off stands no
LEF pins in at the top (a `tool:` row, with the project's own check in its
place).

## RTL freeze

The RTL is frozen at commit 1e859aa. The sample latency is 325 cycles from
`in_iq` to `out_iq` at the top ports on all 64 antennas (324 at a slice's
own ports), with a delay line of D = 32 sample periods. At the 53%
utilization target the slice outline is 145.152 x 144.720 µm, a die area
of 21,006 µm². A later change to the RTL is an ECO.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`,
with the commits given there. Timing is at SS with 5% derates and 25 ps
setup uncertainty. Figures that rest on the SRAMs' typical-only view are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, slice routed, extracted | setup and hold met at SS and FF in both modes | met: setup +5.0 ps at SS, hold +0.9 ps at FF (−13.8 ps setup before the swap stage) | sign-off of slice run 10 (SIGNOFF PASS) |
| Main clock, top after clock tree | met | −1.0 ps setup at SS, hold met; met at FF | top run 14 |
| Main clock, top after global route | met | after repair: −49.7 ps setup at SS, hold met at FF (−30.5 ps before repair; −257.6 ps in top run 14) | top run 17 |
| Main clock, top routed, extracted | setup and hold met at SS and FF in both modes | −107.5 ps setup at SS (561 endpoints, `u_spine.g_half[0]` candidates into `u_spine.u_centre`), met at TT; −11.3 ps hold at FF (2 endpoints, `g_slice[5]` into the `out_valid[5]` register) | top sign-off 5 (top run 17) |
| Top routing | no DRC marker | 4 router markers after the ECO's route, shorts of one net at `g_slice[4]`'s west edge (routing and LVS fail on them); sign-off DRC of top run 15: M4.W.3 3,920 and M4.S.2 84 markers, all within 0.1 µm of an SRAM pin inside a slice (`make drc-black-boxes`) | top run 17, top sign-off 5, top sign-off 4 |
| Static IR drop, top | at most 2.0% | 1.99% (13.9 mV at 490 mW) | top sign-off 5 |
| Slice routing | no DRC marker | 0 markers, 0 antenna violations; sign-off DRC and LVS pass | slice run 9, slice run 10 |
| Top global route | no overflow | no overflow in the first route; 16 detoured nets | top run 17 |
| Output registers' clock | within 40.7 ps of the mean arrival at every corner | at most 38.4 ps | top sign-off 5 |
| Static IR drop, slice | at most 0.5% (its share of 2.5%) | 0.39% at 59 mW | sign-off of slice run 10 |
| Slice utilization | 53% | 52.8% at the floorplan, 57.5% routed | slice run 6 |
| SLVT share | at most 28% at each level | slice 16.0%, top 10.9% | slice run 10, top run 17 |
| Channels between slice rows | at most 12 µm | 8.64 µm | top run 17 |
| Slice cells (plan) | about 29,000 | 71,994 after synthesis | slice run 6 |
| Spine cells (plan) | about 14,000 | 23,913 after synthesis | top run 6 |
| Samples per 1,000 cycles | 800 (slice), 6,400 (top) | 800, 6,400 | benches, workload |
| Pulses per 1,000 sample periods | at least 41 | 60.6 | top bench, workload |
| Loop round trip | at most 10 cycles, equal in all slices | 8 cycles in every slice | netlist simulation, routed top of top run 17 with the routed slice of slice run 10 |
| Sample latency | equal on all 64 antennas, as specified (325) | 325 on all 64 | netlist simulation, routed top of top run 17 with the routed slice of slice run 10 |
| Line and branch coverage | 90% at each level | slice 100% and 100%, top 100% and 99.8% | signoff coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 29 and 19, top 29 and 19 (the survivors change no specified output, see below) | signoff mutants, commit 2b12c67 |
| Scan chains | every chain shifts | 4 of 4 in the routed slice, 34 of 34 in the routed top | scan shift simulation, slice run 10, top run 17 |
| Four-state reset | no control output unknown after reset | 41 of 41 known at both levels | four-state simulation, routed netlists of slice run 10 and top run 17 |
| Detector misses of the kept eight | stated in the specification | 0 of 16,004 windows | model statistics |

## What is closed and what is open

Closed:

- The specification, interface, review table (with the four cases of the
  second review as rows 23 to 26), bus plan and integration notes in
  `doc/`, and the bit-exact model in `model/`, which writes every bench
  vector.
- The RTL of both levels at full size and frozen, benches whose runs all
  pass, hierarchical bench probes, mutants and coverage in CI.
- Constraints by level and mode, with the one rebudget of the sample ports
  (660 ps in, 650 ps out, hold 40 ps in), recorded in the specification and
  in `signoff/cfr_slice.toml`.
- The flow for both levels, one script a stage: synthesis, floorplan, power
  grid, placement, clock tree, global and detailed routing, a timing ECO on
  the routed database, a threshold-voltage swap on its extraction (SLVT
  twins share footprint and pins, so no wire moves), a route repair that
  routes again the nets named by the ECO router's last markers, fill,
  extraction and GDS, and the hand-off views.
- The slice: built to GDS from a clean checkout (slice run 9) and carried
  through the threshold-voltage swap (slice run 10), whose whole sign-off
  run prints SIGNOFF PASS, with its figures in `runs/signoff.csv`.
- The top to GDS on that slice through the ECO and the swap (top run 15,
  whole sign-off in top sign-off 4, and top run 17, sign-off without drc in
  top sign-off 5): the output registers' clock, static drop, levels,
  equivalence and gate simulation pass.

Open, each with its figure in `signoff/pending`:

- The mutant checks of both levels on commit 2b12c67 pass with two
  survivors each. The slice bench run `rerank` and the top bench run
  `low_threshold` catch the three survivors of the previous runs that
  changed an output. The four left change no output under the inputs that
  the specification allows, by the reasoning below. That is argued and not
  proved: the sign-off's equivalence analysis did not settle them, and with
  inputs outside the specification (a period grid that moves inside a
  window, slot strobes off the window boundaries) the first, second and
  fourth can change an output.
  `u_detector.list_on` inverted (rtl/cfr_peak_detector.sv, line 187)
  makes the flag toggle in every cycle between window starts. A window
  closes 77 cycles after it starts, after an even number of toggles, so
  the flag is right at every close unless the period grid moves inside a
  window, which the sample stream never does. Before the first slot after
  a reset the extra closes find an empty list. `beam_busy && mine_next` inverted in `g_lane[0].open`
  (rtl/cfr_slice.sv, line 557) only keeps the lane's clock running while
  the lane is idle, because the lane is active from the take on whenever
  that term is true. `read_enable[1]` stuck at 1 at `g_slice[0]`'s
  delay-line RAM (rtl/cfr_delay_ram.sv, line 13) adds reads that the
  delay line never takes, since it registers each word right after its
  own read. `present && antenna == 3'd6` stuck at 1 in `g_slice[2]`'s
  `limit_due` (rtl/cfr_peak_detector.sv, line 343) loads A² in every cycle
  of a window's first period instead of one. The value is the same, it
  lands after the previous window's threshold compare, and no correction
  is in flight in that period, because corrections end in the window's
  last period.
- The top's setup and hold (top sign-off 5, top run 17): −107.5 ps at SS
  on 561 endpoints, worst on the candidate compare from the lower half
  station into the centre, where the centre's registers are clocked 37 ps
  ahead of the half station's (net of reconvergence); −11.3 ps at FF on
  two endpoints from `g_slice[5]`'s sample outputs. 80 pins are over the slew
  limit at SS. The ECO repaired to +10.5 ps of setup on its estimate, and
  routing every net again took it to −190.4 ps extracted (−107.5 ps after
  the swap): the ECO's full reroute, not the first route, now sets the
  top's slack. Resistance-aware routing fixed the sample inputs (+23.3 ps
  on the worst after the first route, +125.2 ps on `in_iq[30]`).
- The top's routing and LVS (top sign-off 5): the ECO's router left four
  shorts on one net at `g_slice[4]`'s west edge. The route repair stage
  routes that net again; its run on top run 17 has not completed.
- The top's DRC: M4.W.3 (3,920 markers) and M4.S.2 (84). All lie on the
  SRAM pins inside the slices, whose LEF pins the sign-off stands in at
  the slice's level and not at the top's; the row is a `tool:` row, and
  `make drc-black-boxes` stands in for it. Run again with signoff 1.6d,
  as configured and with the SRAMs' LEFs named under `[[macro]]`, the
  check gave the same markers on top run 15's GDS. Top run 17's GDS has
  not been through drc.
- Flat timing across both levels, with the figures in `signoff/pending`.
- A recorded (`--record`) sign-off run of the top; the slice's is recorded.

## Test

```
make check
```

`.ci/run` calls this command. It runs `signoff lock`, the design, bench,
coverage and mutant checks of both levels, the benches' hierarchical probes
(`scripts/probe_checks.sh`), the flow of `cfr_slice` through
global placement with its gate, `signoff run --early` on both levels and the
floorplan check (with a damaged database that it must reject). It prints
`N passed, M failed` last.

## Build

```
make gds LEVEL=cfr_slice          # slice to build/cfr_slice/8_final.gds
make gds LEVEL=cfr_top            # the top on the routed slice's views
make handoff                      # both levels, then every hand-off view and MANIFEST in build/handoff
make signoff                      # both levels, the hand-off, the sign-off command at each and the project's scripts
```

The stages can also be run one at a time (`synth`, `floorplan`, `pdn`,
`global-place`, `place`, `cts`, `global-route`, `route`, `eco` (with the swap), `final` (after the route repair),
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
| `make drc-black-boxes` | places the top's M4 DRC markers on the SRAM pins nested in the slices (stands in for the top's `drc`, see below) |
| `make probes` | both benches with their checks on internal registers, every run |
| `make script-tests` | each of these on a damaged input, where it must fail |

Once a layout has its flat timing, sign-off and netlist simulation,
`make as-built TOP_RUN="top run 17" SLICE_RUN="slice run 10"` writes the
as-built tables in `doc/tables/` (port budgets, buses, IR drop and power,
loop and latency) from those outputs and the routed DEF.

## Tools

The flow needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off, together with Yosys with `read_slang`, OpenROAD and
OpenSTA, KLayout, Verilator 5, Icarus Verilog, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (default
`/opt/orfs/flow`). Only SIGNOFF PASS counts as signed off.

Where the command cannot serve the design, the item stays open under a
row of `signoff/pending` whose reason starts with `tool:`, and a small
check of the project's stands in. There is one: at the top, the `drc`
check stands no LEF pins in for the SRAMs nested inside the slice's GDS,
as it does at the slice's own level, so the M4 pads of the slice's vias
onto those pins stand alone and break M4.W.3 and M4.S.2. `make
drc-black-boxes` places every marker of those two rules on an SRAM pin.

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
| `doc/` | Specification, interface, review table, bus plan, integration notes, and the generated as-built tables in `doc/tables/` |
| `runs/` | Table of runs, run records and layout pictures |

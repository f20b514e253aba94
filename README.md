# Reserved-beam peak canceller

This repository holds the peak canceller of a 64T64R massive-MIMO radio unit,
from RTL to layout in ASAP7 at 1,228.8 MHz. The block cuts the peaks of the
64 antenna streams with pulses that carry energy only in the reserved beams
and resource elements. It is built as eight hardened antenna slices
(`cfr_slice`, eight antennas each) placed as mirrored pairs around a spine in
`cfr_top`, which merges the slices' candidates and broadcasts the chosen
pulse back to all of them.

![Routed top of top run 19: the eight slices in four rows, the spine between the columns, the edge strips and the notch in the south-east corner](runs/top_run_19.png)

The design is **not signed off**; the antenna slice is. Slice run 10 passes
its whole sign-off run (SIGNOFF PASS). The top's latest layout is top run 19,
three ECO rounds on top run 17 that repair on the extraction, route again
only the nets that they change, clock the spine's centre 50 ps later and
split the long nets that stay over the slew limit. Top run 18, after two of
those rounds, carries the top's last sign-off without drc (top sign-off 6,
24 checks pass) and its drc. On top run 19 the timing, electrical, clock,
routing, LVS, equivalence and gate-simulation checks were run (top sign-off
7): everything passes but setup at SS, which misses by 18.3 ps on 46
endpoints inside the spine (the lower half station's candidates into the
centre). Hold is met at every corner, at the top and in flat timing. The
top's drc is a `tool:` row, with the project's own check of the markers in
its place. Top run 20, a new placement that holds the centre's logic in its
window, takes those paths to about +30 ps, but a row station's select net
keeps 150 loads on one buffer through both ECO rounds (−85.6 ps). Top run
21, on the same global placement, splits every net of more than 32 loads
into groups of neighbouring loads at placement; after its first ECO round
and swap every setup path at SS meets (+5.0 ps on the extraction), hold at
FF misses by 3.5 ps on two output registers, and its route keeps seven
shorts at slice edges. Its second round's router stopped on a register
pin with no access point (DRT-1231), and its route repair, GDS and
sign-off have not run, so top run 19 is still the top's last complete
layout.

## RTL freeze

The RTL is frozen at commit 1e859aa. The sample latency is 325 cycles from
`in_iq` to `out_iq` at the top ports on all 64 antennas (324 at a slice's
own ports), with a delay line of D = 32 sample periods. At the 53%
utilization target the slice outline is 145.152 x 144.720 µm, a die area
of 21,006 µm². A later change to the RTL is an ECO.

## Targets and results

Figures come from the runs named in the table, recorded in `runs/`, built
with the flow of the commit given. Timing is at SS with 5% derates and 25 ps
setup uncertainty. Figures that rest on the SRAMs' typical-only view are
estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Main clock, slice routed, extracted | setup and hold met at SS and FF in both modes | met: setup +5.0 ps at SS, hold +0.9 ps at FF | slice run 10, its sign-off (SIGNOFF PASS) | ad8bf56 |
| Main clock, top routed, extracted | setup and hold met at SS and FF in both modes | setup −18.3 ps at SS (46 endpoints, `u_spine.g_half[0]` candidates into `u_spine.u_centre`), met at TT (+109.7 ps) and FF; hold met, +14.6 ps at FF | top run 19, top sign-off 7 | 5608836 |
| Main clock, top after the first ECO round, extracted | met | setup +5.0 ps at SS after the swap (−24.7 before it); hold −3.5 ps at FF on 2 endpoints; the flow's report, no sign-off run | top run 21 | 6b83191 |
| Main clock, top after global route | met | after repair −26.6 ps setup at SS, hold met | top run 21 | 951efbb |
| Flat timing of both levels | met in both modes at SS and FF | func SS −18.3 ps inside the spine, every slice port group met in all eight places (candidates +14.3 ps, sample inputs +52.3 ps at worst); func FF, shift SS and shift FF pass | top run 19 with slice run 10 | 5608836 |
| Slew, capacitance, fanout | within Liberty and SDC limits | met at every corner at both levels (top run 18: 8 slew pins over, split in top run 19) | top sign-off 7, slice run 10 | 5608836 |
| Top routing and LVS | no marker, no short or open | 0 router markers, routing and LVS items pass | top run 19, top sign-off 7 | 5608836 |
| Top DRC | no violation | M4.W.3 3,634 and M4.S.2 68 markers on 558 of 2,790 windows, no other judged rule; all within 0.1 µm of an SRAM pin inside a slice (`make drc-black-boxes` passes), a `tool:` row | top runs 18 and 19, drc alone | 5608836 |
| Slice routing | no DRC marker | 0 markers, 0 antenna violations; sign-off DRC and LVS pass | slice run 9, slice run 10 | ad8bf56 |
| Static IR drop, top | at most 2.0% | VDD 1.99%, VSS 1.73% (491 mW) | top sign-off 6 | a4620e2 |
| Static IR drop, slice | at most 0.5% (its share of 2.5%) | 0.39% at 59 mW | slice run 10 | ad8bf56 |
| Output registers' clock | within 40.7 ps of the mean arrival at every corner | at most 30.4 ps | top sign-off 7 | 5608836 |
| Top global route | no overflow | no overflow in the first route; 16 detoured nets | top run 17 | 45996c4 |
| Slice outline | at most 21,006.5 µm² | 145.152 x 144.720 µm, 21,006.4 µm² | slice run 10 | ad8bf56 |
| Slice utilization | 53% | 52.8% at the floorplan, 57.5% routed | slice run 6 | |
| SLVT share | at most 28% at each level | slice 16.0%, top 10.8% | slice run 10, top run 19 | 5608836 |
| Channels between slice rows | at most 12 µm | 8.64 µm | top run 17 | 45996c4 |
| Slice cells (plan) | about 29,000 | 71,994 after synthesis, 77,240 routed | slice run 6, slice run 10 | |
| Spine cells (plan) | about 14,000 | 23,913 after synthesis | top run 6 | |
| Samples per 1,000 cycles | 800 (slice), 6,400 (top) | 800, 6,400 | benches, workload | |
| Pulses per 1,000 sample periods | at least 41 | 60.6 | top bench, workload | |
| Loop round trip | at most 10 cycles, equal in all slices | 8 cycles in every slice | netlist simulation, top run 19 with slice run 10 | 5608836 |
| Sample latency | equal on all 64 antennas, as specified (325) | 325 on all 64 | netlist simulation, top run 19 with slice run 10 | 5608836 |
| Line and branch coverage | 90% at each level | slice 100% and 100%, top 100% and 99.8% | signoff coverage | |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 29 and 19, top 29 and 19 (the survivors change no specified output, see below) | signoff mutants | 0bed98d |
| Scan chains | every chain shifts | 4 of 4 in the routed slice, 34 of 34 in the routed top | scan shift simulation, slice run 10, top run 19 | 5608836 |
| Four-state reset | no control output unknown after reset | 6 of 6 slice outputs and 41 of 41 top outputs known | four-state simulation, slice run 10 and top run 19 | 5608836 |
| Detector misses of the kept eight | stated in the specification | 0 of 16,004 windows | model statistics | |

## What is closed and what is open

Closed:

- The specification, interface, review table (with the four cases of the
  second review as rows 23 to 26), bus plan and integration notes in
  `doc/`, and the bit-exact model in `model/`, which writes every bench
  vector.
- The RTL of both levels at full size and frozen, benches whose runs all
  pass, hierarchical bench probes, mutants and coverage in CI, and a
  planted fault (the slice's phase counter running on through `rst_n`)
  that the slice's sign-off `faults` check sees the bench catch.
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
- The top to GDS on that slice (top run 18, sign-off without drc in top
  sign-off 6; top run 19, timing and layout checks in top sign-off 7):
  routing, LVS, slew and capacitance, the output registers' clock, static
  drop, levels, equivalence, gate simulation and hold at every corner pass,
  and flat timing across both levels meets hold and every slice port
  budget.
- The hand-off views (`make handoff`) and the as-built tables
  (`make as-built`) of the documents.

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
- The top's setup at SS (top sign-off 7, top run 19): −18.3 ps on 46
  endpoints, all from the lower half station's candidates into the centre's
  step-size and digit registers. The compare of the two halves' candidates
  was placed beside the upper half station, 160 µm from the centre's
  registers, so the lower candidate and the compare's result each cross
  about half the spine. Clocking the centre 50 ps later and repairing on the
  extraction took the miss from −107.5 to −20.6 ps (top run 18); a third
  round with a 40 ps margin reached only −18.3 ps, since its estimate read
  58.7 ps better than its extraction. Top run 20 holds the centre's logic
  in its window at global placement (commit 2745375), and its paths into
  the centre then keep about +30 ps on the extraction. That run misses by
  −85.6 ps elsewhere: placement left 150 of row station 0's select loads
  on one BUFx24, the ECO's repair timed that net on the placement estimate
  and added buffers only along its length, and the extraction shows a slew
  of 396 ps at the far loads. Top run 21 (commit 951efbb) splits each net
  of more than 32 loads into groups of neighbouring loads with a buffer
  each before the placement repair (39 nets, 102 buffers), and the ECO does
  the same before its repair. Its extraction before the ECO read −94.2 ps
  (−155.2 in top run 20), with no select net among the worst paths; after
  the first round −24.7 ps against +40.5 on the round's estimate, and +5.0
  ps after the swap, the first top layout with setup met at SS. It is not
  signed off: its second round's router stopped on DRT-1231 (a register
  pin with no access point after the round's legalization, not looked
  into), and its route repair and GDS did not run.
- Hold at FF on top run 21 after its first round: −3.5 ps on `out_iq[135]`
  and `out_iq[128]` from `g_slice[4]`'s sample outputs (the output
  registers are clocked after the slice's); the second round repaired hold
  to +15.0 ps on its estimate, but its route stopped, so that is not
  measured on an extraction.
- Top run 20's route left four shorts on M6 where two nets pass
  `g_slice[5]`'s west edge 0.5 µm into the slice, over its M6 supply pins.
  Top run 21 blocked M6 along the pin edges as well as M7 (commit
  695458d), and its first round still left seven shorts: two of a centre
  net with the M6 blockage at x 151.7 µm, just outside a slice, and five of
  one net at `g_slice[5]`'s west edge, on M6 inside the slice and where M4
  and M5 touch its outline. Both nets run along the spine through the
  congested stretch at the centre window's edges. The flow blocks only M7
  again (commit 615a0f6); the cause of the router's M6 inside the slice is
  not proved.
- The top's DRC: M4.W.3 (3,634 markers) and M4.S.2 (68) on the GDS of top
  runs 18 and 19 alike, on the 558 of 2,790 windows that the check draws. All lie on the
  SRAM pins inside the slices, whose LEF pins the sign-off stands in at the
  slice's level and not at the top's. The row is a `tool:` row, and `make
  drc-black-boxes` places every marker on an SRAM pin. Run with signoff
  1.6d on top run 15 as configured and with the SRAMs' LEFs named under
  `[[macro]]`, the check gave the same two rules both times, and again on
  top run 19 as configured.
- The scan shift script's first run on top run 18 failed to link its
  Verilator build, for a reason not found; the run again passed, as did the
  first run on top run 19.
- The top's ECO in the Makefile runs two rounds, each with the settings of
  top run 19's round (setup margin 40 ps, long nets over the slew limit
  split). Top run 20 is the first build to run them from a first route: the
  estimate and the extraction stayed 126 to 132 ps apart in both rounds
  (+40.2 against −92.1 ps, then +40.3 against −85.6 ps), so the rounds did
  not converge on that layout.
- The ECO rounds at the top route only the nets that they change, but the
  router's first pass still walks the whole die, so each round takes about
  an hour, as long as routing every net. A whole `make signoff` from a clean
  checkout has not been run; its stages add up to about 11 hours at 8
  threads (slice 2.8 hours, top 4.6, both sign-offs and the project's
  scripts about 3.5), against an aim of 5. In top runs 20 and 21 the global
  route stage took 75 and 63 minutes (13 in top run 17), about 41 of them
  in the router's 50 extra iterations to clear 1,307 overflows on the
  spine's vertical layers at the edges of the centre's window, where the
  centre's buses leave it (top placement 6: spreading the centre's moved
  logic inside the window did not change them); the first ECO round took
  84 and 67 minutes.
- A recorded (`--record`) sign-off run of the top; the slice's is recorded.
- Release 1.0 (below).

## Release 1.0

Release 1.0 is the commit on which one `make signoff` from a clean checkout
and `signoff run --release` at both levels pass, with the README's figures
compared with those runs. It has not been made: the top is not signed off,
and its open items are those above and in `signoff/pending`. The tag
`v1.0` is not set.

## Test

```
make check
```

`.ci/run` calls this command. It runs `signoff lock`, the design, bench,
coverage and mutant checks of both levels, the benches' hierarchical probes
(`scripts/probe_checks.sh`), the flow of `cfr_slice` through
global placement with its gate, `signoff run --early` on both levels and the
floorplan check (with a damaged database that it must reject). It prints
`N passed, M failed` last. The checks run in four lanes side by side at
pinned thread counts, sized from `CORES` (every core under `.ci/run`, 4
when you run `make check` yourself). A dry run of `.ci/run` on commit
957805b, from a clean clone with an empty HOME on all 15 cores, took 10
minutes (614 s in the checks) and ended 14 passed, 0 failed. On commit
9559231, `make check` with `CORES=6` from a clean clone with an empty HOME,
beside a top build on 8 cores, took 890 s and ended 14 passed, 0 failed.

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
`make as-built TOP_RUN="top run 19" SLICE_RUN="slice run 10"` writes the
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

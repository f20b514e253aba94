# Reserved-beam peak canceller

This repository holds the peak canceller of a 64T64R massive-MIMO radio unit,
from RTL to layout in ASAP7 at 1,228.8 MHz. The block cuts the peaks of the
64 antenna streams with pulses that carry energy only in the reserved beams
and resource elements. It is built as eight hardened antenna slices
(`cfr_slice`, eight antennas each) placed as mirrored pairs around a spine in
`cfr_top`, which merges the slices' candidates and broadcasts the chosen
pulse back to all of them.

![Routed top of top run 21: the eight slices in four rows, the spine between the columns, the edge strips and the notch in the south-east corner](runs/top_run_21.png)

The design is **not signed off**; the antenna slice is. Slice run 10 passes
its whole sign-off run (SIGNOFF PASS). The top's latest layout is top run
21: nets of more than 32 loads split by place at placement, three ECO rounds
that repair on the extraction and route again only the nets that they
change, and a route repair that routes its last marker net again globally
off the slices' edges. Its whole sign-off run (top sign-off 10, recorded
with `--record`) passes every check but drc: setup +22.6 ps at SS, hold
+11.3 ps at FF, the output registers' clock within 26.4 ps of the mean,
slew, routing and LVS. The top's drc stays a `tool:` row (the SRAM pins
nested in the slices), with the project's own check of the markers in its
place, so the verdict is SIGNOFF OPEN, not PASS. Flat timing across both
levels, the netlist simulation of the loop and the 64 latencies, scan
shift, the four-state run and the layout targets pass on that layout.
Top run 21 is not what the Makefile builds today (its placement and its
first two ECO rounds ran with earlier flows, and its third round is not a
Makefile round); top run 22, the current flow from global placement on,
is detail-routed and not yet through its ECO, and `make signoff` from a clean checkout has not been
run.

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
| Main clock, top routed, extracted | setup and hold met at SS and FF in both modes | met: setup +22.6 ps at SS, hold +11.3 ps at FF | top run 21, top sign-off 10 | eedd61e |
| Top ECO rounds, estimate against extraction | each round confirmed by the extraction after it | setup at SS +40.5 against −24.7 ps (round 1), +40.1 against +17.7 (round 2), +40.5 against +22.6 (round 3) | top run 21 | eedd61e |
| Main clock, top after global route | met | after repair −9.0 ps setup at SS (TNS −20.4), hold met | top run 22 | 25ab876 |
| Flat timing of both levels | met in both modes at SS and FF | met in func and shift at SS and FF; every slice port group met in all eight places (worst: candidates +39.5 ps setup, +5.3 ps hold) | top run 21 with slice run 10 | eedd61e |
| Slew, capacitance, fanout | within Liberty and SDC limits | met at every corner at both levels (top: worst slew 303.5 ps at SS against 320) | top sign-off 10, slice run 10 | eedd61e |
| Top routing and LVS | no marker, no short or open | 0 router markers, routing and LVS items pass | top run 21, top sign-off 10 | eedd61e |
| Top DRC | no violation | M4.W.3 4,732 and M4.S.2 116 markers on 558 of 2,790 windows, no other judged rule; all within 0.1 µm of an SRAM pin inside a slice (`make drc-black-boxes` passes), a `tool:` row | top run 21, top sign-off 10 | eedd61e |
| Slice routing | no DRC marker | 0 markers, 0 antenna violations; sign-off DRC and LVS pass | slice run 9, slice run 10 | ad8bf56 |
| Static IR drop, top | at most 2.0% | VDD 1.99%, VSS 1.73% (491 mW) | top sign-off 10 | eedd61e |
| Static IR drop, slice | at most 0.5% (its share of 2.5%) | 0.39% at 59 mW | slice run 10 | ad8bf56 |
| Output registers' clock | within 40.7 ps of the mean arrival at every corner | at most 26.4 ps (SS) | top sign-off 10 | eedd61e |
| Top global route | no overflow | no overflow in the first route; 16 detoured nets | top run 17 | 45996c4 |
| Slice outline | at most 21,006.5 µm² | 145.152 x 144.720 µm, 21,006.4 µm² | slice run 10 | ad8bf56 |
| Slice utilization | 53% | 52.8% at the floorplan, 57.5% routed | slice run 6 | |
| SLVT share | at most 28% at each level | slice 16.0%, top 8.4% | slice run 10, top run 21 | eedd61e |
| Channels between slice rows | at most 12 µm | 8.64 µm | top run 17 | 45996c4 |
| Slice cells (plan) | about 29,000 | 71,994 after synthesis, 77,240 routed | slice run 6, slice run 10 | |
| Spine cells (plan) | about 14,000 | 23,913 after synthesis | top run 6 | |
| Samples per 1,000 cycles | 800 (slice), 6,400 (top) | 800, 6,400 | benches, workload | |
| Pulses per 1,000 sample periods | at least 41 | 60.6 | top bench, workload | |
| Loop round trip | at most 10 cycles, equal in all slices | 8 cycles in every slice | netlist simulation, top run 21 with slice run 10 | eedd61e |
| Sample latency | equal on all 64 antennas, as specified (325) | 325 on all 64 | netlist simulation, top run 21 with slice run 10 | eedd61e |
| Line and branch coverage | 90% at each level | slice 100% and 100%, top 100% and 99.8% | signoff coverage | |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 29 and 19, top 29 and 19 (the survivors change no specified output, see below) | signoff mutants | 0bed98d |
| Scan chains | every chain shifts | 4 of 4 in the routed slice, 34 of 34 in the routed top | scan shift simulation, slice run 10, top run 21 | eedd61e |
| Four-state reset | no control output unknown after reset | 6 of 6 slice outputs and 41 of 41 top outputs known | four-state simulation, slice run 10 and top run 21 | eedd61e |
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
  grid, placement (with wide nets split by place), clock tree, global and
  detailed routing, a timing ECO on the routed database in rounds that
  route again only what they change, a threshold-voltage swap on its
  extraction (SLVT twins share footprint and pins, so no wire moves), a
  route repair that routes the ECO router's last marker nets again, first
  globally off the slices' edges, fill, extraction and GDS, and the
  hand-off views.
- The slice: built to GDS from a clean checkout (slice run 9) and carried
  through the threshold-voltage swap (slice run 10), whose whole sign-off
  run prints SIGNOFF PASS, with its figures in `runs/signoff.csv`.
- The top to GDS on that slice (top run 21), whose whole sign-off run
  (top sign-off 10, with `--record`) passes every check but drc: slack at
  every corner and mode, slew and capacitance, the output registers'
  clock, routing, LVS, static drop, power, levels, equivalence, gate
  simulation, bench, coverage and mutants. On the same layout flat timing
  across both levels passes in both modes at SS and FF, with every slice
  port budget met in all eight places, and the netlist simulation, scan
  shift, four-state and targets scripts pass.
- The hand-off views (`make handoff`) and the as-built tables
  (`make as-built`) of the documents.

Open (the drc row is the one row left in `signoff/pending`):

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
- The top's DRC, the one open check of its sign-off: M4.W.3 (4,732
  markers) and M4.S.2 (116) on top run 21's GDS (3,634 and 68 on top runs
  18 and 19), on the 558 of 2,790 windows that the check draws, and no
  other judged rule. All lie on the SRAM pins inside the slices, whose LEF
  pins the sign-off stands in at the slice's level and not at the top's.
  The row is a `tool:` row, and `make drc-black-boxes` places every marker
  on an SRAM pin. Run with signoff 1.6d on top run 15 as configured and
  with the SRAMs' LEFs named under `[[macro]]`, the check gave the same two
  rules both times, and again on top runs 19 and 21 as configured.
- The scan shift script's first run on top run 18 failed to link its
  Verilator build, for a reason not found; the run again passed, as did the
  first run on top run 19.
- The top's ECO in the Makefile runs two rounds from the first route. Top
  run 21 needed fixes that the Makefile's rounds now carry (commits
  25ab876, ba971e4 and eedd61e): a second attempt when the router stops on
  a pin without an access point (DRT-1231), a route repair that routes its
  marker nets again globally with M7 blocked just inside the slices' pin
  edges, and a later round that takes out the delay cells that the first
  round put ahead of port registers whose leaves it had just moved (they
  made 47 port registers 58 ps late). Top run 21 ran three rounds, the
  last by hand; its rounds' estimates lay 65, 22 and 18 ps from their
  extractions. No build has yet run the current flow from the first route
  to GDS: top run 22 does; its detailed route ended clean (0 markers in 5
  iterations) and its first ECO round had not run at the time of this
  README.
- Each ECO round splits the same two scan-enable nets of the output
  registers (`net10335` and `net10336`, 35 and 34 loads), and the next
  round finds them whole again; why the split does not stay was not looked
  into.
- The ECO rounds at the top route only the nets that they change, but the
  router's first two passes still walk the whole die, so each round takes
  45 to 55 minutes. A whole `make signoff` from a clean checkout has not
  been run; its stages add up to about 11 hours at 8 threads (slice 2.8
  hours, top about 5, both sign-offs and the project's scripts about 3),
  against an aim of 5. The global route stage takes about an hour, about 41
  minutes of it in the router's 50 extra iterations to clear some 1,300
  overflows on the spine's vertical layers at the edges of the centre's
  window, where the centre's buses leave it (top placement 6).
- Release 1.0 (below).

## Release 1.0

Release 1.0 is the commit on which one `make signoff` from a clean checkout
and `signoff run --release` at both levels pass, with the README's figures
compared with those runs. It has not been made: the top is not signed off
(its whole sign-off, top sign-off 10, is OPEN on the drc `tool:` row, the
one row of `signoff/pending`), and `make signoff` from a clean checkout has
not been run. The tag `v1.0` is not set.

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
beside a top build on 8 cores, took 890 s and ended 14 passed, 0 failed;
on commit d5370f3, with `CORES=4` beside the top's whole sign-off and a
detailed route, 1151 s and 14 passed, 0 failed; on commit 3770893, with
`CORES=6` beside a detailed route, 832 s and 14 passed, 0 failed.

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

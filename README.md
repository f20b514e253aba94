# Reserved-beam peak canceller

This repository holds the peak canceller of a 64T64R massive-MIMO radio unit,
from RTL to layout in ASAP7 at 1,228.8 MHz. The block cuts the peaks of the
64 antenna streams with pulses that carry energy only in the reserved beams
and resource elements. It is built as eight hardened antenna slices
(`cfr_slice`, eight antennas each) placed as mirrored pairs around a spine in
`cfr_top`, which merges the slices' candidates and broadcasts the chosen
pulse back to all of them.

![Routed top of top run 25, on the current RTL: the eight slices in four rows, the spine between the columns, the edge strips and the notch in the south-east corner](runs/top_run_25.png)

The design is **not signed off**. Both levels are built on the current RTL.
The slice (slice run 14) is signed off: its whole sign-off run prints
SIGNOFF PASS, recorded with `--record`. The top on its views (top run 25)
is at GDS, and its whole sign-off run passes every check but drc, which
stays a `tool:` row (the SRAM pins nested in the slices) with the
project's own check of the markers in its place: SIGNOFF OPEN (top
sign-off 13, with `--record`). Commits
a2bf511 and 504f4d3 change the RTL of both levels to mend four faults
found at the ports (rows 27 to 30 of the design review), and the hand-off
writes its SDC views with every value resolved (row 31).

## RTL

The RTL was frozen at commit 1e859aa and changed once after it, at commits
a2bf511 and 504f4d3, which both levels are laid out again on instead of an
ECO. A reset of `clk` clears the lanes' held taps, a slice takes no
broadcast before its first window has closed, the ring node's status word
crosses beside a flag that marks each change of several bits, and the ring
node empties its queue one ring cycle after it sees the `clk` side's reset.
The sample latency is 325 cycles from `in_iq` to `out_iq` at the top ports
on all 64 antennas (324 at a slice's own ports), with a delay line of D = 32
sample periods. The slice outline stays at the freeze's 145.152 x 144.720
µm, a die area of 21,006 µm², which gives 53.2% utilization on the current
netlist (slice run 13).

## Targets and results

Figures come from the runs named in the table, recorded in `runs/`, built
with the flow of the commit given. Timing is at SS with 5% derates and 25 ps
setup uncertainty. Figures that rest on the SRAMs' typical-only view are
estimates. Every row is of the current RTL: the slice's layout figures
are of slice run 14, the top's of top run 25 on slice run 14's views, and
flat timing and the netlist simulations of the two together.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Main clock, slice routed, extracted | setup and hold met at SS and FF in both modes | met: setup +1.3 ps at SS, hold +5.1 ps at FF | slice run 14, its sign-off (SIGNOFF PASS) | b282000 |
| Main clock, top routed, extracted | setup and hold met at SS and FF in both modes | met: setup +18.7 ps at SS, hold +11.8 ps at FF | top run 25, top sign-off 12 | b282000 |
| Top ECO rounds, estimate against extraction | each round confirmed by the extraction after it | setup at SS +40.1 against −43.4 ps (round 1; +5.7 after the swap), +40.3 against +18.7 (round 2); hold at FF +15.0 against −5.6 (round 1), +15.0 against +11.8 (round 2) | top run 25 | b282000 |
| Main clock, top after global route | met | after repair −61.6 ps setup at SS (TNS −22,484), hold met; −135.8 ps on the detailed route's extraction, which the ECO rounds take up; the stage 6,401 s at 8 threads | top run 25 | b282000 |
| Flat timing of both levels | met in both modes at SS and FF | met in func and shift at SS and FF; every slice port group met in all eight places (worst: candidates +19.9 ps setup, +4.7 ps hold) | top run 25 with slice run 14 | b282000 |
| Slew, capacitance, fanout | within Liberty and SDC limits | met at every corner at both levels (top: worst slew 316.3 ps at SS against 320) | top sign-off 12, slice run 14 | b282000 |
| Top routing and LVS | no marker, no short or open | 0 router markers after each ECO round, routing and LVS items pass | top run 25, top sign-off 12 | b282000 |
| Top DRC | no violation | M4.W.3 4,342 and M4.S.2 100 markers on 558 of 2,790 windows, no other judged rule; all 4,442 within 0.1 µm of an SRAM pin inside a slice (`make drc-black-boxes` passes), a `tool:` row | top run 25, top sign-off 12 | b282000 |
| Slice routing | no DRC marker | 0 router markers after each ECO round and the cell moves; sign-off drc (45 of 225 windows), LVS and routing pass | slice run 14 | b282000 |
| Static IR drop, top | at most 2.0% | VDD 1.98%, VSS 1.72% (488.4 mW) | top sign-off 12 | b282000 |
| Static IR drop, slice | at most 0.5% (its share of 2.5%) | VDD 0.39%, VSS 0.41% at 58.8 mW | slice run 14 | b282000 |
| Output registers' clock | within 40.7 ps of the mean arrival at every corner | at most 26.1 ps (SS) | top sign-off 12 | b282000 |
| Top global route | no overflow | none at the end of either route, each after 48 extra iterations (46 and 47 min) | top run 25 | b282000 |
| Slice outline | at most 21,006.5 µm² | 145.152 x 144.720 µm, 21,006.4 µm² | slice run 14 | b282000 |
| Slice utilization | 53% | 53.2% at the floorplan, 57.2% routed | slice run 13, slice run 14 | b282000 |
| SLVT share | at most 28% at each level | slice 12.9%, top 14.5% | slice run 14, top run 25 | b282000 |
| Channels between slice rows | at most 12 µm | 8.64 µm | top run 17 | 45996c4 |
| Slice cells (plan) | about 29,000 | 72,172 after synthesis, 77,650 routed | slice run 13, slice run 14 | b282000 |
| Spine cells (plan) | about 14,000 | 23,851 after synthesis, 32,445 routed | top run 25 | b282000 |
| Samples per 1,000 cycles | 800 (slice), 6,400 (top) | 800, 6,400 | benches, workload | |
| Pulses per 1,000 sample periods | at least 41 | 60.6 | top bench, workload | |
| Loop round trip | at most 10 cycles, equal in all slices | 8 cycles in every slice | netlist simulation, top run 25 with slice run 14 | b282000 |
| Sample latency | equal on all 64 antennas, as specified (325) | 325 on all 64 | netlist simulation, top run 25 with slice run 14 | b282000 |
| Line and branch coverage | 90% at each level | slice 100% and 100%, top 100% and 99.8% | signoff coverage, CI dry run | ad99016 |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 29 and 19, top 29 and 19 (the survivors change no specified output, see below) | signoff mutants, CI dry run | ad99016 |
| Scan chains | every chain shifts | 4 of 4 in the routed slice, 34 of 34 in the routed top | scan shift simulation, slice run 14, top run 25 | b282000 |
| Four-state reset | no control output unknown after reset | 6 of 6 slice outputs and 41 of 41 top outputs known | four-state simulation, slice run 14 and top run 25 | b282000 |
| Detector misses of the kept eight | stated in the specification | 0 of 16,004 windows | model statistics | |

## What is closed and what is open

Closed:

- The specification, interface, review table (with the four cases of the
  second review as rows 23 to 26), bus plan and integration notes in
  `doc/`, and the bit-exact model in `model/`, which writes every bench
  vector.
- The RTL of both levels at full size, with the four faults of review rows
  27 to 30 mended, benches whose runs all pass, hierarchical bench probes,
  mutants and coverage in CI, and a planted fault (the slice's phase
  counter running on through `rst_n`) that the slice's sign-off `faults`
  check sees the bench catch. Each of the four faults has a run that was
  seen to fail on the earlier RTL: slice and top `reset_lane`, slice
  `early_broadcast`, and `status_skew` and `write_skew` at the end of
  `reset_sweep`, with one crossing bit 700 ps late in the probe build.
- The documents' sentences that left the behaviour at the ports or
  registers to a guess, and the false one on `out_valid` during `rst_n`.
- Constraints by level and mode, with the one rebudget of the sample ports
  (660 ps in, 650 ps out, hold 40 ps in), recorded in the specification and
  in `signoff/cfr_slice.toml`.
- The flow for both levels, one script a stage: synthesis, floorplan, power
  grid, placement (with wide nets split by place), clock tree, global and
  detailed routing, a timing ECO on the routed database in rounds (the
  slice's first routes every net again, and every later round only what it
  changes, timed on placement estimates), a threshold-voltage swap on its
  extraction (SLVT twins share footprint and pins, so no wire moves), a
  route repair that moves the cells that a level lists onto other supply
  rails and routes their nets and the ECO router's last marker nets again,
  first globally off the slices' edges, fill, extraction and GDS, and the
  hand-off views.
- On the current RTL, the slice: slice run 13 built from a clean checkout
  of commit 5c2f9c6 by `make signoff` through its first ECO round, and
  slice run 14, which took its databases on through a second ECO round
  and three cell moves onto other supply rails (commit b282000) to GDS.
  Its whole sign-off run prints SIGNOFF PASS (setup +1.3 ps at SS, hold
  +5.1 ps at FF, static drop 0.41%), recorded with `--record` in
  `runs/signoff.csv`, and the scan shift and targets scripts pass on it.
- On the current RTL, the top: top run 25, `make signoff` on commit
  b282000 in a clone that took slice run 14's build over, taken on from
  its global route after a session's stop, to GDS with the Makefile's two
  ECO rounds (0 router markers after each). Its whole sign-off run (top
  sign-off 12) passes every check but drc and record: slack at every
  corner and mode (setup +18.7 ps at SS, hold +11.8 ps at FF), slew and
  capacitance, the output registers' clock, routing, LVS, static drop
  (1.98%), power, levels, equivalence, gate simulation, bench, coverage
  and mutants; record failed on one figure that moved since the recorded
  run of the earlier RTL (excepted endpoints 930 against the 872 of top
  run 22), and top sign-off
  13 ran with `--record`: SIGNOFF OPEN, 28 passed, open: drc, with the
  same figures, now in `runs/signoff.csv`. On the same layout flat timing
  across both levels passes in both modes at SS and FF, and the netlist
  simulation (loop 8 cycles, latency 325 on all 64 antennas), scan shift
  (34 chains), four-state (41 outputs) and targets scripts pass.
- Both levels of the RTL before a2bf511 (slice run 10, SIGNOFF PASS; top
  run 22, top sign-off 11, OPEN on the same drc row), kept in `runs/`.
- The hand-off views (`make handoff`), whose SDC views are written from
  each level's final database with every value resolved and read back in a
  fresh STA session with the hand-off views alone, collected from top run
  25 and slice run 14 (HANDOFF PASS, 15 views), and the as-built tables
  (`make as-built`) of the documents from the same two runs, the clock
  arrival table among them.

Open (the drc row is the one row left in `signoff/pending`):

- The top's sign-off stays OPEN on the drc `tool:` row below. Top run
  25's setup margin is 18.7 ps at SS after the second ECO round, against
  −135.8 ps on its first extraction; the spine centre's paths from the
  half stations and inside the centre set it. Why its two global routes
  needed 48 extra iterations each (top run 24's needed 14) was not read:
  the router cleared the overflow and wrote no congestion report. The
  stage took 6,401 s (top run 24: 1,432 s; top placement 7, with M7 at
  90% of its tracks as the flow keeps it, 498 s at 4 threads). The
  EST-0350 warnings of a missing route on four ring nets between slices 3
  and 4 came while the router worked; those nets have their global route
  in the stage's database, and the detailed route, routing and LVS pass.
- The integration notes' tables of pins by edge and of the slice's clock
  insertion delay are of top run 21 and slice run 10, on the earlier RTL,
  and were not measured again on the current builds.
- The slice's setup margin is 1.3 ps at SS (slice run 14), and the second
  ECO round's threshold-voltage swap stopped at +0.4 ps on the flow's own
  reading, with two paths under its 5 ps margin that no swap improved.
- `flow/cfr_slice_rail_moves.tcl` names three cells and free places of
  slice run 14's database. A build that differs from it before the moves,
  for example at another thread count in the second ECO round (slice run
  14 ran it at 4 threads, the Makefile's default is 8), may name no such
  cell or find the place taken, and then stops at that stage; the moves
  are not yet found from the layout by the flow itself.
- The sign-off's bench takes at most 12 runs a level, and both lists are
  full, so `reset_lane` (both levels) and `early_broadcast` run only in
  `make probes` (Verilator, with the probes), not under the sign-off's
  bench, coverage and mutants. The late crossing bits of `status_skew` and
  `write_skew` exist only in the probe build as well, so a mutant that only
  removed the status word's flag or the queue's extra ring cycle would
  survive the sign-off's mutant check (none was drawn on 504f4d3). The
  write at the reset edge is tested at the slice only, since a spine write
  held through `rst_n` cannot be seen at the top's ports.
- A status read is at most three ring cycles old except where a bank
  switch or a `clk` reset comes within a ring cycle of another change of
  the status registers, which can make it one ring cycle older. The
  interface states this case.
- The hand-off SDC check's first session, the flow's reading, needs the
  `signoff` command's Tcl.
- The mutant checks of both levels on commits 5c2f9c6 and ad99016 pass
  with two survivors each, the same four. The slice bench run `rerank` and
  the top bench run `low_threshold` catch the three survivors of the
  previous runs that changed an output. A spine station that compares
  s >> 16 on 15 bits, a mutant outside the draw, passed every run until
  the top run `limits` ended with a slot in which the field's top bit
  decides at each station; it now fails that run. The four left change no output under the inputs that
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
  (rtl/cfr_slice.sv, line 563) only keeps the lane's clock running while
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
- The top's DRC, the one open check of its sign-off: M4.W.3 (4,342
  markers) and M4.S.2 (100) on top run 25's GDS, as on top run 22's
  (4,732 and 116 on top run 21), on the 558 of 2,790 windows that the check draws, and no
  other judged rule. All lie on the SRAM pins inside the slices, whose LEF
  pins the sign-off stands in at the slice's level and not at the top's.
  The row is a `tool:` row, and `make drc-black-boxes` places every marker
  on an SRAM pin. Run with signoff 1.6d on top run 15 as configured and
  with the SRAMs' LEFs named under `[[macro]]`, the check gave the same two
  rules both times, and again on top runs 19, 21, 22 and 25 as configured.
- The scan shift script's first run on top run 18 failed to link its
  Verilator build, for a reason not found; the run again passed, as did the
  first run on top run 19.
- Top runs 22 and 25 ended both ECO rounds with no router marker, so the
  route repair's new global route off the slices' edges (commit ba971e4)
  has been exercised only by hand, on top run 21. The first round's
  estimate lay 84 ps from its extraction in top run 25 (98 in top run 22),
  which the swap and the second round take up.
- A whole `make signoff` from a clean checkout has not run to its end in
  one go. On the current flow, the slice was built by `make signoff` on
  commit 5c2f9c6 from a clean checkout (slice run 13) and taken on by hand
  with commit b282000 (slice run 14); the top was built by `make signoff`
  on b282000 in a clone holding slice run 14's build (top run 25), in two
  parts, since a session's stop ended its detailed route, and `make` took
  it on from the kept global route. That run ended with a failure in the
  hand-off, whose path check named every view because it resolved the
  build folders in the wrong folder (mended in commit 8f1ad96; the
  hand-off then run again by itself on top run 25: HANDOFF PASS, 15 views). By stage times, the
  target takes about 10.5 hours at 8 threads (the slice about 3.5; the top
  6.1 in top run 25, of which the global route 1.8, the detailed route 1.4
  and the two ECO rounds 2.3; the top's sign-off with the scripts beside it
  about 1), against an aim of 5. Each ECO round and the cell moves take 45
  to 86 minutes, because the router's passes walk the whole die even when
  few nets are to be routed.
- Release 1.0 (below).

## Release 1.0

Release 1.0 is the commit on which one `make signoff` from a clean checkout
and `signoff run --release` at both levels pass, with the README's figures
compared with those runs. It has not been made: the slice of the current
RTL is signed off (slice run 14), the top on it (top run 25) is OPEN on
the drc `tool:` row, the one row of `signoff/pending`, and `make signoff`
from a clean checkout has not run to its end in one go. The tag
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
beside a top build on 8 cores, took 890 s and ended 14 passed, 0 failed;
on commit d5370f3, with `CORES=4` beside the top's whole sign-off and a
detailed route, 1151 s and 14 passed, 0 failed; on commit 3770893, with
`CORES=6` beside a detailed route, 832 s and 14 passed, 0 failed; on
commit b7f573e, with `CORES=6` beside a top ECO round, 832 s and 14
passed, 0 failed; on commit 5c2f9c6, with `CORES=6` beside a slice build
at 8 threads, 1,640 s and 14 passed, 0 failed, of which the slice's
timing-driven global placement at one thread took 1,252 s; on commit
4e5bbad, with `CORES=6` beside a top build at 8 threads, 1,557 s and 14
passed, 0 failed; on commit 947cd85, `.ci/run` from a clean clone with an
empty HOME on all 15 cores, 840 s and 14 passed, 0 failed; on commit
ad99016, the same, 1,258 s in the checks (of which the slice's global
placement took 1,010 s) and 14 passed, 0 failed.

## Build

```
make gds LEVEL=cfr_slice          # slice to build/cfr_slice/8_final.gds
make gds LEVEL=cfr_top            # the top on the routed slice's views
make handoff                      # both levels, then every hand-off view and MANIFEST in build/handoff
make signoff                      # both levels, the hand-off, the sign-off command at each and the project's scripts
```

`make signoff` runs the slice's sign-off and scripts beside the top's build,
and the project's scripts on the top beside the top's sign-off, whose logs
go to `build/signoff_logs/`. The top's detailed route and ECO rounds peak
at 20 to 26 GB (top runs 22 and 23) with the slice's sign-off beside them,
so run nothing large beside the target.

The stages can also be run one at a time (`synth`, `floorplan`, `pdn`,
`global-place`, `place`, `cts`, `global-route`, `route`, `eco` (both rounds with their swaps), `final` (after the route repair and the cell moves),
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
`make as-built TOP_RUN="top run 25" SLICE_RUN="slice run 14"` writes the
as-built tables in `doc/tables/` (port budgets, buses, IR drop and power,
loop and latency, clock arrivals) from those outputs, the routed DEF and
the final netlist.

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

Slice run 14
============

Slice run 13's databases taken on from its first ECO round's threshold-voltage
swap (``7_vt_swap.odb`` and ``7_eco.spef``), with the flow of commit b282000:
a second ECO round and three cells moved onto other supply rails. It was run
at 4 threads in a clone of its own with slice run 13's build folder copied in
(``make gds LEVEL=cfr_slice``, which found every earlier stage up to date),
beside top run 24. The slice's sign-off ran in ``make signoff`` of top run 25,
whose clone took this build folder over unchanged.

.. image:: slice_run_14.png

Cause and fix
-------------

Slice run 13 failed its sign-off on three checks, all from two causes.

- Setup (−31.2 ps in sign-off) and slew at FF (34 pins at up to 0.338 ns):
  the first ECO round had buffered the 129-load select into
  ``u_beam_multiply.beam_low`` with one BUFx24 that the resizer timed on wire
  load models (EST-0027), so the round's estimate (−1.2 ps) lay 68 ps from
  its extraction (−69.0 ps). The second round (``flow/eco_2.tcl``) times the
  nets that it changes on placement estimates, as the top's rounds do, and
  routes again only those nets; for the slice it first splits each net of
  more than 100 loads by place (``flow/cfr_slice_eco_2.tcl``): that select
  and the two other widest nets, of 113 and 109 loads.
- Static drop on VDD (0.58%): four repair buffers side by side on one row
  between two straps drew 53 µW. ``flow/route_fix.tcl`` now moves the cells
  that ``flow/cfr_slice_rail_moves.tcl`` lists, by an even number of rows to
  a free place, and routes their nets again; the three largest went to three
  other pairs of rails. Its first attempt asked for a place two rows down
  that was not free; legalisation put the cell back on its rails, and the
  stage stopped on the check written for that case. The second attempt gave
  each cell an x in a free gap.

Tool lines
----------

::

   7_eco_2          extracted (round 1 after the swap): Timing SS setup: wns -33.8 tns -705.8
                    Split: net9804, 109 loads; net9405, 113 loads; net13175, 129 loads; into 2 branches each
                    setup repair: 3 buffers, 22 resized; hold repair: 1 buffer
                    repaired (estimate): Timing SS setup: wns 0.0 tns 0.0, hold met
                    ECO: 70 cells added, resized or moved, on 168 nets
                    router: 640 violations after the first pass, 0 after 6   (2955 s, 4 threads)
   7_extract_eco_2  Timing SS setup: wns -0.4 tns -0.4, hold met   (37 s)
   7_vt_swap_2      Swap: 10 cells swapped in 8 rounds; setup 0.4 ps at SS (was -0.4), hold 5.1 ps at FF   (241 s)
   7_route_fix      attempt 1: place9833 was legalised onto the rails that it left   (18 s)
                    attempt 2: place9831 +0.54 um, place9833 -0.54 um, place8391 -1.62 um, 5 nets routed again,
                    Routing: 0 DRC markers left after routing them again   (2826 s, 4 threads)
   8_final          Timing SS setup: wns 0.0 tns 0.0, hold met, 57% utilization   (317 s)
   8_gds            (17 s)
   abstract         LEF identical to slice run 13's; SS, TT and FF Liberty each in a session of its own   (100 s)

The router's passes walk the whole die even for five nets, so the cell moves
took 47 minutes; the second round took 49.

Sign-off
--------

``signoff run signoff/cfr_slice.toml -j 6`` in ``make signoff`` of top run
25 (1,289 s)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   FAIL  record       15 of 17 items passed
         fail excepted_endpoints: 1384, recorded as 1004 (within 0.02)
         fail wire_length_um: 3.2837e+05, recorded as 3.4916e+05 (within 6.98e+03)
   figures: ... setup_slack_ns=0.001264 hold_slack_ns=0.005143 ... power_mw=58.817 ...
   SIGNOFF FAIL cfr_slice (not signed off): 29 passed; failed: record

Every check but ``record`` passed; that one compares the figures with
``runs/signoff.csv``, which held slice run 10's (the earlier RTL). The
static drop is 0.39% on VDD and 0.41% on VSS. The scan shift through all
four chains (SCAN PASS) and the targets script (TARGETS PASS: SLVT 12.9%,
utilization 57.2%, outline 145.152 x 144.720 µm) passed in the same run.

The whole sign-off was then run again with ``--record`` in the same clone
(``signoff run signoff/cfr_slice.toml -j 6 --record``, 1,351 s), which wrote
the slice's figures to ``runs/signoff.csv``::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed   (45 of 225 windows)
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed   (survivors: list_on inverted, 'beam_busy && mine_next' inverted, as listed)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=72172 die_area_um2=21006 cell_area_um2=10459 wire_length_um=3.2837e+05
            power_mw=58.817 setup_slack_ns=0.001264 hold_slack_ns=0.005143 timed_endpoints=29060
   SIGNOFF PASS cfr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

This is the slice of the current RTL at GDS, signed off. Its setup margin is
1.3 ps at SS.

The hand-off's SDC views of both modes were written from this final
database (``flow/handoff_sdc.tcl``, SS and FF with its SPEF) and read back
with ``scripts/check_handoff_sdc.sh`` in a fresh sta session with the
slice's hand-off views alone, by hand for the slice only, since
``make handoff`` needs the top: HANDOFF SDC PASS for ``cfr_slice_func`` and
``cfr_slice_shift`` (1,176 input and 1,216 output delays, 2 clocks, 3
maximum delays, 3 false paths, 2 case values, 304 loads and 300 driving
cells, each equal to the flow's reading).

Not done in this run: the flat timing, netlist simulation and four-state
run, which need the top (top run 25), and the hand-off collection.
The cell moves name cells of this build: a build that differs from it
before the moves (another thread count in the second round, for example)
may lack a free place at the x given, and then stops at that stage.

Slice run 13
============

The slice on the RTL of commit 504f4d3 with the flow of commit 5c2f9c6:
timing-driven global placement and the outline of the RTL freeze. It was
built by ``make signoff`` at 8 threads in a clean clone with an empty
``HOME``, started at 03:46 UTC, and stopped with the session at the start
of the first ECO round, 1 h 53 min after the start. The next session ran
``make signoff`` again in the same clone (06:06 UTC), which took up the
build at the ECO round, since the stages' inputs had not changed; the slice
went to GDS, its views and its sign-off, and the top was built on those
views (recorded with the top's runs).

.. image:: slice_run_13.png

Tool lines
----------

::

   1_synth          cells 72172, flops 6934   (280 s)
   2_floorplan      Floorplan: cells 9722.8 um2, macros 1088.5 um2, die 145.152 x 144.720 um, utilization 0.532   (15 s)
   4_global_place   timing-driven   (852 s)
   5_place          tns max -0.6, wns max -0.6   (379 s)
   6_cts            Timing SS setup: wns -13.6 tns -13.6, 1207 hold buffers   (349 s)
   7_global_route   Timing SS setup: wns -37.4 tns -5522.2 before repair, wns -12.5 tns -211.2 after, no overflow   (2107 s)
   7_route          [INFO DRT-0199]   Number of violations = 0. (7 passes), 0 antenna violations   (2584 s)
   7_extract        (36 s)
   ECO 1            extracted: Timing SS setup: wns -41.6 tns -1028.1, hold met
                    repaired (estimate): Timing SS setup: wns -1.2 tns -1.2   (2659 s, every net routed again)
   7_extract_eco    (34 s)
   7_vt_swap        Timing SS setup: wns -69.0 tns -2626.7 before, wns -33.8 tns -705.8 after   (206 s)
   7_route_fix      Routing: 0 nets named by the markers of 7_eco_drc.rpt   (3 s)
   8_final          Timing SS setup: wns -33.8 tns -705.8, hold met, 57% utilization   (317 s)
   8_gds            (15 s)
   abstract         SS, TT and FF views in sessions of their own, LEF   (98 s side by side)

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 11
     - Slice run 12
     - Slice run 13
   * - Die (µm)
     - 145.584 x 146.880
     - 145.584 x 146.880
     - 145.152 x 144.720
   * - WNS / TNS after placement (ps)
     - −82.7 / −40,551
     - −1.8 / −4.6
     - −0.6 / −0.6
   * - WNS / TNS after the clock tree (ps)
     - −43.5 / −684
     - −19.0 / −19.0
     - −13.6 / −13.6
   * - WNS / TNS after the global route (ps)
     - −51.5 / −1,126
     - −26.3 / −806
     - −12.5 / −211
   * - Stages to the global route
     - 3,659 s (the second global route)
     - 3,128 s (6 threads from global placement)
     - 3,995 s

On the smaller die the utilization is 53.2% at the floorplan and 57% after
the global route (11,625 µm² of cells), within the 51% to 58% that the
targets check accepts. The global route's repair took 2,107 s, against
1,176 s in slice run 12, most of it in setup repair on the detector's
correction path and the P1 multiplier's sums.

The detailed route's extraction reads −41.6 ps (TNS −1,028) at SS, 29 ps
worse than the global route's estimate, where slice run 11's extraction was
31 ps better than its estimate. Its five worst paths all run from the
``beam`` input into ``u_beam_multiply.beam_low``.

The ECO round repaired setup to −1.2 ps on its own estimate, and the
extraction of the round's route read −69.0 ps: a 68 ps gap. The round's
``repair_design`` had put one BUFx24 (``wire13165``) on the select that takes
the broadcast into ``u_beam_multiply.beam_low`` (129 loads, 112 fF), and the
resizer timed that new net on wire load models (EST-0027), since the slice
makes no placement estimate in the ECO; the round then routed every net
again. On the extracted wires the net took about 130 ps from that buffer to
its farthest load. The threshold-voltage swap brought the slice to −33.8 ps
(TNS −706, 45 endpoints), all on that select.

Sign-off of the slice (``signoff run signoff/cfr_slice.toml -j 6`` in the
run, 1,376 s)::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 34 pins over; worst _074973_/A2 0.3376 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.031161 ns (at least 0), beam[199] to u_beam_multiply.beam_low[30]$_DFF_P_/D; 43 of 14223 endpoints miss
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 0.57571 % (at most 0.5), 4.03 mV at place8397 (75.6, 41.31)
   FAIL  record       14 of 17 items passed
   SIGNOFF FAIL cfr_slice (not signed off): 26 passed; failed: ir, slack, electrical, record

All 34 pins over the slew limit are loads of that same net (``net13175``).
The drop on VDD, and the highest on VSS (3.33 mV, 0.48%), lie on one row at
x 74 to 77 µm, between the M5 straps at 72.0 and 77.4 µm, where four repair
buffers within 0.6 µm draw 53 µW at the workload; the grid's vias there are
all present, and the rails two rows up and down read under 1 mV. The
record check fails because the figures moved with the new RTL. Every other
check passed: bench, coverage, mutants (two survivors, as listed), equiv,
rtl, gatesim, lvs, drc (45 of 225 windows), crossings, clocks, power, grid.
The scan shift through all four chains and the targets script passed on
its netlist and database.

The three faults are repaired by a second ECO round and a move of three
cells onto other rails, in slice run 14.

Slice run 9
===========

``cfr_slice`` from a clean build (``make gds LEVEL=cfr_slice``) on commit
041bbb5 at 8 threads through detailed routing, then two ECOs on the same
routed database, each followed by fill, GDS and the four views:

- ECO 1, commit 041bbb5 at 8 threads: setup repair to a 3 ps margin,
  repair of slew and capacitance, hold repair, and then every signal wire
  taken up and routed again from the guides (flow/eco.tcl as changed in
  that commit).
- ECO 2, commit 126406e at 6 threads: the same with a 10 ps setup margin
  and slew repaired to 10% under the limit. This is the flow as committed,
  and its views are the ones that top run 14 ends on.

The stages up to detailed routing repeat slice run 8 exactly (same timing
at every stage), which shows that the flow repeats at a fixed thread count.

.. image:: slice_run_9.png

Tool lines
----------

::

   5_place      tns max -87.1, wns max -6.9   (1197 s)
   6_cts        Inserted 190 hold buffers.   Timing SS setup: wns -1.7 tns -4.7   (669 s)
   7_global_route  Timing SS setup: wns -16.8 tns -751.2   Routing: no overflow   (970 s)
   7_route      [INFO DRT-0199]   Number of violations = 0.   [INFO ANT-0002] Found 0 net violations.   (2375 s)

   ECO 1        extracted: SS setup -8.7, hold met
                repair_design: 1 slew violation, 2 buffers in 1 net
                setup repair final: +3.023 ps (4 resized, 1 cloned); 5 hold buffers (hold 5.6 ps)
                ECO: 24 cells added, resized or moved
                route from the guides: 15,856 violations after the first pass, 0 at the end   (2629 s)
   8_final      Timing SS setup: wns -2.8 tns -11.0, hold met, FF met

   ECO 2        repair_design: 16 buffers in 8 nets, 1 resized
                setup repair final: +10.017 ps (49 resized, 12 pin swaps); 6 hold buffers (hold 5.2 ps)
                ECO: 104 cells added, resized or moved
                route from the guides: 15,721 violations after the first pass, 0 at the end   (3612 s)
   8_final      Fill: 280477 filler cells
                Timing SS setup: wns -13.8 tns -156.2, hold met, FF met
                Design area 11694 um^2 58% utilization.

Sign-off of ECO 1
-----------------

``signoff run signoff/cfr_slice.toml -j 4``, without ``--record``, with
the pending rows ``cfr_slice:slack`` and ``cfr_slice:electrical`` taken
out of the run's checkout, took 31 minutes:

::

   FAIL  electrical   fail slew/func/FF: 18 pins over; worst clone3327/A 0.3295 ns (at most 0.32), _088558_/C 0.3289 ns
                      fail slew/shift/FF: 18 pins over; worst clone3327/A 0.3295 ns (at most 0.32), _088558_/C 0.3289 ns
   FAIL  slack        fail setup/func/SS: -0.002849 ns (at least 0), in_start$_DFF_P_/QN to g_lane[1].u_lane.first_coef[18]$_SDFF_PN0_/D; 6 of 14157 endpoints miss
   PASS  drc, lvs, routing, ir, gatesim, equiv, clocks, macros, mutants and 17 more
   SIGNOFF FAIL cfr_slice (not signed off): 26 passed; failed: slack, electrical

Reading
-------

Routing every net again from the guides ends with no violation, as the
first detailed route does, where routing only the changed nets left 65
(slice run 8). But it gives the slice new wires everywhere, and the
extracted setup after it is not the one that the repair reached: +3.0 ps
became −2.8 ps in ECO 1, and +10.0 ps became −13.8 ps in ECO 2. In ECO 2
the worst path runs from ``in_start`` through the slew buffers that the
10% slew margin put on its high-fanout net (``load_slew1768``,
``load_slew1766``) to ``g_lane[1]``'s coefficient registers. A larger
margin in one pass therefore does not close the slice. The next ECO
repairs again on the extraction of the rerouted database and routes only
the nets of that second, small change.

Sign-off of ECO 2
-----------------

The same command on the GDS and views of ECO 2, with the same two rows
taken out, took 27 minutes:

::

   FAIL  slack        fail setup/func/SS: -0.013824 ns (at least 0), in_start$_DFF_P_/QN to g_lane[1].u_lane.first_coef[5]$_SDFF_PN0_/D; 25 of 14157 endpoints miss
   PASS  electrical, drc, lvs, routing, ir, gatesim, equiv, clocks, macros, mutants and 17 more
   SIGNOFF FAIL cfr_slice (not signed off): 27 passed; failed: slack

The slew margin cleared every slew pin, setup passes at TT and FF and in
shift, and hold passes everywhere (0.9 ps at FF is the least). The static
drop is 0.39% at 59 mW. The ``cfr_slice:electrical`` row is removed and
``cfr_slice:slack`` carries the new figure.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 8
     - Slice run 9, ECO 1
     - Slice run 9, ECO 2
   * - WNS setup at SS, final (ps)
     - −8.7 (ECO skipped)
     - −2.8 (sign-off −2.849)
     - −13.8 (sign-off −13.824)
   * - Pins over the slew limit (sign-off)
     - 1 at SS
     - 18 at FF
     - 0
   * - DRC markers after routing
     - 0
     - 0
     - 0
   * - Filler cells
     - 280,559
     - 280,537
     - 280,477

Slice run 13
============

The slice on the RTL of commit 504f4d3 with the flow of commit 5c2f9c6:
timing-driven global placement and the outline of the RTL freeze. It was
built by ``make signoff`` at 8 threads in a clean clone with an empty
``HOME``, started at 03:46 UTC, and stopped with the session at the start
of the first ECO round, 1 h 53 min after the start, so it has no repair after the route,
final stage, views or sign-off.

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
   ECO 1            extracted: Timing SS setup: wns -41.6 tns -1028.1, hold met (stopped at its start)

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
31 ps better than its estimate. The ECO round, which repairs on that
extraction, had only written its starting report when the run was stopped.
The worst paths were not read.

Not done in this run: the ECO round's repair and route, the threshold-voltage
swap, the final stage, GDS, the views, the sign-off and the project's
scripts on the slice, and the whole top.

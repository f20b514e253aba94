Top run 24
==========

The top on the RTL of commit 504f4d3 with the flow of commit 5c2f9c6, built
by ``make signoff`` at 8 threads in the clean clone of slice run 13 (taken up
again at 06:06 UTC), on the views of slice run 13's final database: the slice
after its one ECO round, which missed setup by 33.8 ps inside the slice on the
``beam`` select. It was stopped by hand in its first ECO round's detailed
route (09:30 UTC), once slice run 14 had mended the slice, because a top on
views that change is rebuilt from its floorplan by ``make``, and the machine
was needed for that build (top run 25).

.. image:: top_run_24.png

Tool lines
----------

::

   1_synth          cells 23851, flops 4837   (68 s)
   2_floorplan      Floorplan: slice 145.152 x 144.720 um
                    Floorplan: die 443.232 x 617.760 um, notch 110.808 x 205.200 um, spine 30.024 um, channel 8.640 um   (11 s)
   4_global_place   Scan: chain 32 on clk has 4572 flops, chain 33 on ring_clk has 261 flops   (1128 s)
   5_place          tns max 0.0, wns max 0.0, 64% utilization   (447 s)
   6_cts            Clock: clk registers' mean 553.3 ps, block clk (8) +6.2 ps
                    Timing SS setup: wns -12.8 tns -23.8, hold met   (197 s)
   7_global_route   Timing SS setup: wns -21.5 tns -154.8 before repair, wns -10.1 tns -33.2 after,
                    hold met, Routing: no overflow   (1432 s)
   7_route          Routing: 0 DRC markers left by the router   (4891 s)
   7_extract        (27 s)
   7_eco (round 1)  extracted: Timing SS setup: wns -87.4 tns -34089.6, hold met
                    Clock: port registers -17.3 to 37.1 ps from the registers' mean of 525.3 ps
                    Clock: u_spine_u_centre target 569.0 ps, 261 delay cells ahead of 1601 clock pins
                    repaired (estimate): Timing SS setup: wns -1.9 tns -4.9, hold met
                    (stopped in its detailed route)

The worst extracted paths run, as in top run 22, from the half stations'
``candidate`` registers into the spine centre (``lane_offset``,
``centre_digits``) and from ``centre_mu`` into ``partial_carry``. At the same
point top run 22 read −133.2 ps (TNS −10,772); its two ECO rounds closed it.
This run's global route (−10.1 ps after repair, no overflow, 1,432 s) and
detailed route (0 markers) are the first of the top on the current RTL.

Not done in this run: the rest of the ECO rounds, the final stage, GDS and
the top's sign-off.

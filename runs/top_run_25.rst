Top run 25
==========

The top on the RTL of commit 504f4d3 with the flow of commit b282000, on the
views of slice run 14 (the signed-off slice), built by ``make signoff`` at 8
threads in a clean clone of b282000 whose build folder took slice run 14's
over (``make`` found every slice stage up to date), started at 09:18 UTC. It
was in its detailed route when the session ended, which stops the run; its
databases to the global route are kept.

.. image:: top_run_25.png

Tool lines
----------

::

   1_synth          cells 23851, flops 4837   (67 s)
   2_floorplan      die 443.232 x 617.760 um, as top run 24   (12 s)
   4_global_place   (1051 s)
   5_place          tns max 0.0, wns max 0.0, 64% utilization   (347 s)
   6_cts            Clock: clk registers' mean 553.1 ps, block clk (8) +6.9 ps
                    Timing SS setup: wns -0.7 tns -0.7, hold met   (185 s)
   7_global_route   first route: 50 extra iterations, no overflow (46 min)
                    Timing SS setup: wns -32.8 tns -1829.6 before repair
                    repair_design: 275 buffers in 163 nets; setup repair 39 resized; hold repair 5 buffers
                    full route after repair: 50 extra iterations, no overflow (47 min),
                    32 EST-0350 warnings: missing route to 8 slice pins of four ring nets
                    from g_slice[3] ring_out (data 3, 6, 14 and valid) to g_slice[4] ring_in
                    Timing SS setup: wns -61.6 tns -22484.1, hold met   (6401 s)
   7_route          started 11:35 UTC, stopped with the session

The worst paths after the global route run, as in top runs 22 and 24, from
the half stations' ``candidate`` registers into the spine centre
(``centre_mu``, ``centre_digits``). Top run 24, on slice run 13's views, read
−10.1 ps at the same point and took 1,432 s for the stage, with no warning of
a missing route. Not yet read: why this run's global router needed 50 extra
iterations twice, and whether the four ring nets between slices 3 and 4
have a route at all; the detailed route and its extraction will show
whether either matters.

Not done in this run: the detailed route, the ECO rounds, the final stage,
GDS, the top's sign-off and the project's scripts on the top.

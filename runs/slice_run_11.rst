Slice run 11
============

The first slice on the RTL of commit 504f4d3 (the lanes' held taps cleared
by ``rst_n``, no broadcast taken before the first window has closed, the
ring node's status word with its changing flag and the queue flush a ring
cycle after ``clk_ok`` is seen). It was built by ``make signoff`` at 8
threads in a clean clone with an empty ``HOME``, from synthesis on, and
stopped on its own at the global route. With the flow of commit f6a1b72 it
was taken on from the clock tree to the first ECO round, then stopped by
hand for slice run 12.

.. image:: slice_run_11.png

Tool lines
----------

::

   1_synth          cells 72172, flops 6934 (slice run 10's netlist: 71,994 and 6,901)   (298 s)
   5_place          tns max -40551.0, wns max -82.7   (1115 s)
   6_cts            Timing SS setup: wns -43.5 tns -684.0   (925 s)
   7_global_route   [ERROR GRT-0116] Global routing finished with congestion.   (1297 s)
   7_global_route   flow of f6a1b72: Timing SS setup: wns -51.5 tns -1126.1, Routing: no overflow   (1194 s)
   7_route          [INFO DRT-0199]   Number of violations = 0.   (2696 s)
   ECO 1            extracted: Timing SS setup: wns -20.3 tns -208.2, hold met
                    ECO: 134 cells added, resized or moved, on 329 nets (stopped in its route)

The global route
----------------

The first route cleared its overflow in two extra iterations (13 s). The
repair after it (888 resizes, 62 buffers, 66 hold buffers) was then routed
incrementally, and the incremental route stopped with congestion that it
could not clear (GRT-0116). Commit f6a1b72 routes every net again after the
repair at both levels, as the top already did, and the stage then passed
with no overflow.

The placement
-------------

The worst paths after placement, the clock tree and the global route all
run from ``coef_ready[7]`` into ``u_detector.correct_coef``. On the global
route's database the path starts near the middle of the die (94, 58 µm),
goes to the detector's pick logic at the north-west corner (48, 118 µm),
and comes back to the lanes' coefficient multiplexers at the south edge
(103, 10 µm): about 270 µm of wire on a die 145 µm wide, with 185 ps in the
buffer tree of ``pick_antenna``. The slice's global placement was driven by
wirelength alone. Commit a47619c makes it timing-driven, which slice run 12
measures on the same netlist.

Not done in this run: the ECO round's route, the final stage, GDS, the
views and the sign-off.

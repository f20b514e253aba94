Top placement 8
===============

A trial of the top on the RTL of commit 504f4d3, with the flow of commit
a47619c, built to the global route at 8 threads on views of slice run 12's
clock-tree database (``BLOCK_SOURCE=6_cts``). It was run to see that the
spine's new ring node synthesizes, places and routes globally, and is not a
layout to sign off.

.. image:: top_place_8.png

Tool lines
----------

::

   1_synth          cells 23851, flops 4837   (62 s)
   2_floorplan      Floorplan: slice 145.584 x 146.880 um
                    Floorplan: die 444.528 x 626.400 um, notch 111.240 x 209.520 um, spine 30.024 um, channel 8.640 um
   4_global_place   (1145 s)
   5_place          tns max 0.0, wns max 0.0   (388 s)
   6_cts            Timing SS setup: wns 0.0 tns 0.0   (196 s)
   7_global_route   Timing SS setup: wns -37.4 tns -417.4 before repair, wns -58.6 tns -6484.7 after the full route, no overflow   (1179 s)

The 383 failing endpoints after the global route are all in the spine's
centre: 198 of ``centre_digits``, 158 of ``centre_mu``, and a few of its
partial sums, lane ages and offsets. They take the row stations' choice of
the slices' candidates. The slice views come from the clock-tree database,
whose clock latency is not the routed slice's, so these paths say nothing
yet about the top on the final slice. The repair's own estimate reached
+0.2 ps before the nets were routed again.

The die is larger than the top's outline (443.232 x 617.760 µm) because the
slice of slice run 12 was larger than the RTL freeze's outline, which commit
5c2f9c6 restores.

Not done in this run: the detailed route, the ECO rounds, the final stage and
the sign-off.

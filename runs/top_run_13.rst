Top run 13
==========

``cfr_top`` clock tree and global routing on the placement of top runs 10
and 11, with the grid of the current ``flow/cfr_top_pdn.tcl`` (commit
1ba6664) built again over it and the views of slice run 8, on commit
5bb6f60, at 8 threads for the clock tree and 6 for global routing. Its aim
was to tell the placement of top run 12 from the rest of what changed.

The run was not finished: the machine it ran on was shut down while the
repair after global routing was in its hold pass, and its databases and
logs went with it. The figures below were read from its logs while it ran.

Tool lines, as read
-------------------

::

   6_cts        clk registers' mean 553.6 ps; block clk -6.8 ps; block ring_clk +10.3 ps after 1 delay cell
                Inserted 639 hold buffers.   Timing SS setup: met   (109 s)
   7_global_route  Total wirelength: 808247 um
                Routing: 132 nets routed longer than 1.5 times their pins' span plus 30 um, 23222 um beyond their spans
                Routing: 63 nets routed longer than 1.5 times their pins' span plus 30 um, 8955 um beyond their spans
                before repair: SS setup -747.1, SS hold -301, FF setup -558, FF hold -329
                after setup repair: SS setup -221.7
                hold repair running when the machine stopped

Diagnosis
---------

On the placement of top runs 10 and 11 the same clock tree, grid and
routing steps as in top run 12 gave 73 mm less wire, a fifth of the
detours, and a worst path before repair of −0.75 ns against −3.8 ns. The
worst path before repair was ``in_iq[49]`` into W1, of which one channel
repeater's hop took 672 ps. Setup repair ended at −222 ps, against −496
ps at the same point in top run 11.

So the placement of top run 12 caused its routing result. That placement
was made with the new grid, and its global placement diverged
(GPL-0324) and went back to a snapshot at an overflow of 0.203, so the
cells were legalised from a placement that had not spread. The next top
run must place again with the current grid without that divergence.

Top run 12
==========

``cfr_top`` from floorplan through global routing on commit cfe4b77, with
the grid of commit 1ba6664 and the views of slice run 8, at 8 threads. The
run was stopped during the repair after global routing, because the
routes before repair missed setup by 3.3 ns.

What changed against top run 11
-------------------------------

- Grid: M5 straps at an offset of 2.304 µm and M8 every 7.2 µm
  (commit 1ba6664), for the top's static drop.
- Slice: the LEF and timing views of slice run 8, so that the top is placed
  on the same abstract that the sign-off reads.
- Clock tree: the output registers back on the register tree, and the slice
  clock pins balanced by delay cells to the registers' mean arrival less
  the slice's insertion delay (flow/cfr_top_cts.tcl).
- Global routing: nets routed over 1.5 times their pins' span plus 30 µm
  are routed again by the incremental router (flow/cfr_top_route.tcl).

Tool lines
----------

::

   4_global_place  [WARNING GPL-0324] Divergence detected between reported values.
                [WARNING GPL-0999] Revert to iter:  315 overflow: 0.203
                Placement: 680 channel repeaters   (655 s)
   6_cts        [INFO CTS-0036]  inserted 0 delay buffers   (latency balancing of clk)
                Clock: clk registers' mean 552.9 ps, 0 delay cells: block clk (8) -6.1 ps
                Clock: ring_clk registers' mean 356.8 ps, 1 delay cells: block ring_clk (8) +9.9 ps
                Inserted 616 hold buffers.   Timing SS setup: met   (131 s)
   7_global_route  50 extra iterations, Total wirelength: 881457 um
                Routing: 273 nets routed longer than 1.5 times their pins' span plus 30 um, 81032 um beyond their spans
                Routing: 238 nets routed longer than 1.5 times their pins' span plus 30 um, 68293 um beyond their spans
                Timing SS setup: wns -3805.0 tns -575641.1
                Timing SS hold: wns -734.7
                Timing FF setup: wns -2687.1
                Timing FF hold: wns -715.8

Diagnosis
---------

The clock tree did what was asked of it. Every register's clock now
arrives at about 553 ps at SS instead of 875 ps, the slices' ``clk`` pins
are 6 ps from their target, and the tree needed 616 hold buffers (1,839 in
top run 11). The output registers are −7 to +64 ps from the registers'
mean, and the 47 over 40.7 ps stand at the south-west corner of the south
edge.

Global routing was the worst so far. Before any repair the longest detours
were spine nets between y = 225 and 400 µm (``first_candidate``,
``second_candidate`` and ``beams`` bits, each with two or three pins within
30 µm of one another) that left the spine through the channels, ran along
the west or east edge strip and came back, about 600 µm beyond their span.
One such net took 2.07 ns. After the 273 detoured nets were routed again, 238
were still detoured, the total detour fell from 81 mm to 68 mm, but the worst
path grew from −3.34 ns to −3.81 ns.

Three diagnostic routes of the same clock-tree database, stopped after the
first route, separate the causes:

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - as committed
     - 881,457 µm, 273 detoured nets, −3.34 ns before and −3.81 ns after routing them again
   * - no M7 blockages at the slice edges
     - 883,104 µm, overflow left after 50 iterations (GRT-0116)
   * - grid rebuilt as before commit 1ba6664
     - 260 detoured nets, −3.52 ns after routing them again

Neither the blockages nor the new grid caused it. The cell area in the
spine is the same as in the placement of top runs 10 and 11 (40 to 45% of
the spine between y = 200 and 400 µm in both), but global placement at 8
threads diverged and went back to a snapshot at an overflow of 0.203. The
log of top run 10's global placement that is left ends before its last
iterations, so the two cannot be compared there. Top run 13 repeats the clock
tree and global routing on the placement of top runs 10 and 11 with the
new grid, to tell the placement from the rest.

Top run 14
==========

``cfr_top`` from synthesis, with the slice of slice run 9, from the
checkout of commit 2e7ae5e with the global placement change of commit
cf92e53 (``flow/global_place.tcl`` and the ``window_placement_args``
setting), run stage by stage. The top's floorplan, grid and
placement were made on the slice's views abstracted from its placement
(``BLOCK_SOURCE=5_place``), its clock tree, global and detailed routing on
the views of the slice's clock-tree database (``6_cts``: the same LEF, and
a clock insertion delay of 210 to 287 ps at SS), and the ECO and the final
stages on the views of the routed slice of slice run 9. Thread counts:
4 for global placement, 3 for placement, 4 for the clock tree and global
routing, 8 for detailed routing.

The run's global placement settings were chosen by the trials below, each
from the same power grid database, and judged at placement and, for two
of them, at global routing.

Global placement trials
-----------------------

The top places in two passes: a first one over all cells, then a second
one with the spine stations' flops held in their windows. In every trial
the first pass ended at an overflow of 0.10 (iteration 353) and the
trouble was in the second.

.. list-table::
   :header-rows: 1

   * - Second pass
     - Second pass result
     - After placement
     - After global routing
   * - as committed before (timing-driven, two reweights)
     - re-buffered the nets at overflow 0.19, then diverged (GPL-0324) and went back to iteration 310, overflow 0.192
     - stopped before placement
     -
   * - timing-driven, early reweight only (this run)
     - diverged at iteration 320 to 330 and went back to iteration 310, overflow 0.192
     - setup met at SS, HPWL 655,829 µm
     - no overflow, first route in 82 s; 15 detoured nets, 1.1 mm beyond their spans
   * - timing-driven, stopped at an overflow of 0.3
     - ended at iteration 266, overflow 0.299
     - setup −54.9 ps, HPWL 669,588 µm
     - overflow left after the first route; stopped in the 17th extra iteration
   * - no second pass (flops moved into their windows only)
     - 
     - setup −4.1 ps, HPWL 920,800 µm
     -
   * - without timing weights (from the first pass's places, or from a new initial placement, or with a higher first density penalty)
     - HPWL grew from 0.6 to 12 million µm after iteration 320 to 400, and the pass ran to its 5,000 iteration limit
     - stopped
     -
   * - timing-driven from the first pass's places
     - diverged at overflow 0.18 and went back to overflow 0.202
     - stopped
     -

Every second pass breaks down once its overflow falls below about 0.2 to
0.27. The cause has not been found; the likeliest is the held flops, which
are fixed in slots every third row and leave bins in the stations'
windows that cannot take their share of the movable cells. The snapshot
at overflow 0.19 places and routes well, so this run keeps it.

.. image:: top_run_14.png

The picture is the placed top (``5_place.png``); the standard cells are too
small to show at this scale beside the slices.

Tool lines
----------

::

   5_place      setup met at SS, HPWL 655,829 um; Design area 172802 um^2 64% utilization.   (277 s)
   6_cts        Clock: 16 block clock pins buffered
                Clock: clk registers' mean 600.7 ps, 1 delay cells: block clk (8) +8.2 ps
                Clock: ring_clk registers' mean 374.2 ps, 1 delay cells: block ring_clk (8) +4.8 ps
                Inserted 1381 hold buffers.   Timing SS setup: wns -1.0, hold met, FF met   (223 s)
   7_global_route  Total wirelength: 764052 um   Routing: no overflow (no extra iteration)
                Routing: 15 nets routed longer than 1.5 times their pins' span plus 30 um, 1112 um beyond their spans
                before repair: SS setup -257.6, SS hold met, FF setup -83.6, FF hold -60.5
                setup repair final: -96.2 ps, 397 endpoints (g_slice[0].u_slice/in_iq[17]); 645 hold buffers
                after repair: SS setup -46.4 tns -7948.4, SS hold met, FF setup met, FF hold -0.3   (1699 s)
   7_route      first pass 8,876 violations, 1,121 after the second, 0 after the sixth
                [INFO ANT-0002] Found 0 net violations.   (4833 s)
   7_eco        not run: 7_route.odb was copied to 7_eco.odb (see below)
   8_final      Fill: 725962 filler cells
                Timing SS setup: wns -110.5 tns -37190.2
                Timing SS hold: wns 0.0 tns 0.0
                Timing FF setup: wns 0.0 tns 0.0
                Timing FF hold: wns -22.3 tns -362.5
                Design area 173280 um^2 64% utilization.   (294 s)
   8_gds        213 MB   (37 s)

The first detailed route was killed by the kernel when the machine ran
out of memory (the top's router at 20 GB beside the slice's ECO and a
sign-off run), and was started again; the figures are from the second
start.

Against top runs 11 to 13
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 11
     - Top run 12
     - Top run 13
     - Top run 14
   * - Wirelength after global routing (µm)
     - 820,826
     - 881,457
     - 808,247
     - 764,052
   * - Detoured nets (before their reroute)
     -
     - 273
     - 132
     - 15
   * - SS setup before repair (ps)
     - −1,465.6
     - −3,805 (after the reroute)
     - −747.1
     - −257.6
   * - SS setup after repair (ps)
     - −615.2
     - stopped
     - −221.7 (setup pass)
     - −46.4

The ECO was not run: with the session's time left, the run went from the
routed database straight to fill and GDS, so that the top could be judged
whole. Fill and the final report read the views of the routed slice (slice
run 9, ECO 2), whose slices' clock insertion is later than the clock-tree
view that the tree was balanced to. That shows as hold at FF: −22.3 ps on
``out_valid[5]`` and −16.3 ps on ``out_first[5]``, from ``g_slice[5]`` into
their output registers. The ECO's hold repair, on these views, is the next
step. At SS the worst path after fill is ``in_iq[30]`` into ``g_slice[0]``
(−110.5 ps), then the half station's candidate into the centre's
``centre_mu`` registers (−93.9 ps).

The worst path after global routing starts at ``g_slice[3]``'s candidate
output (416 ps from the slice's clock pin in its clock-tree view) and runs
through the row station's comparison chain into
``u_spine.g_row[1].u_row.candidate[6]``. The sample inputs into the
bottom row, which set the slack of top runs 10 and 11, are no longer the
worst paths.

Top placement 6
===============

Global placement to global route of ``cfr_top`` with the flow of commit
5b1920e at 6 threads, on top run 20's floorplan and power grid and the
views of slice run 10. It differs from top run 21 only in where global
placement sets the centre's far logic: the same 443 cells, which drive
only the centre's registers and stand more than 40 µm above or below its
window, are spread over the half of the window on their side, a row apart
in the order of their distance, instead of all on one row inside each edge
(``hold_cone_in_window`` in ``flow/global_place.tcl``).

Cause looked for
----------------

Top runs 20 and 21 spent 41 to 44 minutes of their global route stage in
the router's 50 extra iterations to clear overflow (3 min 44 s in top run
17). A first global route with no extra iteration
(``-congestion_iterations 0 -allow_congestion``, 16 s) on top run 21's
clock-tree database left 1,307 overflows, almost all vertical on M3, M5
and M7 inside the spine (x 160 to 181 µm) at y 220 to 270 and 340 to 380 µm,
the centre window's edges. The guess was that the cells set on one row at
each edge formed clumps there.

Tool lines
----------

::

   4_global_place  443 of the 13326 cells that drive only u_spine.u_centre. moved into its window, 49,017 um in all   (574 s)
   5_place         Split: 39 nets over 32 loads, 102 buffers; SS setup -1.5 (TNS -1.5) on placement parasitics   (228 s)
   6_cts           SS setup met, FF hold met   (126 s)
   7_global_route  50 extra iterations, 40 min 50 s; no overflow at the end
                   before repair: SS setup -91.2 (TNS -10,495.6)
                   repair_design: 553 buffers in 314 nets; setup repair: 49 resized, 2 buffers
                   after repair: SS setup -28.6 (TNS -477.0), hold met   (4115 s)

The same first route with no extra iteration on this clock-tree database:
1,290 overflows at the same places.

::

                                 top run 21        top placement 6
   placement, SS                 -29.2 / -1,003.5  -1.5 / -1.5
   global route, before repair   -115.4 / -30,286  -91.2 / -10,496
   global route, after repair    -26.6 / -852      -28.6 / -477
   first route's overflows       1,307             1,290
   global route stage            3,779 s (8 thr.)  4,115 s (6 thr.)

(WNS / TNS in ps at SS.)

Result
------

The guess was wrong: the overflow stays, so it comes from the wires that
leave the centre's window along the spine (the congested cells' nets are
the centre's own, ``u_spine.broadcast`` and ``beams``), not from the moved
cells. The spread is kept in the flow for its timing, which is better at
placement and before the global route's repair; after the repair the
worst path is 2 ps worse and the TNS about half. The run was not routed.
The global route stage's time is still open; its fix is in the routes out
of the centre's window (their layers, or the window's width), not tried.

.. image:: top_place_6.png
   :alt: Placement of top placement 6

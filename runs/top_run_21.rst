Top run 21
==========

Top run 20's global placement, then the Makefile's stages from placement
with the flow of commit 951efbb (placement, clock tree, global and detailed
route at 8 threads), extracted with that of e553f2e and repaired with that
of 6b83191 (the ECO rounds at 9 threads), on the views of slice run 10. Two changes against top run 20:

- Before the placement repair, every net of standard cells with more than
  32 loads is cut into groups of neighbouring loads, each with a BUFx8 of
  its own at the group's centre (``flow/split.tcl``, ``split_max_loads``
  in ``flow/cfr_top.tcl``). The ECO splits in the same way any net still
  over 32 loads before its repair.
- M6 is blocked 0.7 µm either side of each slice's pin edges as well as M7
  (``edge_blockages`` in ``flow/cfr_top.tcl``), against top run 20's four
  M6 shorts at ``g_slice[5]``'s west edge. The flow no longer does this
  after this run (see *Markers*).

Cause
-----

Top run 20 missed by −85.6 ps after two ECO rounds on the 86 candidate
registers of row station 0. The station's select drives the muxes of its
215 candidate bits; placement left 150 of them on one BUFx24, and the ECO
buffered the net only along its length, so its far loads saw 396 ps of slew
on the extraction (*Top run 20*, *Second round*).

Tool lines
----------

::

   4_global_place  top run 20's database (the same flow and settings)
   5_place         Split: 39 nets over 32 loads, 102 buffers (net6997, the 150 loads of row station 0's select, into 5)
                   SS setup -29.2 (TNS -1,003.5) on placement parasitics, ideal clocks; SLVT 7.9%   (176 s)
   6_cts           SS setup met, FF hold met   (130 s)
   7_global_route  first route: 50 extra iterations to clear overflow, 41 min 25 s; no overflow at the end
                   before repair: SS setup -115.4 (TNS -30,285.5)
                   repair_design: 550 buffers in 319 nets; setup repair: 111 resized, 6 buffers, final +0.4
                   after repair and the incremental route: SS setup -26.6 (TNS -852.4), hold met   (3779 s)
   7_route         11,116 violations after the first pass, 0 after 21 iterations
                   (4993 s, of which 11 minutes held while another router ran)
   7_eco           extracted before repair: SS setup -94.2 (TNS -20,366.1), FF hold -4.9
                   Clock: 7 leaves moved up the tree for port registers up to 44.6 ps late;
                   centre 359 delay cells ahead of its 1601 clock pins; output registers 15 cells
                   Split: 2 nets over 32 loads, 4 buffers
                   repair_design: 682 buffers in 505 nets, 197 resized; ECO: 3 extracted nets over the slew limit split halfway
                   setup repair: 517 resized, final +40.5 ps; hold repair: 530 buffers, +15.0 ps
                   4005 cells added, resized or moved, on 7810 nets
                   route of those nets: 27,476, 1,595, 797, 109, 78, 12, 12, then 7 for 13 iterations   (4025 s)
   7_vt_swap       extracted: SS setup -24.7 (TNS -71.3), FF hold -3.5 (TNS -6.0)
                   25 cells swapped: SS setup +5.0, FF hold -3.5; SLVT 8.3% of 31,824 cells   (75 s)

The first start of the first round, with the flow of e553f2e, stopped on
``EST-0104`` (inconsistent parasitics state) as the ECO put the centre's
clock delay cells in: here, for the first time, the clock rebalance moved
leaves (seven, for port registers up to 44.6 ps late), and it connects them
in the database outside the resizer. The ECO now makes the estimate again
after a rebalance that moves leaves, before reading the extraction over it
(commit 6b83191).

Against top run 20, from the same global placement:

::

                                     top run 20          top run 21
   placement                         -21.8 / -623        -29.2 / -1,004
   global route, before repair       -121.6 / -44,747    -115.4 / -30,286
   global route, after repair        -29.3 / -1,187      -26.6 / -852
   extracted, before the ECO         -155.2 / -40,517    -94.2 / -20,366
   round 1: estimate, extraction     +40.2, -92.1        +40.5, -24.7
   round 1, after the swap           -79.5 / -3,933      +5.0 / 0
   FF hold after round 1's swap      +8.6                -3.5 (two out_iq registers)

(WNS / TNS in ps at SS.) Before the ECO, the select nets of the row
stations no longer appear among the worst paths: the worst five are the
centre's lane registers from ``u_spine.last_peak`` (−94.2 ps, an INVx1 and
a MAJx2 driving long wires, 140 and 116 ps), which the repair sizes up.
After the first round and its swap every setup path at SS meets; the
estimate of the round lay 65 ps from its extraction, against 132 ps in top
run 20. Hold at FF misses by 3.5 ps on ``out_iq[135]`` and ``out_iq[128]``
from ``g_slice[4]``'s sample outputs, the class of the specification's
output registers clocked after the slice's (item 3 of the closure).

Markers
-------

The first round's route ended with seven markers that 13 iterations did not
change: two shorts of ``u_spine.u_centre.tree_carry[311]`` with the new M6
blockage along a slice's east edge (x 151.7 µm, y 330.5 and 350.1 µm), and
five of ``net11928`` at ``g_slice[5]``'s west edge (x 181.2 µm, y 331.0 µm):
on M4 and M5 where it touches the slice's outline by about 10 nm, and on M6,
0.5 µm into the slice, with the slice, its VSS pin and the blockages. The
M6 blockage therefore does not keep the router out of the slice there; it
only adds shorts with itself. Both nets run along the spine (the centre
net from x 155.3, y 359.7 to x 155.0, y 331.1 µm; ``net11928`` from the
repair buffer ``wire11930`` at x 178.2, y 322.1 up to
``u_spine.g_half[1].u_half.beam[73]`` at y 461.8 µm), through the stretch
at the centre window's edges where the first global route found its
overflow (*Top placement 6*), and the router took M6 jogs sideways to the
slices' edges. Without the M6 blockage the two shorts at x 151.7 µm would
lie outside the slice, so the flow blocks only M7 again (commit 615a0f6); the short inside ``g_slice[5]`` stays open, with the
spine's congestion at the centre window as its likely cause, not proved.
The second round routes both nets again.

Second round, stopped
---------------------

::

   7_eco_2   before: SS setup met (+5.0), FF hold -3.5 (TNS -6.0); Split: 2 nets over 32 loads, 4 buffers
             repair_design: 59 buffers in 54 nets; ECO: 1 extracted net over the slew limit split halfway
             setup repair: 84 resized, 2 buffers, final +40.1 ps; hold repair: 14 buffers, +15.0 ps
             466 cells added, resized or moved, on 1082 nets, and the 2 nets with markers
             route of those nets: 7,670, 535 violations, then in the third iteration
             [ERROR DRT-1231] Pin u_spine.g_row\[0\].u_row.beam\[128\]$_DFF_P_/D does not have access point
             (2736 s, status 1)

The router stopped on a register pin that it found no access point for,
after the round's legalization. Why that pin lost its access was not
looked into before this record. The round has no extraction, so the run's
last measured state is the first round's swap (``7_vt_swap``: setup +5.0
ps at SS, hold −3.5 ps at FF, seven markers). The route repair, final and
GDS stages did not run, and no sign-off, flat timing or project script ran
on this run.

.. image:: top_run_21.png
   :alt: Placement of top run 21 (the routed layout has no picture yet)

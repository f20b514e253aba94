Top run 20
==========

A new placement of the top with the flow of commit 2745375 at 8 threads, on
the views of slice run 10: global placement holds the centre's own logic in
its window, and the rest of the flow is that of top run 19, run as the
Makefile runs it from global placement to GDS with its two ECO rounds
(``7_eco`` and ``7_eco_2``, each routing again only the nets it changed and
those with markers). It is the first run of those two rounds from a first
detailed route.

Cause
-----

In top runs 17 to 19 the worst setup path at SS always ran from the lower
half station's candidate (``u_spine.g_half[0].u_half.candidate``) into the
centre's step-size registers (``centre_mu``). The placer had put the
centre's candidate compare at y 443 µm, beside the upper half station and
about 100 µm above the centre's window (y 258 to 360 µm), so the lower
candidate ran 271 µm up on M7 and the compare's result 164 µm back down to
the registers. Three ECO rounds on top run 17's routed database (top runs
18 and 19) took the path from −107.5 to −18.3 ps and no further.

Fix
---

After the stations' registers are held in their windows and placed again,
global placement collects the centre's combinational fan-in up to registers
and ports, keeps the cells that drive only the centre's registers, and sets
those that stand more than 40 µm above or below the centre's window just
inside its edge (``hold_cone_in_window`` in ``flow/global_place.tcl``,
``cone_windows`` and ``cone_reach`` in ``flow/cfr_top.tcl``). The centre's
logic as a whole (13,326 cells) does not fit in its window, so nearer cells
and the spread across the spine are left to the placer. On top run 17's
placement the step would have moved 463 cells; here it moved 443, 39,865 µm
in all, and the compare now stands at y 355 to 362 µm.

Tool lines
----------

::

   4_global_place  density 0.686; stations' flops held in their windows;
                   443 of the 13326 cells that drive only u_spine.u_centre. moved into its window   (564 s)
   5_place         SS setup -21.8 on placement parasitics, ideal clocks   (177 s)
   6_cts           SS setup met, FF hold met   (131 s)
   7_global_route  no overflow; before repair: SS setup -121.6 (TNS -44,746.6)
                   repair_design: 292 slew violations, 499 buffers; setup repair: 714 endpoints, 201 resized, final +0.2
                   after repair and the incremental route: SS setup -29.3 (TNS -1,186.5), FF hold -0.5
                   SLVT 8.2%   (4496 s)
   7_route         9,464 violations after the first pass, 0 at the end   (3553 s)
   7_eco           extracted before repair: SS setup -155.2 (TNS -40,516.7), FF hold -5.4
                   Clock: centre 347 delay cells ahead of its 1601 clock pins; output registers 4 cells
                   repair_design: 534 slew violations, 719 buffers in 529 nets, 201 resized
                   ECO: 6 extracted nets over the slew limit split halfway
                   setup repair: 1093 endpoints, 457 resized, final +40.2 ps; hold repair: 204 buffers, +15.0 ps
                   4203 cells added, resized or moved, on 8086 nets
                   route of those nets: 30,145, 1,542, 642, 83, 15 ... 4 violations   (5024 s)
   7_vt_swap       extracted: SS setup -92.1 (TNS -6,721.5), FF hold +8.6; 220 cells swapped: -79.5 (TNS -3,932.7)
   7_eco_2         before: SS setup -79.5 (TNS -3,932.7); Clock: no cell; ECO: 2 extracted nets split
                   repair_design: 48 buffers; setup repair: 84 resized, final +40.3 ps; hold repair: 79 buffers, +15.0 ps
                   377 cells added, resized or moved, on 912 nets, and the 2 nets with markers
                   route of those nets: 7,869, 366, 161, 26, 6, then 4 to the end   (3181 s)
   7_vt_swap_2     extracted: SS setup -85.6 (TNS -4,971.7), FF hold +9.3; 37 cells swapped: -85.6 (TNS -4,711.0)
                   SLVT 9.3% of 31,922 cells

Against top run 17, whose placement is that of top run 14 and whose flow
differs only after the detailed route:

::

                                     top run 17          top run 20
   global route, before repair       -30.5 / -1,487      -121.6 / -44,747
   global route, after repair        -49.7 / -15,129     -29.3 / -1,187
   extracted, before the ECO         -129.5 / -57,668    -155.2 / -40,517
   worst into centre_mu, extracted   -129.5              -58.8 before the ECO, +30.7 after round 1
   after the ECO rounds, extracted   -107.5 (one round)  -79.5 (round 1), -85.6 (round 2)
   global route stage                771 s               4,496 s

(WNS / TNS in ps at SS.) After the first round every endpoint that misses
is one of the 86 candidate registers of row station 0. Their paths run from
``g_slice[0]``'s candidate output (358.8 ps after the slice's clock pin)
through the row station's compare at y 128 µm to ``wire11714``, a BUFx24
that the round's repair put on the select net at y 116 µm. The mux behind
it (``_28643_``, an AO21x2 at y 83 µm beside its register) takes 272 ps on
the extraction, so the select net's slew at the muxes is the cause. The
centre's registers keep +30.7 ps (``centre_mu``) and +29.2 ps
(``centre_digits``). The compare stood at the same place in top run 19,
whose flat timing gave the candidate ports +14.3 ps, so this comes from the
round's repair and not from the placement.

The global route stage took almost six times as long. Its setup repair
started from −121.6 ps on 714 endpoints (−30.5 ps in top run 17) and took
926 passes. Why the estimate before repair is so much worse than on top run
14's placement was not found.

The first round's route left four shorts on M6 at x 181.2 µm, where two
nets (``net11766`` and ``net11824``) end on ``g_slice[5]``'s west edge beside
its M6 supply pins. The second round routed both again and left the same
four shorts 0.2 µm away. The M7 blockage along the slices' pin edges
(top run 18) does not reach M6.

Second round
------------

The second round repaired to +40.3 ps on its estimate, and the extraction
read −85.6 ps, 6 ps worse than before it. Its worst path, read on the
extraction with slews and loads:

::

   g_slice[0].u_slice/candidate[202]         727.6   (358.8 after the slice's clock pin)
   row station 0 compare, 9 cells            974.0
   place6997, wire11714 (BUFx24)            1034.0
   wire13427 (BUFx24)   fanout 150, 118.8 fF 1065.5
   wire to _28439_/A1   slew 396 ps         1196.5   (131.0 ps of wire)
   _28439_ (AO21x2)                         1305.8
   candidate[95] D                          1312.1   slack -85.6

The row station's select drives the muxes of its 215 candidate bits. The
placement's repair left 150 of them on one BUFx24 (``place6997``, net
``net6997``, one of 41 signal nets of more than 32 loads at placement), and
the ECO rounds put two more BUFx24 in front of it along the wire
(``wire11714``, ``wire13427``) without dividing the loads. The repair times
a changed net on the placement estimate, and on that estimate the path met
the 40 ps margin. The extraction of the routed net gives a slew of 396 ps
at the far loads, over the 320 ps limit. The split of nets over the slew
limit halves a net's length but does not divide its loads.

The fix is a fanout limit on the stations' select nets (a buffer tree of a
few tens of loads a branch), built at placement so that the tree is routed
with the first detailed route, and in the ECO for nets that the extraction
finds over the slew limit with many loads. A first probe, the placement
stage again on this run's global placement with ``set_max_fanout 32``
ahead of its ``repair_design``, split 40 nets (656 buffers in 270 nets in
all, against 585 in 231) and read −39.7 ps (TNS −3,293.5) on placement
parasitics against −21.8 ps (TNS −623.4) without the limit. It was not
carried to global route, so it decides nothing yet, and the flow does not
contain it.

Result
------

The move of the centre's logic works: the paths into ``centre_mu`` and
``centre_digits``, which set the top's setup in top runs 17 to 19, keep
about +30 ps after the first round. The run as a whole is worse than top
run 19 (−85.6 against −18.3 ps), on the row station's select net and on
the two shorts at ``g_slice[5]``, so top run 19 stays the top's best
layout. The route repair, which takes up and routes again the wires of
the two shorted nets, ended its first pass over the die after 21 minutes
with 51 markers and was still in its second pass 14 minutes later, when
this record was written. The final and GDS stages did not run, so the run
has no picture, and no sign-off, flat timing or project script ran on it.

Third ECO round, stopped
------------------------

With the flow of commit e553f2e, whose ECO splits every net of more than
32 loads into groups of neighbouring loads with a buffer each before its
repair (``flow/split.tcl``), the ECO stage ran a third time on this run's
``7_vt_swap_2`` and its extraction (``ECO_SOURCE=7_vt_swap_2``,
``ECO_SPEF=7_eco_2``, ``ECO_REROUTE=changed``, 6 threads). It is not a
round of the Makefile.

::

   7_eco_3   before: SS setup -85.6 (TNS -4,711.0)
             Split: 44 nets over 32 loads, 108 buffers (net13425, the 150 loads of row station 0's select, into 5)
             repair_design: 1 buffer; setup repair: 53 resized, 5 buffers, final +40.2 ps; hold repair: 28 buffers, +15.0 ps
             340 cells added, resized or moved, on 724 nets, and the 2 nets with markers
             route of those nets: 6,671, 1,635, 1,513, 887, 425, 353, 334, 304, 266, 243, 211, 196, 175 violations
             (13 iterations in 73 minutes; stopped)

The repair met its 40 ps margin on the estimate with every wide net split.
The router did not converge: after 13 iterations 175 violations were left,
against 4 after five in the second round. The stage was stopped to give
the machine's memory to top run 21's detailed route (each router takes
about 20 to 24 GB), so this round has no extraction and decides nothing
about the split's timing.

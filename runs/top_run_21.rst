Top run 21
==========

Top run 20's global placement, then the Makefile's stages from placement
with the flow of commit 951efbb (placement, clock tree, global and detailed
route at 8 threads), extracted with that of e553f2e, the first ECO round
with that of 6b83191, the second with that of 25ab876, the route repair
with that of ba971e4 and a third round with that of eedd61e (from the ECO on
at 9 threads), on the views of slice run 10; final and GDS as at eedd61e.
Two changes against top run 20:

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

Second round
------------

::

   7_eco_2   before: SS setup met (+5.0), FF hold -3.5 (TNS -6.0); Split: 2 nets over 32 loads, 4 buffers
             repair_design: 59 buffers in 54 nets; ECO: 1 extracted net over the slew limit split halfway
             setup repair: 84 resized, 2 buffers, final +40.1 ps; hold repair: 14 buffers, +15.0 ps
             466 cells added, resized or moved, on 1082 nets, and the 2 nets with markers
   attempt 1 route of those nets: 7,670, 535 violations, then in the third iteration
             [ERROR DRT-1231] Pin u_spine.g_row\[0\].u_row.beam\[128\]$_DFF_P_/D does not have access point
             (2736 s, status 1)
   attempt 2 the same repair (466 cells, 1082 nets), and the net of that pin routed again too
             route: 7,670, 537, 274, 40, 24, 13, then 7 for 14 iterations   (3146 s)
   7_vt_swap_2  extracted: SS setup +17.7, FF hold +11.3 (every path met at both corners);
             no cell swapped; SLVT 8.4% of 32,040 cells   (72 s)

The register whose pin stopped the first attempt was not changed by the
round: no cell within 20 µm of it was added, resized or moved (a probe of
the round up to its route). Its input net
``u_spine.g_half[0].u_half.beam[128]`` kept its wires, so the router had
worked out no access for that pin, and took the net up in the third
iteration near a marker. The ECO now lists such a pin's net and runs the
round again with that net routed again too (commit 25ab876, at most three
attempts; the Makefile's ``run_eco``); the second attempt here is that run.

The round's estimate (+40.1 ps) lay 22.4 ps from its extraction (+17.7 ps),
against 65 ps in the first round. The seven markers were those of the first
round, all on ``net11928`` at ``g_slice[5]``'s west edge.

Route repair
------------

``net11928`` runs from the repair buffer ``wire11930`` (x 178.2, y 322.1
µm) to ``u_spine.g_half[1].u_half.beam[73]`` (y 461.8 µm). Its global
route, from the first round's incremental route, went up M7 in the gcell
column x 181.26 to 181.83 µm, inside ``g_slice[5]`` (whose outline starts
at x 181.224), and at y 329 down to M4 in that column and out across the
slice's edge on M4: the global router counts M7 over a slice as free and
changes layer in the same gcell. Neither ECO round routed the net again
globally (the incremental router routes only nets whose pins change), so
the detailed router met the same guide twice.

The route repair now routes its marker nets again globally first, with M7
blocked 1.2 µm (two gcells) inside every slice's pin edges for that pass
only (commit ba971e4). The new guide of ``net11928`` runs up M5 in the
spine (x 177.3 to 177.8 µm).

::

   7_route_fix  Routing: 1 nets named by the markers of 7_eco_2_drc.rpt
                Routing: 1 nets routed again globally with M7 blocked 1.2 um inside the slices' pin edges (16 strips)
                route: 50, 18, 18, 0 violations; Routing: 0 DRC markers left   (2411 s)
   8_final      SS setup +17.5, FF hold +11.3; 718,380 filler cells   (212 s)
   8_gds        (28 s)

Top sign-off 8
--------------

``signoff run signoff/cfr_top.toml --only
slack,electrical,clocks,routing,lvs,parasitics,corners,ir,placement,grid,gatesim,equiv
-j 8 --out /var/cache/so-t21`` in the main checkout (commit 25ab876, its
pending list), on this GDS with slice run 10 (13 minutes):

::

   PASS  equiv, placement, gatesim, grid, parasitics, corners, lvs, ir, routing (6 of 6)
   FAIL  slack        36 of 37 items passed
                      fail pending/*: nothing fails under the pending row cfr_top:slack: remove the row
   FAIL  electrical   fail slew/func/SS: 6 pins over; worst _26338_/A 0.3655 ns (at most 0.32) (the same in shift)
   FAIL  clocks       fail port_skew/func/SS/clk: 0.059617 ns (at most 0.04069), out_iq[198]$_DFF_P_/CLK at 0.5852,
                      mean 0.5255; 47 of 273 port registers over (0.054 at TT, 0.050 at FF)
   figures: setup_slack_ns=0.017505 hold_slack_ns=0.011313
   SIGNOFF FAIL cfr_top (not signed off): 9 passed; failed: slack, clocks, electrical

Slack passes at every corner and mode (setup +17.5 ps at SS, hold +11.3
ps at FF), the first top layout to do so; the check fails only on the
pending row, which stays until the final layout. Routing and LVS pass, so
the route repair removed the markers.

The 47 late port registers are ``out_iq[128]`` to ``out_iq[140]`` and
``out_iq[192]`` to ``out_iq[223]`` with ``out_valid[6]`` and
``out_first[6]``, about 58 ps after the mean. Each has two delay cells
ahead of it, which the first round put in: its rebalance moved the seven
leaves that drive them one level up the tree (they were 41 to 45 ps late),
and timed them with no wire on the new net, so they seemed up to 38.7 ps
early, and the round's delay of early port registers (more than 20 ps
before the mean) then delayed them. Extracted, the moved leaves also see
138 ps of slew from ``clkbuf_5_0_0_clk_regs``. The first round now leaves
the early registers to the next round when it moves leaves, and later
rounds take such delay cells out (commit eedd61e); on this layout's
extraction with the 14 cells out the port registers lie −28.7 to +7.4 ps
from the mean on the estimate.

The six slew pins, up to 366 ps against 320, are on spine nets of the row
stations.

Third round
-----------

A round of the ECO on the route repair's database and its extraction, with
the flow of commit eedd61e (not a Makefile round: the Makefile runs two, and
in a build from the first route the second round now does what this one
did), then the swap, the route repair, final and GDS:

::

   7_extract_route_fix  (17 s)
   7_eco_3      Clock: port registers -29.3 to 63.7 ps from the registers' mean of 560.8 ps on the extracted wires
                Clock: 14 delay cells (clkdelay_ports_early_*) taken out ahead of late port registers
                Clock: port registers -28.7 to 7.4 ps from the registers' mean after 14 delay cells taken out
                Split: 2 nets over 32 loads, 4 buffers; repair_design: 12 buffers in 12 nets, 2 resized
                setup repair: 18 resized, final +40.5 ps; hold repair: 3 buffers, +15.0 ps
                77 cells added, resized or moved, on 191 nets
                route of those nets: 1,786, 68, 34, 1, 1, 0 violations   (2753 s)
   7_vt_swap_3  extracted: SS setup +22.6, FF hold +11.3; no cell swapped; SLVT 8.4% of 32,053 cells   (75 s)
   7_route_fix_3  no marker, nothing routed   (2 s)
   8_final      (224 s);  8_gds (28 s)

The round's estimate (+40.5 ps) lay 17.9 ps from its extraction. Each of
the three rounds split the same two nets, ``net10335`` and ``net10336``
(the scan enables of output registers, 35 and 34 loads), and the next round
found them whole again; why the split does not stay was not looked into.

Top sign-off 9
--------------

The same command as top sign-off 8 (``--out /var/cache/so-t21c``, main
checkout at commit 6719995 with its pending list), on this GDS (15
minutes):

::

   PASS  equiv, placement, gatesim, parasitics, grid, electrical (13 of 13), corners, clocks (16 of 16),
         ir, lvs, routing (6 of 6)
   FAIL  slack        36 of 37 items passed
                      fail pending/*: nothing fails under the pending row cfr_top:slack: remove the row
   figures: cell_area_um2=5010.6 wire_length_um=7.173e+05 setup_slack_ns=0.022623 hold_slack_ns=0.011327
   SIGNOFF FAIL cfr_top (not signed off): 11 passed; failed: slack

Every check of the group passes on its items: slack at every corner and
mode (setup +22.6 ps at SS, hold +11.3 ps at FF), the port registers'
clock, slew and capacitance, routing and LVS. The ``cfr_top:slack`` and
``cfr_top:record`` rows leave the pending list.

Top sign-off 10
---------------

The whole command with ``--record`` in the main checkout at commit
0c17ef6, whose pending list no longer holds the slack and record rows, on
this GDS with slice run 10 (``signoff run signoff/cfr_top.toml -j 8
--record``, 80 minutes, beside flat timing, a detailed route of top run 22
and a CI dry run):

::

   PASS  lock, size, structure, design, crossings, equiv, coverage, bench, grid, gatesim, parasitics,
         electrical, slack (36 of 36), placement, corners, power, macros, rtl, clocks, constrained,
         exceptions, sdc, ir, routing, lvs, mutants, levels, goals
   OPEN  drc          3 of 5 items passed, 3722 s
                      fail rule/M4.S.2: 116 markers, first at (316.73, 568.81)
                      fail rule/M4.W.3: 4732 markers, first at (7.93, 379.06)
                      note: the deck ran on 558 of the die's 2790 windows; --seed draws others
                      note: 302406 markers lie in 19 rules that stock blocks break too, and are not judged
   N/A   frozen, antenna, rebuilt, faults; record: 16 figures were written to runs/signoff.csv
   figures: power_mw=491.01 setup_slack_ns=0.022623 hold_slack_ns=0.011327 cell_area_um2=5010.6
            wire_length_um=7.173e+05 timed_endpoints=23908
   SIGNOFF OPEN cfr_top (not signed off): 28 passed; open: drc

Static drop 1.99% on VDD and 1.73% on VSS (at most 2%), 491 mW. Then
``make drc-black-boxes`` on this run's markers:

::

   8 slices, 8 SRAMs in each, 8656 SRAM pin shapes on M4
   markers: M4.S.2 116, M4.W.3 4732
   DRC BLACK BOXES PASS: all 4848 markers lie within 0.1 um of an SRAM pin

The same two rules as on top runs 18 and 19, with more markers on the
windows drawn for this GDS, every one on an SRAM pin inside a slice: the
``tool:`` row stands, tried again with the installed signoff 1.6d. It is
the only open item of the top's sign-off, so the verdict is SIGNOFF OPEN,
not PASS, and the top is not signed off. The other 2,232 windows were not
drawn.

Flat timing
-----------

``make flat-timing`` in the main checkout on this run's final netlist and
SPEF with slice run 10's, its four runs one after the other beside the
sign-off (37 minutes):

::

   FLAT TIMING PASS func SS
   FLAT TIMING PASS func FF
   FLAT TIMING PASS shift SS
   FLAT TIMING PASS shift FF

Every slice port group meets setup and hold in all eight places. The
tightest are the candidates: ``g_slice[6]``'s with 39.5 ps of setup and
``g_slice[4]``'s with 5.3 ps of hold; the sample outputs of ``g_slice[5]``
keep 8.1 ps of hold (``doc/tables/budgets.rst``, generated from this run).
The half stations' candidates into the centre meet setup by 22.6 and 23.8
ps. The same four runs on the second round's layout passed as well.

Project scripts
---------------

On this run's final netlist with slice run 10's, in the main checkout:

::

   make netlist-sim             NETLIST LATENCY PASS: round trip 8 cycles in every slice, latency 325 on all 64
   make LEVEL=cfr_top scan-sim  SCAN PASS (34 chains, 5,124 shift cycles)
   make four-state              FOUR-STATE PASS (6 slice outputs, 41 top outputs)
   make LEVEL=cfr_top targets   TARGETS PASS (SLVT 8.4%, outline 443.232 x 617.760 um, notch, channels 8.64 um)

The build folder of this run had no ``scan_chains.txt``, since its global
placement was copied from top run 20's: the first scan run, on the second
round's layout, failed for that (``no chain record``), and the file of top
run 20, whose global placement this run shares (the same database
checksum), was copied in for the runs above.

.. image:: top_run_21.png
   :alt: Routed top of top run 21 after the second ECO round and the route repair

.. image:: top_run_21_place.png
   :alt: Placement of top run 21

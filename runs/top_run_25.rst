Top run 25
==========

The top on the RTL of commit 504f4d3 with the flow of commit b282000, on the
views of slice run 14 (the signed-off slice), built by ``make signoff`` at 8
threads in a clean clone of b282000 whose build folder took slice run 14's
over (``make`` found every slice stage up to date), started at 09:18 UTC on
2026-12-27. The session that started it ended in its detailed route; the same
``make signoff`` was started again at 12:26 UTC in the same clone, and
``make`` took the run on from the kept global-route database (every earlier
stage up to date). Beside it, the slice's sign-off ran again as part of the
target: SIGNOFF PASS cfr_slice (30 passed), scan shift and targets pass.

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
   7_global_route   first route: 48 extra iterations, no overflow (46 min)
                    Timing SS setup: wns -32.8 tns -1829.6 before repair
                    repair_design: 275 buffers in 163 nets; setup repair 39 resized; hold repair 5 buffers
                    full route after repair: 48 extra iterations, no overflow (47 min),
                    32 EST-0350 warnings: missing route to 8 slice pins of four ring nets
                    from g_slice[3] ring_out (data 3, 6, 14 and valid) to g_slice[4] ring_in
                    Timing SS setup: wns -61.6 tns -22484.1, hold met   (6401 s)
   7_route          9,401, 883, 423, 1, 1, then 0 violations   (5067 s)
   7_extract        SS setup -135.8 ps (TNS -47,893), FF hold -8.2 ps on the extracted route   (26 s)
   7_eco            port registers -15.3 to +47.7 ps from the registers' mean; 6 leaf buffers of 40 port
                    registers moved up the tree; early port registers left to the next round
                    u_spine_u_centre: target 591.2 ps, 344 delay cells ahead of its 1,601 registers
                    Split: net10498 and net10499, 34 loads each, into 2 branches; 4 extracted nets
                    over the slew limit split halfway
                    repair_design 872 buffers in 703 nets, 282 resized; setup repair 262 resized,
                    3 buffers, estimate +40.1 ps; hold repair 235 buffers, +15.0 ps;
                    4,591 cells on 8,877 nets routed again
                    router: 33,984 violations after the first pass, 1,272 after the second, 0 at the end   (5139 s)
   7_extract_eco    SS setup -43.4 ps (TNS -4,157), FF hold -5.6 ps
   7_vt_swap        295 cells to SLVT in 3 rounds: SS setup +5.7 ps, FF hold -5.6 ps   (91 s)
   7_eco_2          port registers -35.6 to +23.6 ps; 4 delay cells ahead of 27 early port registers;
                    1 extracted net over the slew limit split; repair_design 108 buffers in 77 nets;
                    setup repair 78 resized, 20 buffers, estimate +40.3 ps; hold repair 124 buffers,
                    +15.0 ps; 685 cells on 1,518 nets routed again
                    router: 10,855 violations after the first pass, 347, 143, then 0   (3201 s)
   7_extract_eco_2  SS setup +18.7 ps, FF hold +11.8 ps
   7_vt_swap_2      no path under the 5 ps margin, no cell swapped   (85 s)
   7_route_fix      0 nets named by the markers of 7_eco_2_drc.rpt   (1 s)
   8_final          716,445 fill cells; 32,445 cells without fill and taps, 14.5% SLVT;
                    setup and hold met at SS and FF on its extraction   (222 s)
   8_gds            (36 s)

The detailed route and both ECO rounds ran from 12:26 to 16:19 UTC at 8
threads, beside the slice's sign-off (6 jobs) for its first 25 minutes.

Global route
------------

Read from ``7_global_route.odb`` after the run (its own global-route
parasitics at SS, and the guides of the nets named below):

- The four ring nets of the EST-0350 warnings, ``g_slice[4].ring_data[3]``,
  ``[6]``, ``[14]`` and the valid net, have their global route in the
  database: ``ring_data[14]`` has 57 guides and ``ring_data[3]`` 89, each
  180.1 um long against a pin span of 177.4 um, from ``g_slice[3]``'s east
  edge (x 181.3 um) up the channel at x 151 to 152 um to ``g_slice[4]``'s
  west edge. The warnings came while the router was working and name no
  net that it left without a route; the detailed route has no open and
  sign-off's routing and LVS checks pass.
- The worst path after the global route, −61.6 ps from
  ``u_spine.g_half[1].u_half.candidate[200]`` (y 438 um) to
  ``u_spine.u_centre.centre_mu[251]``, runs through ``net10163`` behind the
  repair buffer ``wire10165``, whose global route is 151.1 um long against a
  pin span of 89.5 um; that is below the flow's detour bound (1.5 times the
  span plus 30 um), so it was not routed again. Top run 24's worst path at
  the same point (−10.1 ps) started from ``candidate[203]`` at y 421 um,
  and its long nets lay within 5 um of their spans.
- Why both routes needed 48 extra iterations (top run 24's needed 14) was
  not found: the router clears the overflow in both and reports no
  overflow at the end, and the run wrote no congestion report.

Extraction and the ECO rounds
-----------------------------

The extraction of the detailed route read −135.8 ps, worse than the global
route's −61.6, in other paths: from ``u_spine.u_centre.centre_mu[225]`` into
``partial_carry`` and ``partial_sum`` inside the spine centre. Their
launching flip-flop (SDFHx1) drives 13 loads (36.4 fF) at a slew of 393 ps
and takes 205 ps, and the gates after it drive nets of 40 to 60 um. The
first round's repair buffered them (872 buffers in 703 nets), and each
round's estimate against its extraction was:

::

                         estimate   extraction   apart
   round 1, setup SS     +40.1      -43.4        83.5
   round 1, hold FF      +15.0       -5.6        20.6
   round 2, setup SS     +40.3      +18.7        21.6
   round 2, hold FF      +15.0      +11.8         3.2

The swap after round 1 took setup from −43.4 to +5.7 ps; the second round
mended the hold miss and found no path under the swap's margin.

Sign-off
--------

Top sign-off 12 is ``signoff run signoff/cfr_top.toml -j 12`` in ``make
signoff`` (signoff 1.6d, 2,531 s for its longest check, drc):

::

   SIGNOFF FAIL cfr_top (not signed off): 28 passed; failed: record; open: drc;
   not applicable: frozen, antenna, rebuilt, faults
   slack        setup +18.7 ps func SS (+133.1 TT, +185.2 FF), hold +11.8 ps func FF
                (+33.8 SS, +21.1 TT); shift: setup +634.0 SS, hold +11.8 FF
   electrical   0 pins over; worst slew 316.3 ps at SS against 320, worst load 16.4 fF at FF against 23.0
   clocks       port skew of clk 26.1 ps at SS (at most 40.7), clock slew 28.4 ps
   ir           VDD 1.98% (13.8 mV, at most 2), VSS 1.72%
   power        488.4 mW (SRAMs 470.5)
   drc          M4.S.2 100 and M4.W.3 4,342 markers on 558 of 2,790 windows, the pending tool: row
   record       excepted_endpoints 930, recorded as 872 (the bar: within 2%)

Every other check passed: lock, size, equiv, structure, design, crossings,
bench, coverage (lines 100%, branches 99.8%), placement, gatesim, grid,
macros, parasitics, corners, rtl, constrained, exceptions, sdc, routing,
mutants (96.7%, control 95.0%), lvs, levels and goals. The record failed
on the one figure that moved by more than 2% since the recorded run (top
run 22, on the RTL before commit a2bf511): the endpoints under an
exception, 930 against 872. The timed endpoints moved from 23,908 to
24,104, within 2%. Which of the RTL's new registers the exceptions reach
was not read.

Top sign-off 13 is ``signoff run signoff/cfr_top.toml -j 12 --record`` on
the same layout, which writes this run's figures into ``runs/signoff.csv``:

::

   SIGNOFF OPEN cfr_top (not signed off): 28 passed; open: drc;
   not applicable: frozen, antenna, rebuilt, faults, record
   drc          M4.S.2 100 and M4.W.3 4,342 markers on 558 windows, the same as top sign-off 12 (2,340 s)

Its figures equal top sign-off 12's (setup 0.018694 ns, hold 0.011824 ns,
488.4 mW, 930 excepted endpoints). After it, ``make script-tests`` on
commit 947cd85 with this build passed in 699 s, the path check's stand-ins
among its cases.

Project scripts
---------------

Run by ``make signoff`` on this layout with slice run 14:

::

   handoff          HANDOFF SDC PASS for cfr_slice and cfr_top, func and shift; FLAT LINK PASS;
                    TOP GDS PASS; then failed: every view named as holding a build folder's path
                    (the check's fault, mended in commit 8f1ad96); again by itself with 8f1ad96:
                    HANDOFF PASS, 15 views, in 290 s (make handoff HANDOFF_NO_BUILD=1 on this build)
   scan-sim         SCAN PASS (34 chains)
   four-state       FOUR-STATE PASS, 6 slice outputs and 41 top outputs
   targets          SLVT 14.5%, outline 443.232 x 617.760 um with the notch, 6 channels of 8.64 um
   netlist-sim      loop 8 cycles in every slice (limit 10), latency 325 cycles on all 64 antennas
   flat-timing      FLAT TIMING PASS func and shift at SS and FF
   script-tests     every check failed on its damaged input as it must (the Makefile of b282000)
   probes           PROBES PASS
   drc-black-boxes  DRC BLACK BOXES PASS: all 4,442 markers lie within 0.1 um of an SRAM pin

The second part of ``make signoff`` took 18,199 s (12:26 to 17:29 UTC) and
ended with exit status 2, from the hand-off step alone.

The slice's sign-off ran again beside the top's build in the same target,
on slice run 14's layout: SIGNOFF PASS cfr_slice (30 passed), scan shift
(4 chains) and targets pass.

Top run 19
==========

A third ECO round on top run 18's final database (``7_route_fix.odb`` with
its extraction), with the ECO of commit 5608836 at 8 threads on the views of
slice run 10: setup repaired to a margin of 40 ps instead of 10, and the
nets that the extraction shows over the slew limit split halfway. Then
extraction, the threshold-voltage swap, the route repair, fill and GDS.

.. image:: top_run_19.png

Cause
-----

Top run 18 ended at −20.6 ps of setup at SS, and its second round had
repaired to +11.8 ps on its estimate, 32 ps better than the extraction. Its
8 slew pins were the loads of three long nets that the resizer timed on its
own estimate of the wire and therefore never split (``channel_repeater_597``
into ``out_iq[209]``, 192 µm mostly on M3, 431 ps at SS). The round tests
whether a margin of that size carries through the route, and whether a
buffer halfway along each such net removes the slew.

Tool lines
----------

::

   7_eco_5          before: SS setup -20.6 (TNS -644.1), FF hold +13.8
                    Clock: centre 0 cells, output registers 0 cells
                    repair_design: 11 slew violations, 9 buffers in 11 nets
                    ECO: 3 extracted nets over the slew limit split halfway
                    setup repair: 721 endpoints under the margin, 126 resized, 4 buffers, 6 pin swaps, final +40.4 ps
                    hold repair: 25 hold buffers, final +15.0 ps
                    188 cells added, resized or moved, on 504 nets
                    detailed route of those nets: 4,160, 153, 31, 2, 2, 0 violations   (3596 s)
   7_vt_swap_5      extracted: SS setup -18.3 (TNS -362.9), FF hold +14.6; 2 cells swapped: -18.3 (TNS -354.3)
   7_route_fix      no marker, database passed on
   8_final          SS setup -18.3 (TNS -354.3), FF hold met; no pin over the slew limit in the flow's report;
                    173,481 um2, 64%; SLVT 10.8%

Sign-off, in part
-----------------

Top sign-off 7: ``signoff run signoff/cfr_top.toml --only
slack,electrical,clocks,routing,lvs,parasitics,corners,ir,placement,grid,gatesim,equiv
-j 8 --out /var/cache/so-t19`` in the run's own checkout, whose pending list
was still that of top sign-off 5 (14 minutes):

::

   SIGNOFF FAIL cfr_top (not signed off): 6 passed; failed: gatesim, equiv, routing, lvs, electrical; open: slack
   OPEN  slack       fail setup/func/SS: -0.018316 ns, u_spine.g_half[0].u_half.candidate[206]$_DFF_P_/QN
                         to u_spine.u_centre.centre_mu[142]$_DFF_P_/D; 46 of 11628 endpoints miss, by 0.3543 ns in all
   FAIL  electrical  fail pending/*: nothing fails under the pending row cfr_top:electrical: remove the row
   FAIL  routing     fail pending/*: nothing fails under the pending row cfr_top:routing: remove the row
   FAIL  lvs         fail pending/*: nothing fails under the pending row cfr_top:lvs: remove the row
   ERROR gatesim     error synth/build: files.synth: there is no file build/cfr_top/1_synth.v
   ERROR equiv       (the same missing file)
   PASS  clocks      port_skew/func/SS/clk 0.030391 ns (at most 0.04069)
   PASS  grid, parasitics, placement, corners, ir

Electrical, routing and LVS pass every item; they failed only on the
pending rows of the older checkout, and the electrical row is now removed
as well. Setup is met at TT (+109.7 ps) and FF, hold at every corner
(+14.6 ps at FF). Gate simulation and equivalence could not run, because
the run's own build folder held no synthesis netlist; they passed on top
run 18, whose netlist this round changes only by ECO cells. The ir check ran
without the power group, so its drop (0.65%) is not comparable with top
sign-off 6's and is not quoted elsewhere. Lock, bench, coverage, mutants
and the other groups were not run on this layout.

The routing, LVS, electrical, equivalence and gate-simulation groups were
run again in the main checkout on this layout with the pending rows of this
commit (``--out /var/cache/so-t19b``):

::

   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   ERROR routing      error rules: openroad exited with -9 (killed for memory beside four flat-timing runs)

The routing check's items passed in the first run above; in the second its
rules tile was killed for memory and did not run.

DRC
---

``signoff run signoff/cfr_top.toml --only drc -j 6 --out /var/cache/so-t19-drc``
on this run's GDS (70 minutes, beside a top placement run), then
``make drc-black-boxes DRC_VIOLATIONS=/var/cache/so-t19-drc/drc/violations.txt``:

::

   OPEN  drc  3 of 5 items passed, 4195 s
              fail rule/M4.S.2: 68 of 'Min. horizontal spacing between M4 : 40nm'; stock blocks have none
              fail rule/M4.W.3: 3634 of 'M4 vertical width may not be an even integer multiple of its minimum width'
              note: the deck ran on 558 of the die's 2790 windows; --seed draws others
              note: 300415 markers lie in 18 rules that stock blocks break too, and are not judged
   8 slices, 8 SRAMs in each, 8656 SRAM pin shapes on M4
   markers: M4.S.2 68, M4.W.3 3634
   DRC BLACK BOXES PASS: all 3702 markers lie within 0.1 um of an SRAM pin

The same two rules and counts as on top run 18, every marker on an SRAM pin
inside a slice, so the ``tool:`` row stands. The other 2,232 windows were
not drawn.

Flat timing
-----------

``make flat-timing``'s four runs side by side in the main checkout:

::

   FLAT TIMING FAIL func SS (2 failures): setup -18.3 ps; bus half_candidates[0] from u_spine.g_half[0]
                    to u_spine.u_centre -18.3 ps
   FLAT TIMING PASS func FF
   FLAT TIMING PASS shift SS
   FLAT TIMING PASS shift FF

Every slice port group meets setup and hold in all eight places; the
tightest are ``g_slice[1]``'s candidates (+14.3 ps) and the sample inputs of
row 3 (+52.3 ps).

Project scripts
---------------

On this run's final netlist with slice run 10's, in the main checkout:

::

   make LEVEL=cfr_top targets   TARGETS PASS (SLVT 10.8%, outline 443.232 x 617.760 um, notch, channels 8.64 um)
   make netlist-sim             NETLIST LATENCY PASS: round trip 8 cycles in every slice, latency 325 on all 64
   make LEVEL=cfr_top scan-sim  SCAN PASS (34 chains, 5,124 shift cycles)
   make four-state              FOUR-STATE PASS (6 slice outputs, 41 top outputs)

Reading
-------

- The margin did not carry through: the round repaired to +40.4 ps on its
  estimate and its extraction read −18.3 ps, a gap of 58.7 ps, against 32.4
  ps in top run 18's second round. The likely reason, not checked path by
  path, is that a larger repair moves more cells on the critical paths,
  and their new wires come out slower than their placement estimate. Setup
  improved by 2.3 ps and its total from −644 to −354 ps.
- Splitting the three long nets removed the slew misses: electrical passes
  every item in top sign-off 7.
- Three ECO attempts on the routed database (top runs 17, 18 and 19) have
  not closed the paths through the compare. They need the compare placed at
  the centre, which takes a new placement of the top.

Runs
====

Every run that decided something, in order. Timing is at SS with the
functional SDC (813.8 ps, 25 ps setup uncertainty, 5% derates) on placement
parasitics. Hold, overflow and DRC stay empty until the stages that measure
them exist.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 10 12 8 8 8 16

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - slice synthesis 1
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 87,460 cells, 11,653 µm²
   * - slice synthesis 2
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 72,597 cells, 9,991 µm²
   * - slice placement 1
     - slice
     - detailed placement
     - −504.6
     - −362,687
     -
     -
     -
     - 11,112 µm², 55%
   * - slice placement 2
     - slice
     - detailed placement
     - −64.4
     - −718
     -
     -
     -
     - 11,210 µm², 55%
   * - slice placement 3, reverted
     - slice
     - detailed placement
     - −162.1
     - −7,140
     -
     -
     -
     - 11,247 µm², 55%
   * - top synthesis 1
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 21,462 cells (spine)
   * - top floorplan 1
     - top
     - floorplan
     -
     -
     -
     -
     -
     - 432.0 x 617.8 µm die
   * - top placement 1
     - top
     - detailed placement
     - −1,518.3
     - −663,692
     -
     -
     -
     - 65% of the free area
   * - top placement 2
     - top
     - detailed placement
     - −415.6
     - −263,806
     -
     -
     -
     - 432.0 x 617.8 µm die
   * - top placement 3
     - top
     - detailed placement
     - −415.6
     - −240,209
     -
     -
     -
     - 432.0 x 617.8 µm die
   * - slice placement 4
     - slice
     - detailed placement
     - −26.4
     - −3,147
     -
     -
     -
     - 11,150 µm², 55%
   * - top placement 4
     - top
     - detailed placement
     - −365.7
     - −145,526
     -
     -
     -
     - 29,029 cells
   * - top placement 5
     - top
     - detailed placement
     - +1.2
     - 0
     -
     -
     -
     - 26,700 cells
   * - slice run 5
     - slice
     - GDS, sign-off
     - −1.8
     - −3.3
     - 0 (SS and FF)
     - 0
     - 0
     - 11,667 µm², 57%
   * - top run 5
     - top
     - global route, congested
     - −98.3 (clock tree)
     - −771
     - 0 (SS and FF)
     - 2,849 edges
     -
     - 26,700 cells
   * - slice run 6
     - slice
     - GDS, sign-off
     - −0.1
     - −0.1
     - 0 (SS and FF)
     - 0
     - 0
     - 11,688 µm², 57.5%
   * - slice run 7
     - slice
     - GDS, views, sign-off (open: ir, slack)
     - −0.1
     - −0.1
     - 0 (SS and FF)
     - 0
     - 0
     - 11,688 µm², 57.5%
   * - slice run 8
     - slice
     - GDS, views, sign-off (failed: electrical; open: slack; ir passes); ECO skipped
     - −8.7
     - −46.6
     - 0 (SS and FF)
     - 0
     - 0
     - 11,691 µm², 57.5%
   * - top run 6
     - top
     - detailed route, stopped
     - −1,028 (global route)
     - −194,629
     - −106 (FF, global route)
     - 0
     - 11,583 (first pass)
     - 23,913 cells
   * - top run 7
     - top
     - global route, repair unfinished
     - −1,263 (global route, before repair)
     - −434,694
     - −223 (FF, before repair)
     - 0
     -
     - 
   * - top run 8
     - top
     - global route, detailed route cut off
     - −1,023 (global route, before repair)
     - −258,246
     - −425 (FF, before repair)
     - 0
     -
     - 
   * - top run 9
     - top
     - GDS
     - −1,176
     - −274,744
     - −150 (FF)
     - 0 (after 50 extra iterations)
     - 6
     - 173,173 µm², 64%
   * - top sign-off 1
     - top
     - sign-off run on top run 9, DRC unfinished
     - −1,175
     - 
     - −121 (TT)
     - 
     - 6 shorts
     - 
   * - top run 10
     - top
     - global route; detailed route stopped in its third pass
     - −707 (global route, before repair)
     - −148,912
     - −144 (FF, before repair)
     - 0 (after 50 extra iterations)
     -
     - 27,700 cells after placement
   * - top run 11
     - top
     - GDS
     - −595
     - −28,827
     - −6.9 (FF)
     - 0 (after 50 extra iterations)
     - 0 (router, after the ECO)
     - 173,335 µm², 64%
   * - top sign-off 2
     - top
     - sign-off run on top run 11, DRC unfinished
     - −593
     - 
     - −6.9 (FF)
     - 
     - routing check passes after the blockages were taken off
     - 
   * - top run 12
     - top
     - global route, stopped in repair (global placement diverged)
     - −3,805 (global route, after rerouting the detours)
     - −575,641
     - −734.7 (SS, before repair)
     - 0 (after 50 extra iterations)
     -
     - 881,457 µm of wire
   * - top run 13
     - top
     - global route on the placement of top runs 10 and 11; machine stopped in hold repair
     - −221.7 (after setup repair; −747.1 before)
     - 
     - −301 (SS, before repair)
     - 0 (after 50 extra iterations)
     -
     - 808,247 µm of wire
   * - slice run 9
     - slice
     - GDS and views, twice (ECO 1 and ECO 2); sign-off of ECO 1 (failed: slack, electrical)
     - −2.8 (ECO 1), −13.8 (ECO 2)
     - −11.0 (ECO 1), −156.2 (ECO 2)
     - 0 (SS and FF)
     - 0
     - 0
     - 11,694 µm², 58%
   * - top run 14
     - top
     - detailed route (see its record for the end)
     - −46.4 (global route, after repair)
     - −7,948
     - −0.3 (FF, global route)
     - 0 (no extra iteration)
     -
     - 173,280 µm², 64%
   * - slice run 10
     - slice
     - slice run 9's ECO 2 database with the threshold-voltage swap, GDS and views; sign-off PASS
     - +5.0 (sign-off 5.012)
     - 0
     - +0.9 at FF
     - 0
     - 0
     - 11,694 µm², 58%
   * - top run 15
     - top
     - top run 14's routed database with the ECO and the threshold-voltage swap, GDS
     - −96.2 (SS, extracted; sign-off −95.5)
     - −20,272
     - −12.7 (FF)
     - 0
     - 0 router violations; sign-off: M4.W.3 3,920 and M4.S.2 84, all on SRAM pins in the slices
     - 173,520 µm², 64%
   * - top sign-off 4
     - top
     - whole sign-off run on top run 15 (failed: clocks, levels on stale rows; open: drc, slack, electrical, record)
     - −95.5
     - 
     - −12.7 (FF)
     -
     - 4,004 markers in 2 rules
     -
   * - top run 16
     - top
     - second ECO round on top run 15 (changed nets only), swap, GDS; sign-off of slack, electrical, clocks only
     - −102.7 (sign-off −102.7)
     - −31,974
     - −5.3 (FF, 1 endpoint)
     - 0
     - 0 router violations
     - 173,547 µm², 64%
   * - top run 17
     - top
     - top run 14's tree routed again, critical nets resistance-aware; ECO (hold margin 15 ps), swap, GDS
     - −107.5 (sign-off −107.5)
     - −36,439
     - −11.3 (FF, 2 endpoints)
     - 0
     - 4 router markers (shorts of one net at a slice's edge)
     - 173,326 µm², 64%
   * - top sign-off 5
     - top
     - every group but drc on top run 17 (failed: routing, lvs on those shorts; open: slack, electrical, record)
     - −107.5
     -
     - −11.3 (FF)
     -
     - not run
     -
   * - top run 18
     - top
     - two ECO rounds on top run 17's final database, changed nets only, centre clocked 50 ps later; swap, GDS
     - −20.6 (sign-off −20.6)
     - −644
     - +13.8 (FF)
     - 0
     - 0 router markers
     - 173,475 µm², 64%
   * - top sign-off 6
     - top
     - every group but drc on top run 18 (routing and lvs pass their items; open: slack, electrical, record), and drc alone
     - −20.6
     - −644
     - +13.8 (FF)
     -
     - drc: M4.W.3 3,634 and M4.S.2 68 markers, all on SRAM pins (``tool:`` row)
     -
   * - top run 19
     - top
     - a third ECO round on top run 18 (setup margin 40 ps, long nets over the slew limit split); swap, GDS
     - −18.3 (sign-off −18.3)
     - −354
     - +14.6 (FF)
     - 0
     - 0 router markers
     - 173,481 µm², 64%
   * - top sign-off 7
     - top
     - slack, electrical, clocks, routing, lvs, equiv, gatesim and the layout groups on top run 19 (electrical, routing, lvs pass their items; open: slack)
     - −18.3
     - −354
     - +14.6 (FF)
     -
     - not run
     -
   * - top run 20
     - top
     - a new placement with the centre's logic held in its window, then the Makefile's two ECO rounds from the first route (the route repair's first pass left 51 markers; final and GDS not run)
     - −85.6 (centre's paths +30.7 after round 1)
     - −4,711
     - +9.3 (FF)
     - 0
     - 4 router markers after the ECO (shorts at ``g_slice[5]``), 51 after the route repair's first pass
     - 31,922 cells
   * - top placement 6
     - top
     - global route of a placement with the centre's far logic spread over its window (not routed further)
     - −28.6 after repair (−91.2 before)
     - −477
     - met
     - 0
     -
     -
   * - top run 21
     - top
     - top run 20's global placement, wide nets split at placement; three ECO rounds (the second in two attempts after DRT-1231), route repair with a new global route of the marker net, GDS
     - +22.6 (the flow's extraction and sign-off alike; +5.0 after round 1, +17.7 after round 2)
     - 0
     - +11.3 (FF)
     - 0
     - 0 router markers after the route repair (7 after rounds 1 and 2)
     - 32,053 cells, SLVT 8.4%
   * - top sign-off 8
     - top
     - slack, electrical, clocks, routing, lvs, equiv, gatesim and the layout groups on top run 21 after its second round and route repair
     - +17.5
     - 0
     - +11.3 (FF)
     -
     - routing and LVS pass; electrical 6 slew pins over, port skew 59.6 ps
     -
   * - top sign-off 9
     - top
     - the same groups on top run 21 after its third round: every check passes on its items (slack fails only on its pending row)
     - +22.6
     - 0
     - +11.3 (FF)
     -
     - routing and LVS pass
     -
   * - top run 22
     - top
     - top placement 6's clock tree, then global route, detailed route and the Makefile's two ECO rounds, route repair, final and GDS
     - +23.0 (the flow's extraction; −58.3 after round 1, +8.8 after its swap)
     - 0
     - +12.7 (FF)
     - 0
     - 0 router markers after each round; route repair had nothing to do
     - 32,149 cells, SLVT 7.9%
   * - top sign-off 10
     - top
     - the whole command with ``--record`` on top run 21: SIGNOFF OPEN, 28 checks pass, drc open on its ``tool:`` row
     - +22.6
     - 0
     - +11.3 (FF)
     -
     - M4.S.2 116, M4.W.3 4,732 markers on 558 of 2,790 windows, all on SRAM pins in the slices
     - 491 mW
   * - top placement 7
     - top
     - global route stage on top run 22's clock tree with M7 derated 10% and all nets routed again after the repair: 592 overflows at the first route, 2 extra iterations, 498 s at 4 threads (not routed further)
     - −9.5 after repair (−13.5 before)
     - −14
     - met
     - 0
     -
     - 173,145 µm², 64%
   * - top run 23
     - top
     - top placement 7's global route, detailed route and the first ECO round at 8 threads (the second round not recorded)
     - +5.7 after round 1 and its swap (−30.8 on round 1's extraction, −98.8 on the route's)
     - 0
     - +6.2 (FF)
     - 0
     - 0 router markers after the route (7 iterations) and after round 1 (5)
     -
   * - top sign-off 11
     - top
     - the whole command with ``--record`` on top run 22: SIGNOFF OPEN, 28 checks pass, drc open on its ``tool:`` row
     - +23.0
     - 0
     - +11.4 (FF)
     -
     - M4.S.2 100, M4.W.3 4,342 markers on 558 of 2,790 windows, all on SRAM pins in the slices
     - 490.9 mW
   * - slice run 11
     - slice
     - ``make signoff`` on the RTL of 504f4d3 from synthesis; the global route stopped on congestion after repair, then with every net routed again (f6a1b72) through the detailed route and into the first ECO round (stopped)
     - −51.5 after the global route; −20.3 on the route's extraction
     - −1,126; −208
     - met
     - 0
     - 0 violations after the detailed route
     - 72,172 cells after synthesis
   * - slice run 12
     - slice
     - slice run 11's netlist with timing-driven global placement (a47619c), to the detailed route's second pass (stopped: the die had outgrown the outline)
     - −1.8 after placement, −19.0 after the clock tree, −26.3 after the global route
     - −806 after the global route
     - met
     - 0
     -
     - die 145.584 x 146.880 µm, over the limit
   * - top placement 8
     - top
     - trial to the global route on slice run 12's clock-tree views
     - 0.0 after the clock tree, −58.6 after the global route (spine centre)
     - −6,485
     - met
     - 0
     -
     - 23,851 cells after synthesis
   * - slice run 13
     - slice
     - ``make signoff`` on 5c2f9c6 from synthesis, timing-driven placement on the freeze's outline, taken up again at its ECO round, to GDS, views and sign-off (SIGNOFF FAIL: slack, electrical, ir, record)
     - −0.6 after placement, −13.6 after the clock tree, −12.5 after the global route, −41.6 on the route's extraction, −69.0 on the ECO round's, −33.8 after the swap (sign-off −31.2)
     - −211 after the global route, −1,028 on the extraction, −706 final
     - met
     - 0
     - 0 violations after the detailed route (7 passes) and the ECO round, 0 antenna violations
     - 145.152 x 144.720 µm, 53.2% at the floorplan, 57% routed; static drop VDD 0.58%
   * - top run 24
     - top
     - ``make signoff`` in slice run 13's clone, on its final views, to the first ECO round's detailed route (stopped by hand for top run 25)
     - −12.8 after the clock tree, −10.1 after the global route, −87.4 on the route's extraction, −1.9 on the ECO round's estimate
     - −33 after the global route, −34,090 on the extraction
     - met
     - 0
     - 0 markers after the detailed route
     - 23,851 cells after synthesis, 64% utilization
   * - slice run 14
     - slice
     - slice run 13's databases with a second ECO round and three cells moved onto other rails (b282000), to GDS, views and sign-off (SIGNOFF PASS, recorded)
     - −0.4 on the second round's extraction, +0.4 after the swap (sign-off +1.3)
     - 0
     - met (+5.1 at FF)
     - 0
     - 0 router markers; sign-off drc, lvs and routing pass
     - 77,650 cells, 57.2% routed; static drop VDD 0.39%, VSS 0.41%
   * - top run 25
     - top
     - ``make signoff`` on b282000 on slice run 14's views, to GDS and sign-off (taken on from its global route after a session's stop)
     - −61.6 after the global route, −135.8 on the route's extraction, −43.4 after ECO round 1 (+5.7 after the swap), +18.7 after round 2
     - −22,484 after the global route, 0 at the end
     - +11.8 at FF
     - 0 (48 extra iterations in each of its two routes)
     - 0 router markers; sign-off drc OPEN on the ``tool:`` row (M4.W.3 4,342, M4.S.2 100), lvs and routing pass
     - 32,445 cells, 64.0% utilization, 14.5% SLVT; static drop VDD 1.98%, VSS 1.72%

Slice synthesis 1 used the first complete RTL. Between it and synthesis 2
the lanes' and the detector's multipliers were recoded by hand and the
synthesis script changed, and together they took 14,900 cells off the slice.
The two runs do not separate the two effects.

Each placement has a record of the same title in this folder, with its
picture.

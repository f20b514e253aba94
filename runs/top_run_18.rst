Top run 18
==========

Two ECO rounds on the final routed database of top run 17 (``7_vt_swap.odb``
with its extraction), at 8 threads on the views of slice run 10, then the
route repair, fill and GDS. The first round ran the ECO of commit a4620e2
without the output registers' delay step, the second the ECO of that commit
in full. Each round times the nets that it changes on placement estimates
and the rest on the extraction, routes again only those nets and the nets
that the previous router left with markers, and is followed by extraction
and the threshold-voltage swap. The first round also clocks the centre
later.

.. image:: top_run_18.png

Causes
------

Setup at SS, top run 17 (−107.5 ps on 561 endpoints, all ``centre_mu`` and
``centre_digits`` with a few lane registers). The 50 worst paths all start
at ``u_spine.g_half[0].u_half.candidate[206]`` and end at ``centre_mu``
registers. Split on the extracted top:

::

   per path (ps)                        mean     worst path
   launch clock - capture clock         -65.9    -65.5   (+28.5 back as reconvergence pessimism)
   clock to Q                            72.3     72.3
   wires                                181.2    177.8
   buffers (8 cells)                    316.4    323.2
   compare and select logic (8-9 cells) 247.8    241.6
   data path in all                     817.5    814.8   (period 813.8)

The register clocks are balanced (the centre's registers 590.5 ps mean late
arrival at SS, the half stations' 580.7 ps); the 37 ps net skew is the 5%
derate on the 350 ps of tree that the two stations do not share. The wires
come from the placement of the compare. Its XNOR and the gates after it
stand at y 443 to 445 µm, next to the upper half station, while the centre's
registers and the select stand at y 283 to 339 µm and the lower half
station's candidate at y 170 µm. The lower candidate runs 271 µm up on M7
(83 µm, then 188 µm behind a BUFx2 with 281 ps of slew), and the compare's
result runs 164 µm back down on M7 to the select. The placer holds only the
stations' flops in their windows, so the centre's combinational compare was
free to settle beside the other half.

ECO estimates. The ECO of top run 17 timed every net that it added or
changed on wire load models: the resizer had no parasitic estimate in that
session (``EST-0027``), only the extraction read from the SPEF. Its repair
reached +10.5 ps on that picture, and its extraction read −190.4 ps after
every net was routed again. Estimates from the global routes were tried
first and stopped ``repair_design`` with ``RSZ-0074`` (the loaded guides of
``net6960`` reach 14 of its 16 pins, after the first ECO legalized two of its
registers); a full global route in the ECO session leaves routed nets alone.
The ECO now estimates every net from placement with the level's signal
layer (M6) and reads the extraction over it, so the nets that stay as routed
keep their extracted wires and only the new and changed ones are estimated.

Shorts of ``net9597``. The M7 blockage that keeps the router's vias out of a
slice stood only on the edge that holds most of a slice's pins, the
spine-facing one. ``g_slice[4]``'s ``through_west_out[7]`` sits on its west
edge, where the router went up to M7 at x 6.096 µm, 48 nm inside the slice,
and came down again: the via's M6 end reached 75 nm into the slice onto its
M6 VDD and VSS pins at y 385.28 and 390.27 µm. The blockage now stands on
every edge of a slice that holds signal pins (16 strips instead of 8).


Fix
---

- The centre's registers are clocked 50 ps after the half stations' mean
  arrival: 322 BUFx4 delay cells ahead of the centre's registers on its 181
  clock leaves (flow/cfr_top_cts.tcl, ``delay_unit_clock``). The centre's
  paths out had +222.9 ps of setup, and the paths into it at least +24 ps of
  hold at FF, which hold repair then covers. The move shifts the mean of
  all registers, so in the second round the output registers more than 20 ps
  before that mean got 4 delay cells (28 registers).
- The ECO estimates the nets that it changes from placement over the
  extraction, reports the repaired timing (``7_eco*_repaired.rpt``) and
  routes again only the changed nets and the marker nets. The top now runs
  two rounds in the Makefile; the slice keeps one round with every net
  routed again, as in slice run 10.
- The M7 blockage stands on every pin edge of each slice.

The compare's placement is not fixed by this run. Holding the centre's
combinational cells with its flops, or a copy of the compare beside each
group of the registers that it selects, needs a new placement of the top.

Tool lines
----------

::

   7_eco_3 (round 1)  before: SS setup -107.5 (TNS -36,438.5), FF hold -11.3
                      Clock: centre target 630.7 ps, 322 delay cells on 181 nets
                      repair_design: 186 slew violations, 204 buffers in 185 nets
                      setup repair: 183 endpoints, 9 resized, final +10.4 ps
                      hold repair: 455 endpoints, 475 hold buffers, final +15.0 ps
                      1,732 cells added, resized or moved, on 3,529 nets, and net9597 with markers
                      detailed route of those nets: 16,771, 520, 194, 7, 0 violations (72 min)   (4568 s)
   7_vt_swap_3        extracted: SS setup -49.1 (TNS -5,828.1), FF hold +1.9
                      5 cells swapped: SS setup -19.1 (TNS -489.2); SLVT 10.6%   (97 s)
   7_eco_4 (round 2)  Clock: centre 0 cells; output registers 4 delay cells for 28 registers
                      repair_design: 64 slew violations, 67 buffers in 63 nets
                      setup repair: 155 endpoints, 2 resized, final +11.8 ps
                      hold repair: 87 endpoints, 90 hold buffers, final +15.0 ps
                      322 cells added, resized or moved, on 719 nets
                      detailed route of those nets: 5,408, 183, 39, 4, 4, 0 violations (62 min)   (4007 s)
   7_vt_swap_4        extracted: SS setup -20.6 (TNS -644.1), FF hold +13.8; 0 cells swapped
   7_route_fix        no marker, database passed on
   8_final            SS setup -20.6 (TNS -644.1), FF hold met; 173,475 um2, 64%   (290 s)

The router's peak memory was 25.5 GB in the second round.

Estimate against extraction
---------------------------

::

   round              repaired estimate (ps)   extracted after the round (ps)   gap (ps)
                      SS setup   FF hold       SS setup   FF hold                setup   hold
   top run 17's ECO   +10.5      not reported  -190.4     -11.3 (after swap)     200.9
   round 1            +10.4      +15.0         -49.1      +1.9                    59.5    13.1
   round 2            +11.8      +15.0         -20.6      +13.8                   32.4     1.2

The worst 50 paths after round 1, against top run 17:

::

   per path, mean (ps)                  top run 17   round 1
   slack                                  -96.3       -9.3
   launch clock - capture clock           -65.9      -31.8
   wires                                  181.2      151.2
   buffers                                316.4      305.6
   compare and select logic               247.8      235.3
   data path in all                       817.5      764.3

Sign-off
--------

Top sign-off 6: ``signoff run signoff/cfr_top.toml`` with every group but
drc, ``-j 6 --out /var/cache/so-t18``, on this run's final database (26
minutes):

::

   SIGNOFF FAIL cfr_top (not signed off): 24 passed; failed: routing, lvs; open: slack, electrical, record;
                not applicable: frozen, antenna, rebuilt, faults; not run: drc
   FAIL  routing  fail pending/*: nothing fails under the pending row cfr_top:routing: remove the row
   FAIL  lvs      fail pending/*: nothing fails under the pending row cfr_top:lvs: remove the row
   OPEN  slack    fail setup/func/SS: -0.020568 ns, u_spine.g_half[0].u_half.candidate[206]$_DFF_P_/QN
                      to u_spine.u_centre.centre_mu[131]$_DFF_P_/D; 77 of 11628 endpoints miss, by 0.6441 ns in all
   OPEN  electrical  fail slew/func/SS: 8 pins over; worst out_iq[209]$_DFF_P_/D 0.4315 ns (at most 0.32),
                      channel_repeater_549/A 0.3898 ns; 8 pins at TT and 8 at FF as well
   PASS  clocks   port_skew/func/SS/clk 0.030191 ns (at most 0.04069), out_iq[36]$_DFF_P_/CLK at 0.5387, mean 0.5689
   PASS  ir       drop/VDD 1.9894 % (at most 2), drop/VSS 1.726 %

The routing and LVS checks now pass on their items: the shorts of
``net9597`` are gone, and their pending rows are removed. Setup is met at TT
(+105.8 ps) and FF, and in shift mode; hold is met at every corner (+13.8 ps
at FF). The 8 slew pins are the loads of three nets that the resizer of both
rounds timed on its own estimate and did not split: two from channel
repeaters, 159 and 192 µm on M3 (``channel_repeater_597_out`` into
``out_iq[209]``), and one from a placement buffer, 219 µm on M7 with six
loads (``net8432``).

DRC
---

``signoff run signoff/cfr_top.toml --only drc -j 6 --out /var/cache/so-t18-drc``
on this run's GDS (84 minutes, beside the other runs), then
``make drc-black-boxes`` on its markers:

::

   OPEN  drc  3 of 5 items passed, 5044 s
              fail rule/M4.S.2: 68 of 'Min. horizontal spacing between M4 : 40nm'; stock blocks have none
              fail rule/M4.W.3: 3634 of 'M4 vertical width may not be an even integer multiple of its minimum width'
              note: the deck ran on 558 of the die's 2790 windows; --seed draws others
              note: 300513 markers lie in 18 rules that stock blocks break too, and are not judged
   8 slices, 8 SRAMs in each, 8656 SRAM pin shapes on M4
   markers: M4.S.2 68, M4.W.3 3634
   DRC BLACK BOXES PASS: all 3702 markers lie within 0.1 um of an SRAM pin

Only the two rules of the ``tool:`` row fail, and every marker lies on an
SRAM pin inside a slice, so the row stands. The other 2,232 windows were not
checked.

Flat timing
-----------

``make flat-timing`` in the main checkout on this run's final netlist and
SPEF, with slice run 10's netlist and SPEF in each of the eight places:

::

   FLAT TIMING FAIL func SS (2 failures): setup -20.6 ps; bus half_candidates[0] from u_spine.g_half[0]
                    to u_spine.u_centre -20.6 ps
   FLAT TIMING PASS func FF
   FLAT TIMING PASS shift SS
   FLAT TIMING PASS shift FF

   slice                interface     setup ps   hold ps      (func, SS and FF)
   g_slice[6].u_slice   samples_in        28.2     136.6
   g_slice[7].u_slice   samples_in        25.5     138.6
   g_slice[2].u_slice   samples_out      275.9      22.6
   g_slice[3].u_slice   samples_out      539.6      24.7

Every slice port group meets setup and hold in all eight places. Hold at
FF, which missed by 19.1 ps on ``g_slice[5]``'s sample outputs in top run
17, now passes in both modes: the ECO's hold margin of 15 ps at the top
covers the difference between the slice's timing view and flat timing.

Project scripts
---------------

On this run's final netlist with slice run 10's, in the main checkout:

::

   make LEVEL=cfr_top targets   TARGETS PASS (SLVT 10.6%, outline 443.232 x 617.760 um, notch, channels 8.64 um)
   make netlist-sim             NETLIST LATENCY PASS: round trip 8 cycles in every slice, latency 325 on all 64
   make LEVEL=cfr_top scan-sim  first run: SCAN FAIL, the Verilator build did not link (undefined
                                cfr_slice_protectlib_* in its hierarchical build); run again: SCAN PASS (34 chains)
   make four-state              FOUR-STATE PASS (6 slice outputs, 41 top outputs)

The first scan run failed in the Verilator build, not in the simulation,
and its cause was not found: the script clears its object folder before
each build, and the kernel logged no memory kill. The second run, started
by hand a few minutes later after the object folder was removed by hand as
well, passed. The failure stays
listed as an unexplained weakness of the script's build.

Reading
-------

- Setup at SS went from -107.5 to -20.6 ps and its total from -36.4 to
  -0.64 ns. Every path under -15 ps still runs from the lower half station's
  ``candidate[206]`` into ``centre_mu``, through the compare beside the
  upper half station.
- Hold at FF is met at the top (+13.8 ps), and the slew repair of both
  rounds took the pins over the limit from 80 to the few listed under
  *Sign-off*.
- The second round changed little: its repair reached +11.8 ps on the
  estimate and the extraction read -20.6 ps. The estimate of a changed net
  on M6 wire is optimistic by about 30 ps on these paths, so the next round
  needs a setup margin of that size or a better estimate, and the paths
  themselves need the compare placed at the centre.
- Routing only the changed nets did not save time on this router: its first
  pass walks the whole die and left 16,771 and 5,408 violations, and each
  round's route took 62 to 72 minutes, as long as routing every net.

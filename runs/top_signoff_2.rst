Top sign-off 2
==============

The sign-off command on the GDS of top run 11 and the routed slice of slice
run 8, from the checkout at commit c56b3d3 with the build of those runs,
without ``--record``, in three parts run side by side so that the DRC
check, the longest, had cores of its own:

- ``--only lock,design,bench,coverage,mutants -j 4`` while the top's ECO
  was still routing (these read the RTL and the benches only): all five
  pass, mutants 27 of 30 and 19 of 20 in control logic.
- ``--only`` every other group but ``drc`` and ``goals``, ``-j 8``, on the
  final database: 21 minutes, lines below.
- ``--only drc -j 3``: the check cuts the 215 MB GDS into 558 windows;
  57 of them had been checked after 23 minutes, so at that rate it needs
  several hours, and it had not ended when the session closed. There is no
  DRC verdict for the top.

Tool lines
----------

::

   PASS  size, structure, equiv, crossings, placement, grid, gatesim, parasitics, corners, power, rtl, constrained, exceptions, sdc
   OPEN  electrical   fail slew/func/SS: 61 pins over; worst clkbuf_0_ring_clk/A 0.6334 ns (at most 0.32), channel_repeater_228/A 0.6203 ns
   OPEN  slack        fail setup/func/SS: -0.59257 ns, in_valid[0] to g_slice[0].u_slice/in_valid; 677 of 11628 endpoints miss
                      fail setup/func/TT: -0.4598 ns; 26 endpoints      fail setup/func/FF: -0.38408 ns; 17 endpoints
                      fail hold/func/FF: -0.006896 ns, g_slice[0].u_slice/out_iq[11] to out_iq[11]$_DFF_P_/D; 26 of 11608 endpoints miss
   FAIL  macros       fail lef/cfr_slice: 2 differences from the LEF that the layout was made with: pin VSS, pin VDD
   FAIL  lvs          fail pending/*: nothing fails under the pending row cfr_top:lvs: remove the row
   OPEN  clocks       fail port_skew/func/TT/clk: 0.072289 ns (at most 0.04069), out_iq[212]$_DFF_P_/CLK; 164 of 273 port registers over
                      fail port_skew/func/FF/clk: 0.095151 ns; 272 of 273 port registers over
   OPEN  ir           fail drop/VDD: 2.5691 % (at most 2), 18 mV at g_slice[6].u_slice   fail drop/VSS: 2.3741 %, 16.6 mV at g_slice[2].u_slice
   OPEN  routing      fail rules/Metal_Spacing/M7: 4, _04092_ and obstruction at 180.853 197.520 um and 3 more
                      fail rules/Short/M7: 3, channel_repeater_99_out and obstruction at 151.312 432.906 um and 2 more
   OPEN  levels       fail cfr_slice: /var/cache/so-slice8/report.json says FAIL
   OPEN  record       runs/signoff.csv has no row for cfr_top
   SIGNOFF FAIL cfr_top (not signed off): 14 passed; failed: macros, lvs; open: routing, ir, slack, clocks, electrical, levels, record

Reading
-------

- LVS passes: the shorts of top runs 9 and 11 are gone, and the
  ``cfr_top:lvs`` row is removed. The ``lvs`` failure is only that row.
- The routing markers are top wires against the M7 blockages that the ECO
  laid along the slices' pin edges over wires routed before them. The
  checker reads an obstruction as metal. The final database is now written
  without these blockages (commit c56b3d3): fill, the final views and the
  GDS of top run 11 were made again with that commit (same timing:
  −594.8 ps at SS, −6.9 ps hold at FF), and ``--only routing -j 4`` on them
  passes every routing rule (395 s), so the ``cfr_top:routing`` row is
  removed.
- ``macros``: the top was placed and routed on slice run 7's LEF, and the
  sign-off reads slice run 8's, whose supply pin shapes differ.
- The clock-pin slew of the slices, 466 ps at TT in top sign-off 1, passes.
  The output registers' clock is within 40.7 ps of the mean at SS, where
  it was balanced, but not at TT and FF.
- Setup misses on the sample inputs of the bottom row, which run from the
  north edge; the worst slew is the ``ring_clk`` root wire.

The project's scripts on the same build: ``make netlist-sim`` NETLIST
LATENCY PASS (round trip 8 cycles in every slice, latency 325 on all 64
antennas), ``make four-state`` FOUR-STATE PASS (41 outputs),
``make LEVEL=cfr_top scan-sim`` SCAN PASS (34 chains),
``make LEVEL=cfr_top targets`` TARGETS PASS (SLVT 11.1%, channels 8.64 µm,
outline and notch as specified).
``make flat-timing`` (both netlists, each slice instance with its SPEF)
prints FLAT TIMING FAIL in func at SS (setup −604 ps on the W0 sample
inputs, hold met) and at FF (setup −396 ps, hold −15 ps on the W0 sample
outputs) and in shift at SS (hold −70.8 ps on the reset pins of
g_slice[7]); its shift run at FF had not ended when the session closed.

DRC check, run apart
--------------------

``signoff run signoff/cfr_top.toml --only drc -j 5`` on the GDS of top run
11 (5098 s) is the first DRC figure of the top. The deck ran on 558 of the
die's 2,790 windows, as the command draws them, and two rules fail:

::

   fail rule/M4.S.2: 100 of 'Min. horizontal spacing between M4 : 40nm' at (316.73, 575.72) ...
   fail rule/M4.W.3: 4310 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (8.21, 379.44) ...
   note: 190946 markers lie in 18 rules that stock blocks break too, and are not judged

The M4.W.3 markers are spread over the whole die, inside the slices'
footprints as well as in the spine (x = 120 to 130, 190 to 210 and 310 to
320 µm hold most of them). The M4.S.2 markers lie within 10 µm of the
outer edges of the slice columns (x = 10 to 20 and 310 to 320 µm), near
the die's north and south edges and at y = 200 to 250 µm. Their cause has
not been found: the slice's own GDS passes the same deck (slice run 8).
The shift-mode constraints of commit 8b22e1a take the reset ports out of
hold and removal checks in shift, as inside the slice, and
``make flat-timing`` in shift at SS on the same build then passes.

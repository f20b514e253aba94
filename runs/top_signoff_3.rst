Top sign-off 3
==============

The sign-off command on the GDS of top run 14 (without its ECO) with the
routed slice of slice run 9 (ECO 2), without ``--record``, from the
checkout of top run 14 with the pending list of this commit's parent:

::

   signoff run signoff/cfr_top.toml --only size,structure,placement,grid,crossings,lvs,equiv,parasitics,electrical,
       slack,corners,macros,power,constrained,clocks,exceptions,sdc,routing,ir,gatesim -j 6

It took 20 minutes. Left out: ``drc`` (most of a top run's time, and
failing on top run 11 for a cause not yet found), the checks that read
only the RTL and the benches (``lock``, ``design``, ``bench``,
``coverage``, ``mutants``, ``rtl``), and ``levels``, run apart below.

Tool lines
----------

::

   PASS  size, structure, equiv, crossings, placement, grid, gatesim, parasitics, corners, power, constrained,
         exceptions, sdc, lvs, routing
   OPEN  electrical   fail slew/func/SS: 1515 pins over; worst _25227_/A1 0.5183 ns (at most 0.32)
                      fail slew/func/TT: 239 pins over      fail slew/func/FF: 166 pins over   (the same in shift)
   OPEN  slack        fail setup/func/SS: -0.11068 ns, in_iq[30] to g_slice[0].u_slice/in_iq[30]; 693 of 11628 endpoints miss
                      fail setup/func/TT: -0.028199 ns; 1 endpoint
                      fail hold/func/TT: -0.001991 ns, g_slice[5].u_slice/out_valid to out_valid[5]$_SDFF_PN0_/D; 2 endpoints
                      fail hold/func/FF: -0.022256 ns, the same path; 76 of 11608 endpoints miss   (hold the same in shift)
   FAIL  macros       fail pending/*: nothing fails under the pending row cfr_top:macros: remove the row
   OPEN  clocks       fail port_skew/func/SS/clk: 0.078055 ns (at most 0.04069), out_iq[243]$_DFF_P_/CLK at 0.6328, mean 0.5548; 115 of 273 port registers over
                      fail port_skew/func/TT/clk: 0.071634 ns      fail port_skew/func/FF/clk: 0.067883 ns
   FAIL  ir           fail pending/*: nothing fails under the pending row cfr_top:ir: remove the row
   SIGNOFF FAIL cfr_top (not signed off): 15 passed; failed: macros, ir; open: slack, clocks, electrical

Reading
-------

- The static drop passes for the first time: 1.99% (13.9 mV at 490 mW),
  with the grid of commit 1ba6664 now run through the flow. The
  ``cfr_top:ir`` row is removed.
- ``macros`` passes: the top was placed and routed on the slice's views
  of the same build, whose LEF is the one the sign-off reads. The
  ``cfr_top:macros`` row is removed.
- Setup is 110.7 ps short at SS on the sample inputs of the bottom row
  (top run 11: 593 ps), and 28 ps at TT on one endpoint; FF setup passes.
- Hold misses at FF by 22.3 ps on the slices' valid and first outputs into
  the output registers, as the top's clock tree was balanced to the
  slice's clock-tree view and the routed slice's clock arrives later.
- The 1,515 pins over the slew limit and the output registers' clock
  (78 ps from the mean at SS) are what the ECO repairs (slew, and the
  leaves of late output registers), and it was not run on this build.

Levels, and the project's scripts on the same build
---------------------------------------------------

- ``make LEVEL=cfr_top scan-sim``: SCAN PASS (34 chains).
- ``make LEVEL=cfr_top targets``: TARGETS PASS (SLVT 10.8% of 31,063
  cells, channels 8.64 µm, outline and notch as specified).
- ``make netlist-sim``: NETLIST LATENCY PASS, 325 cycles on all 64
  antennas; the loop round trip is 8 cycles in every slice.
- ``make flat-timing``: FLAT TIMING FAIL in func at SS (setup −128.0 ps on
  the sample inputs of ``g_slice[0]``, −70.8 ps of ``g_slice[1]``; hold
  −10.0 ps on ``g_slice[4]``'s candidate ports) and in func at FF (hold
  −30.2 ps on ``g_slice[5]``'s sample outputs, and up to −18.9 ps on the
  sample outputs and candidate ports of ``g_slice[2]`` to ``g_slice[5]``),
  and in shift at SS (hold −10.0 ps on ``g_slice[4]``'s candidate ports);
  and in shift at FF (the same seven hold misses as in func at FF).
- ``signoff run signoff/cfr_top.toml --only levels``: OPEN, since the
  slice's sign-off (slice run 9, ECO 2, run with its pending rows taken
  out) ends FAIL on setup.

Slice sign-off 1
================

The first whole ``signoff run signoff/cfr_slice.toml`` on the GDS of slice
run 5, with the configuration and constraints of commit f0c9e5a. It took
21 minutes and ended SIGNOFF FAIL. Most of the failed checks failed only
because ``signoff/pending`` still held their rows from before routing
("nothing fails under the pending row"). Those rows are now removed.

Tool lines
----------

::

   FAIL  slack        38 of 45 items passed
         fail setup/func/SS: -0.001841 ns (at least 0), in_iq[22] to in_sample[22]$_DFF_P_/D
         fail removal/shift/SS: -0.071017 ns (at least 0), rst_n to u_reset_sync.stage1$_DFF_PN0_/RESETN
         fail hold/shift/SS: -0.02313 ns (at least 0), in_iq[24] to in_sample[24]$_DFF_P_/D; 29 of 14153 endpoints miss
   OPEN  electrical   fail port_buffers: 68 ports meet logic with no buffer or pad between: through_east_in[0], ...
   OPEN  clocks       fail slew/func/TT: 69.812 ps (at most 60), pulse_bank$_DFFE_PP_/CLK; 1 of 6901 pins over
   OPEN  ir           fail drop/VDD: 1.8133 % (at most 0.5), 12.7 mV at g_weight[2].u_ram.u_macro
   OPEN  structure    fail unread_input: beam[197]
   figures: power_mw=59.032 wire_length_um=3.495e+05 cell_area_um2=10499 die_area_um2=21006

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the layout
   * - size, design, bench, coverage, mutants
     - pass
   * - gatesim, equiv, rtl, crossings, placement, macros, grid, routing, antenna,
       power, drc, lvs, corners, parasitics, sdc, constrained, exceptions
     - pass, apart from their stale pending rows
   * - slack
     - setup −1.8 ps at SS in func (2 endpoints), hold −23 ps and removal −71 ps in shift
   * - electrical
     - the 68 feedthrough ports have no buffer
   * - clocks
     - one clock pin at 69.8 ps slew at TT (limit 60)
   * - ir
     - 1.81% (VDD) and 1.83% (VSS) against the slice's 0.5% share
   * - structure
     - the broadcast's tag bit is unread
   * - record
     - no row in runs/signoff.csv

The LVS note says that ASAP7 has no LVS deck, so the GDS's metal and vias
were traced to the cells' pins and no device was extracted, and the SRAMs
were taken as their LEF pins.

Follow-up
---------

- The tag bit is unread by design, since the lanes count periods
  themselves, and is now listed under ``[[allow]]`` with that reason.
- The shift SDC now gives the sample inputs the same 40 ps hold budget as
  the functional one and takes hold and removal off the static reset pins.
  A rerun of ``--only slack,structure`` on the same layout with commit
  62e1430 passes structure, and slack then misses only the functional setup
  of 1.8 ps (hold slack +5.5 ps at worst, in every mode and corner).
- The feedthrough needs a buffer at each end, in the RTL or the flow, which
  changes the slice and waits for the next pass.
- The IR drop is 3.6 times the slice's share. The macros' estimated
  12 mW sit on a grid with straps on M5 and M6 only, so the grid needs
  denser straps over the SRAMs, or the share between the levels needs
  revisiting with the first IR run of the top.

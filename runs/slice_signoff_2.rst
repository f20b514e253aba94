Slice sign-off 2
================

The second whole ``signoff run signoff/cfr_slice.toml --record`` on the GDS
of slice run 6, with the configuration of commit f7da79c. It took 32
minutes at 4 jobs and ended SIGNOFF FAIL. The three failed checks failed
only because ``signoff/pending`` still held rows for items that now pass
(the feedthrough buffers, the clock-pin slew and the missing record). Those
rows are removed. The record is ``runs/signoff.csv``, written by the
command.

Tool lines
----------

::

   OPEN  slack        39 of 42 items passed
         fail setup/func/SS: -8.8e-05 ns (at least 0), in_start$_DFF_P_/QN to g_lane[1].u_lane.first_coef[18]$_SDFF_PN0_/D
         fail hold/shift/TT: -0.000968 ns (at least 0), beam[117] to u_beam_multiply.beam_high[69]$_DFF_P_/D
         fail hold/shift/FF: -0.005476 ns (at least 0), beam[26] to u_beam_multiply.beam_low[74]$_DFF_P_/D; 99 of 14139 endpoints miss
   OPEN  ir           fail drop/VDD: 0.76414 % (at most 0.5), 5.35 mV at g_weight[0].u_ram.u_macro
                      fail drop/VSS: 0.79029 % (at most 0.5), 5.53 mV at clkbuf_leaf_347_clk_regs
   FAIL  electrical   fail pending/*: nothing fails under the pending row cfr_slice:electrical: remove the row
   FAIL  clocks       fail pending/*: nothing fails under the pending row cfr_slice:clocks: remove the row
   SIGNOFF FAIL cfr_slice (not signed off): 24 passed; failed: clocks, electrical, record; open: ir, slack

Diagnosis
---------

The buffer that synthesis now puts on every feedthrough bit cleared the
port-buffer item, and the SRAMs' own clock buffers cleared the slew item.
The fine M5 straps over the SRAMs cut the static drop from 1.81% to 0.76%
on VDD, and from 1.83% to 0.79% on VSS. The worst points are still at the
weight SRAMs, which stand in one column near the spine-facing edge, and at
the clock leaf beside them.

The functional setup miss is 0.09 ps on one endpoint. The shift-mode hold
misses are on the broadcast inputs, whose shift-mode hold budget was 0 ps
while the functional one is 20 ps. The broadcast leaves the same station
register in both modes, so the shift SDC and the configuration now give it
20 ps as well. A rerun of ``--only slack`` on the same layout with that
change passed 41 of 42 items, every hold item included, and left only the
0.09 ps setup miss.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Slice sign-off 1 (run 5)
     - Slice sign-off 2 (run 6)
   * - Setup, func at SS
     - −1.8 ps, 2 endpoints
     - −0.09 ps, 1 endpoint
   * - Hold, shift at FF
     - −23 ps (reset pins and samples)
     - −5.5 ps, 99 broadcast inputs
   * - Feedthrough ports without a buffer
     - 68
     - 0
   * - Worst clock-pin slew at TT
     - 69.8 ps
     - within 60 ps
   * - Static drop VDD, VSS
     - 1.81%, 1.83%
     - 0.76%, 0.79%
   * - Power (workload)
     - 59.0 mW
     - 59.1 mW
   * - DRC, LVS, routing, equivalence, gate simulation
     - pass
     - pass

Not run here: the top's checks, which need the top's GDS.

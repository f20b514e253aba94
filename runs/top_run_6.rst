Top run 6
=========

``cfr_top`` from synthesis through global routing, on commit 900c11d, with
the output register stage and the edge strip between E0, E1 and the notch.
The slices are represented by the views written from the clock-tree
database of slice run 5, because slice run 6 was still running. Their pins
and outline are the same as in slice run 6. The stages ran at 4 threads, the
detailed route at 8.

Tool lines
----------

::

   1_synth      cells 23913   flops 4788   SLVT 10.6%
   2_floorplan  die 443.232 x 617.760 um, notch 110.808 x 205.200 um, channel 8.640 um
   5_place      wns max -0.7   tns max -0.7
   6_cts        Clock net "clk_regs" for registers has 4550 sinks.
                Total number of delay buffers: 11
                Inserted 3174 hold buffers.
                Timing SS setup: wns -21.9 tns -555.8
                Timing SS hold: wns 0.0 tns 0.0
   7_global_route  Routing: no overflow   Total wirelength: 860163 um   (106 minutes)
                Timing SS setup: wns -1249.0   (before repair)
                Timing SS setup: wns -1028.0 tns -194628.8
                Timing SS hold: wns -20.4 tns -72.2
                Timing FF hold: wns -106.0 tns -5466.1
   7_route      [INFO DRT-0199]   Number of violations = 11583.   (first pass)
                    Completing 50% with 6490 violations.   (second pass, stopped)

Diagnosis
---------

The edge strip beside E0 and E1 removed the overflow of top run 5, and the
output registers removed the 98 ps miss of the W3 outputs: after the clock
tree the worst path runs from a half station to the centre (−21.9 ps).

Global routing then broke the sample inputs of row 0. The worst path
(``in_iq[34]`` to E0) has 1,050 ps of wire after its last repeater, which
the placer had put in the spine at y = 378 µm. The router took that net
227 µm down the spine on M3 and M2 (379 µm and 198 µm of guides, 3 µm on
M7) instead of straight over E1 on M7, as the bus plan has it. Placement
had timed these nets on M6 resistance and found them met.

The router also spent most of its 106 minutes on the test ports. Each
slice's scan pins are on its spine-facing edge, and the ports stood on the
west die edge beside the middle of each row, so every chain had to cross a
slice, where no top layer below M7 is free. A short global route with two
congestion iterations showed 150,355 overflowed edges, nearly all on the
scan nets and on the row 0 and row 1 inputs.

Fix
---

Top run 7 puts the test ports of rows 0 and 1 level with the channel
between them, and those of rows 2 and 3 level with theirs, so that each
chain runs along a channel and the spine without crossing a slice. Its
global route routes the most critical tenth of the nets with their
resistance in view (``-critical_nets_percentage 10``), which is meant to
lift the sample inputs to M7. Top run 7 was started on the final views of
slice run 6 and had not reached global routing when this record was
written.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 5
     - Top run 6
   * - WNS setup at SS after placement (ps)
     - +1.2
     - −0.7
   * - WNS setup at SS after the clock tree (ps)
     - −98.3
     - −21.9
   * - WNS setup at SS after global route (ps)
     -
     - −1,028
   * - Hold buffers at the clock tree
     - 1,012
     - 3,174
   * - Global route overflow
     - 2,849 edges
     - 0
   * - SLVT share after global route
     -
     - 8.4%

The detailed route was stopped halfway through its second pass, after
50 minutes, since the timing had to be fixed at global routing first. Not
run on this database: the ECO, GDS, sign-off, flat timing and the netlist
simulations.

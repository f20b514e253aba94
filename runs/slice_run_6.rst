Slice run 6
===========

The second pass of ``cfr_slice`` from a clean build to GDS and the hand-off
views, on commit c7f0a2a, with 8 threads. Against slice run 5 it has the
last RTL changes (a reset on the P1 tap register, the ring request toggle
cleared one ring cycle after the ring status), a buffer on every
feedthrough bit from synthesis, each SRAM clocked by a buffer of its own,
and M5 strap pairs every 1.08 µm over the SRAMs.

.. image:: slice_run_6.png

Tool lines
----------

::

   1_synth      cells 71994   flops 6901
   5_place      tns max -87.1   wns max -6.9   SLVT 15.3%
   6_cts        Inserted 190 hold buffers.
                Timing SS setup: wns -1.7 tns -4.7
                Timing SS hold: wns 0.0 tns 0.0
   7_global_route  Routing: no overflow   Total wirelength: 461756 um
                Timing SS setup: wns -13.5 tns -381.5
   7_route      [INFO DRT-0199]   Number of violations = 0.
                [INFO ANT-0002] Found 0 net violations.
   7_eco        Timing SS setup: wns -25.3 tns -259.6   (extracted, before the ECO)
                ECO: 10 cells added, resized or moved
   8_final      Fill: 280684 filler cells
                Timing SS setup: wns -0.1 tns -0.1
                Timing SS hold: wns 0.0 tns 0.0
                Timing FF setup: wns 0.0 tns 0.0
                Timing FF hold: wns 0.0 tns 0.0
                Design area 11688 um^2 58% utilization.

Diagnosis
---------

Placement closed within 7 ps, against 26 ps in run 5 on nearly the same
netlist, and the clock tree needed 190 hold buffers instead of 1,311. The
hold budgets of the sample and broadcast inputs (40 and 20 ps) applied
from the first stage this time, while run 5 got them only after global
routing.

The extracted wires read 25 ps worse than the clock tree's estimate, on
the carry-save paths of the projection, and the ECO recovered all but
0.1 ps with 10 cells. Its incremental reroute took 39 minutes, because the
detailed router revisits the whole design.

The slice has 2,096 more cells than in run 5: 631 from synthesis and the
rest from repair. SLVT fell from 23.1% to 15.8%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 5
     - Slice run 6
   * - WNS setup at SS after placement (ps)
     - −26.4
     - −6.9
   * - WNS setup at SS, final (ps)
     - −1.8
     - −0.1
   * - TNS setup at SS, final (ps)
     - −3.3
     - −0.1
   * - Hold at SS and FF, final
     - met
     - met
   * - Hold buffers at the clock tree
     - 1,311
     - 190
   * - DRC markers, antenna violations
     - 0, 0
     - 0, 0
   * - Cell area, utilization
     - 11,667 µm², 57.4%
     - 11,688 µm², 58%
   * - Stage times (min): place, tree, global route, detailed route, ECO
     - 30, 22, 27, 64, 31
     - 25, 19, 28, 59, 39

Not checked in this record: the sign-off items (slice sign-off 2) and the
project's scripts, which have records of their own in the runs table.

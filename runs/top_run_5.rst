Top run 5
=========

The clock tree and global route of ``cfr_top`` on top placement 5, with the
flow of commit 4968776, against the slice's views written from the
clock-tree database of slice run 5. The run ended in global routing, so
there is no new layout picture (top placement 5 has one).

Tool lines
----------

::

   [INFO CTS-0011]  Clock net "clk" for macros has 8 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 4278 sinks.
   [INFO RSZ-0032] Inserted 1012 hold buffers.
   Timing SS setup: wns -98.3 tns -771.0
   Timing SS hold: wns 0.0 tns 0.0
   Timing FF setup: wns -16.3 tns -16.3
   Timing FF hold: wns 0.0 tns 0.0
   [INFO GRT-0101] Running extra iterations to remove overflow.
   M2   2373413   239790   10.10%   2 / 0 / 731
   M3   2782278   573065   20.60%   0 / 5 / 2064
   M4   2099127   227926   10.86%   1 / 0 / 54
   [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
---------

The tree builder balanced the slices' ``clk`` pins with their insertion delay
from the Liberty views: the pins are clocked at about 244 ps and the spine's
registers at about 600 ps, behind ten delay buffers at the root of the
register tree. Hold is met at both corners after 1,012 hold buffers.

The worst setup paths are the W3 sample outputs. From the slice's pin the
path runs through a BUFx24 and then one BUFx16f that drives 204 ps of M7 over
W2, W1 and W0 to the port buffer in the south strip, with no repeater in the
channels, although the bus plan puts one in each.

Global routing did not converge. After all 50 extra iterations (82 minutes
in all) it stopped with 2,849 overflowed edges (``GRT-0116``), 731 on M2,
2,064 on M3 and 54 on M4, while the layers as a whole are only 12.5% used.
The congestion report places them in x = 300 to 350 µm, y = 0 to 150 µm,
along the outer edge of E0, which faces the notch. The overflowed nets join
the unused ``through_east_in`` pins of E0 to their tie cells. E0's outer
edge lies on the notch's edge of the die, so the likely cause is that there
is no routing room between those pins and the die boundary. This was read
from the report's places and nets and not checked further.

Fix
---

Not made in this run. The next floorplan needs a routing strip between the
outer edge of E0 and E1 and the notch (or the unused feedthrough inputs tied
inside the slice), and repeaters in the channels on the south-bound sample
outputs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 5
     - Top run 5, clock tree
   * - WNS setup at SS
     - +1.2 ps
     - −98.3 ps
   * - TNS setup at SS
     - 0 ps
     - −771 ps
   * - WNS hold at FF
     -
     - 0 ps
   * - Global route overflow
     -
     - 2,849 edges

Top run 5
=========

The clock tree and global route of ``cfr_top`` on top placement 5, with the
flow of commit 4968776, against the slice's views written from the
clock-tree database of slice run 5. The run was stopped in global routing,
so there is no new layout picture (top placement 5 has one).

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
   [INFO GRT-0102] Start extra iteration 40/50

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

Global routing did not converge. After 40 of its 50 extra iterations it was
still removing overflow, and the run was stopped at the end of the session.
The congestion has not been located yet, and the report that the router
writes on completion was not reached.

Fix
---

Not made in this run. The next run needs the congestion map of a completed
global route (with ``-allow_congestion``) to find where the spine or the
channels run short, and repeaters placed in the channels on the south-bound
sample outputs.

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
   * - Global route
     -
     - overflow, stopped

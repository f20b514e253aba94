Slice placement 4
=================

The fourth placement of ``cfr_slice``, on the RTL of commit 6e6eb15 with the
flow of that commit. It is the first run with the sample inputs feeding
registers only and with the rebudgeted sample ports (660 ps in, 650 ps out).
Repair may now size scan flops and clock gates, which the placement stage had
kept at x1.

Tool lines
----------

::

   Floorplan: cells 9639.3 um2, macros 1088.5 um2, die 145.152 x 144.720 um, utilization 0.528
   [INFO RSZ-0038] Inserted 1056 buffers in 532 nets.
   [INFO RSZ-0051] Resized 1416 instances: 327 up, 0 up match, 0 down, 1089 VT
   Check: SLVT 16954 of 73138 cells, 23.2%
   tns max -3146.9
   wns max -26.4

Diagnosis
---------

The ``in_first`` paths of placement 2 are gone: the port now drives one
register, and the phase counters take the restart from that register's
output, so every cycle of the plan is kept and both benches pass unchanged.
What is left are register-to-register paths of about 13 levels in the beam
multiply's and the projection's carry-save trees. The worst starts at an
``SDFHx1`` with 155 ps from clock to output.

The timing report also shows ``scan_en`` on one unbuffered net with 6,900
loads and a slew of 43 ns. The functional SDC holds ``scan_en`` at 0, and
repair left the constant net alone.

Fix
---

The placement stage now frees ``scan_en`` before repair, with its own paths
set false, so that its net is buffered (295 buffers in a trial on this
database, with WNS unchanged) and the scan paths get hold repair after the
clock tree. The WNS of −26.4 ps is within the −41 ps that the
specification allows after placement, so no RTL change follows.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 2
     - Placement 4
   * - Cells after synthesis
     - 70,737
     - 71,363
   * - Flops
     - 6,933
     - 6,901
   * - SLVT share after placement
     - 17.5%
     - 23.2%
   * - Die
     - 144.7 x 144.7 µm
     - 145.2 x 144.7 µm
   * - Utilization after placement
     - 55%
     - 55%
   * - WNS at SS
     - −64.4 ps
     - −26.4 ps
   * - TNS at SS
     - −718 ps
     - −3,147 ps

Not checked in this run: hold, congestion and the clock tree.

Top placement 5
===============

The fifth placement of ``cfr_top``, with the flow of commit e8ffef1: the
bay's rows are cut, global placement is timing-driven, and the legalizer
may move a buffer up to 150 µm. The netlist and the slice's abstract are
those of top placement 4.

Two tries went before it. With the bay under a placement blockage, the
tap cells were still inserted there and legalization stopped
(``DPL-0036``, then ``DPL-0033`` with 4,512 cells outside the rows), so the
rows of the bay are now cut instead.

Tool lines
----------

::

   Floorplan: 1500 rows of the bay cut at x 332.424 above y 211.680
   Placement: density 0.686, lowest feasible 0.190
   [INFO RSZ-0038] Inserted 209 buffers in 5 nets.
   Check: SLVT 4728 of 26700 cells, 17.7%
   tns max 0.0
   wns max 0.0
   Endpoint: u_spine.u_centre.centre_mu[247]$_DFF_P_
             1.2   slack (MET)

Diagnosis
---------

With the bay closed, the spine's logic stays in the spine and the channels,
and every setup path of the top meets at SS on placement parasitics. The
worst, +1.2 ps, runs from a half station into the centre's step-size copies.
The spine is therefore within the 5% of the period that the specification
allows after placement.

The report still shows slew and capacitance misses on a few nets: eight
buffers of up to 8.5 pF, which drive the slices' ``scan_en`` pins (the
abstract of slice placement 4 had ``scan_en`` unbuffered, so each pin
weighed about 1 pF), and the top's ``scan_mode`` port (1,021 ps), which repair
skipped under case analysis.

Fix
---

The clock-tree stage reads the abstract of slice run 5, whose ``scan_en``
is buffered, and repair now frees ``scan_mode`` beside ``scan_en``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 4
     - Top placement 5
   * - WNS at SS
     - −365.7 ps
     - +1.2 ps
   * - TNS at SS
     - −145,526 ps
     - 0 ps
   * - Top cells after placement
     - 29,029
     - 26,700
   * - SLVT share
     - 26.3%
     - 17.7%

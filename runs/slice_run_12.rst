Slice run 12
============

Slice run 11's netlist (the RTL of commit 504f4d3) placed with timing-driven
global placement (``flow/cfr_slice_place.tcl``, commit a47619c), at 6
threads. Synthesis, floorplan and power grid were copied from slice run 11's
build, whose inputs are unchanged, and ``make`` built the rest from global
placement to the detailed route, which was stopped in its second pass once
the outline below was seen.

.. image:: slice_run_12.png

Tool lines
----------

::

   2_floorplan      Floorplan: cells 9722.8 um2, macros 1088.5 um2, die 145.584 x 146.880 um, utilization 0.522
   4_global_place   timing-driven, two iterations   (885 s)
   5_place          tns max -4.6, wns max -1.8   (281 s)
   6_cts            Timing SS setup: wns -19.0 tns -19.0, 1263 hold buffers   (461 s)
   7_global_route   Timing SS setup: wns -47.6 tns -5287.1 before repair, wns -26.3 tns -806.0 after, no overflow   (1176 s)
   7_route          16,046 violations after the first pass, 1,514 after the second (stopped)

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 11
     - Slice run 12
   * - Global placement
     - wirelength only, 100 s
     - timing-driven, 885 s
   * - WNS / TNS after placement (ps)
     - −82.7 / −40,551
     - −1.8 / −4.6
   * - WNS / TNS after the clock tree (ps)
     - −43.5 / −684
     - −19.0 / −19.0
   * - WNS / TNS after the global route's repair (ps)
     - −51.5 / −1,126
     - −26.3 / −806
   * - Placement and clock tree stages
     - 1,115 s and 925 s
     - 281 s and 461 s

The outline
-----------

The floorplan sized a square core for 53% utilization on the netlist. The
netlist of the new RTL has 83.5 µm² more cells than slice run 10's (72,172
cells against 71,994), which took the die one grid step wider and two
taller: 145.584 x 146.880 µm, 21,383 µm²,
over the slice's die-area limit of 21,006.5 µm² and larger than the outline
that the top is built on (top placement 8 grew the top die to 444.528 x
626.400 µm on this slice's views). Commit 5c2f9c6 keeps the outline of the
RTL freeze, 145.152 x 144.720 µm, which gives 53.2% on this netlist, and
slice run 13 builds the slice again on it.

Not done in this run: the detailed route to its end, the ECO round, the
final stage and the sign-off.

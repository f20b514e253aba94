Integration notes
=================

The peak canceller is delivered as one top block, ``cfr_top``, that
contains eight copies of the hardened antenna slice ``cfr_slice``. You
integrate ``cfr_top``. The slice's views are delivered as well, because
the top's GDS references the slice's cell and because flat timing needs the
slice's netlist and parasitics.

Hand-off views
--------------

``make views LEVEL=cfr_slice`` and then ``make views LEVEL=cfr_top`` write
each level's views into ``build/<level>/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``<level>.gds``
     - Layout, with the standard cells merged and the SRAMs as empty cells
       (the kit ships no SRAM layout)
   * - ``<level>.lef``
     - Abstract, with the pins and the occupied layers as obstructions
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models, each written in a session with that corner alone, from
       the routed database and its parasitics, without port driving cells
   * - ``<level>.v``
     - Netlist without fill and tap cells
   * - ``<level>.spef``
     - Parasitics extracted with the kit's rules (one set serves every corner)
   * - ``<level>.sdc``
     - Functional constraints as the flow read them

The slice's views are the source of its port budgets, which the
specification derives in *Reserved-beam peak canceller, Port budgets*. The
budgets hold in all eight placed contexts, and flat timing across both
levels is the check that they do.

Ports and timing
----------------

The port list, the register map and the ring packet format are in
*Peak canceller interface*. Every top port is buffered in a 6 µm strip
along the north, south and west edges, or along the notch edge for the east
outputs. The specification's port budgets apply at the top's pins, counted
from the mean clock arrival at the top's registers:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Functional mode
     - Scan shift
   * - ``in_iq``, ``in_valid``, ``in_first``, ``in_slot``
     - input 330 ps
     - 5 ns
   * - ``out_iq``, ``out_valid``, ``out_first``
     - output 370 ps
     - 5 ns
   * - ``ring_in_*``, ``ring_out_*``
     - 5 ns each way
     - 5 ns
   * - ``scan_in``, ``scan_out``
     - no data
     - 5 ns

``clk`` enters on the north edge at the spine and ``ring_clk`` on the west
edge. The two clocks are asynchronous, and every crossing between them is in
the ring nodes. ``rst_n`` and ``ring_rst_n`` are asserted asynchronously and
must be held for at least 64 ``clk`` cycles and 4 ``ring_clk`` cycles, with
both clocks running.

Power
-----

VDD and VSS are the only rails. The top's straps on M8 and M9 feed the
slices' M6 power pins and the spine's own grid. The static drop of 2.5% per
rail is shared as 2.0% at the top and 0.5% inside each slice.

The top's drop assumes that the supply reaches its M9 straps over the whole
footprint of each bump: 16 µm pads, with the bumps of each rail 40 µm apart.
A package that feeds the straps at one point per bump gives a higher drop,
and the share must then be recomputed. IR analysis takes 3 mW for each
128x64 register file and 1 mW for each 64x28 SRAM, which are estimates.

Test
----

Full scan runs on 100 MHz with ``scan_mode`` and ``scan_en`` high. Each slice
has four chains (three on ``clk``, one on ``ring_clk``), joined to the top's
``scan_in`` and ``scan_out`` ports 0 to 31, and the spine adds chain 32 on
``clk`` and chain 33 on ``ring_clk``. No chain mixes clocks. Scan flops of
ASAP7 have an inverting output only, so a chain inverts when it holds an odd
number of flops. ``scan_mode`` bypasses the reset synchronizers, so the reset
pins act directly in test. ``rst_n`` and ``ring_rst_n`` must be held high
while the chains shift: the shift constraints give them no hold or removal
requirement, at the top as inside the slice.

State of this delivery
----------------------

This delivery is not signed off. The slice has been through a whole sign-off
run with items open, and the top has not been routed. The open items and
their figures are in ``signoff/pending`` and in the README.

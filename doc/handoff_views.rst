.. Included by the Integration notes as their section on the hand-off views.

Hand-off views
--------------

The peak canceller is handed to chip integration as the top ``cfr_top``
with its eight copies of the antenna slice ``cfr_slice``. ``make handoff``
builds both levels to GDS where they are not yet built, the slice first,
and then copies every view into ``build/handoff/``. It writes the SDC views
from the final databases, joins the two gate netlists into one flat netlist
and writes ``MANIFEST``, which gives the size and SHA-256 of every file. The
views listed here were collected from slice run 14 and top run 25, the
current RTL. Slice run 14 is signed off. Top run 25's whole sign-off passes
every check but drc, which stays open on the SRAM pins nested in the slices
(a ``tool:`` row of the pending list), so the top is not signed off and its
views serve integration trials until it is.

.. list-table::
   :header-rows: 1
   :widths: 10 24 26 24 16

   * - Level
     - File in ``build/handoff/``
     - Content
     - Made by target
     - Made by
   * - slice
     - ``cfr_slice.gds``
     - Layout, with the SRAMs as empty cells (the kit ships no SRAM layout)
     - ``make gds LEVEL=cfr_slice``
     - slice run 14
   * - slice
     - ``cfr_slice.lef``
     - Abstract, with the pins and the occupied layers as obstructions
     - ``make abstract LEVEL=cfr_slice ABSTRACT_SOURCE=8_final``
     - slice run 14
   * - slice
     - ``cfr_slice_SS.lib``, ``cfr_slice_TT.lib``, ``cfr_slice_FF.lib``
     - Timing models of the routed slice on its parasitics
     - ``make abstract LEVEL=cfr_slice ABSTRACT_SOURCE=8_final``
     - slice run 14
   * - slice
     - ``cfr_slice.v``
     - Gate netlist without fill and tap cells
     - ``make final LEVEL=cfr_slice``
     - slice run 14
   * - slice
     - ``cfr_slice.spef``
     - Parasitics extracted with the kit's rules, one set for every corner
     - ``make final LEVEL=cfr_slice``
     - slice run 14
   * - slice
     - ``cfr_slice_func.sdc``, ``cfr_slice_shift.sdc``
     - Constraints of the functional and the scan shift mode, with the port budgets, every value resolved
     - ``make handoff`` (``flow/handoff_sdc.tcl``)
     - committed constraints, read on the slice's final database and SPEF
   * - top
     - ``cfr_top.gds``
     - Layout, with the eight slices' layout merged in
     - ``make gds LEVEL=cfr_top``
     - top run 25
   * - top
     - ``cfr_top.v``
     - Gate netlist without fill and tap cells, with the slices as instances
     - ``make final LEVEL=cfr_top``
     - top run 25
   * - top
     - ``cfr_top.spef``
     - Parasitics of the top's own nets
     - ``make final LEVEL=cfr_top``
     - top run 25
   * - top
     - ``cfr_top_func.sdc``, ``cfr_top_shift.sdc``
     - Constraints of the functional and the scan shift mode, with the port budgets, every value resolved
     - ``make handoff`` (``flow/handoff_sdc.tcl``)
     - committed constraints, read on the top's final database and SPEF
   * - both
     - ``cfr_top_flat.v``
     - The top's and the slice's gate netlists in one file
     - ``make handoff``
     - top run 25 and slice run 14
   * - both
     - ``MANIFEST``
     - Size in bytes and SHA-256 of every other file
     - ``make handoff``
     - top run 25 and slice run 14

Constraints
~~~~~~~~~~~

Each SDC view holds one mode of one level and reads no other file. The
hand-off writes it in an OpenROAD session that loads the level's final
database at SS and FF with its SPEF, reads that mode's SDC from
``constraints/`` as the final stage reads it, and writes out what was read
with ``write_sdc``. The view therefore contains the mode's clocks,
uncertainty, derates, input drivers, output loads, case analysis, port
budgets and exceptions as values, with every bus and list expanded to its
ports.

The port budgets count from the mean clock arrival at the level's
registers. The committed SDCs measure it while they are read, with
``at_mean_arrival`` from the ``signoff`` command's Tcl, and take the
register clock pin nearest the mean on the final layout as the reference.
In the views each ``set_input_delay`` and ``set_output_delay`` names that
pin with ``-reference_pin``, and the clocks are set propagated. Time the
views on the routed netlist with its SPEF, so that the reference pins carry
the latency of the built tree.

Every view derates the SRAM cells by their Liberty names
(``fakeram7_64x28`` and ``fakeregfile_128x64``), so read the kit's SRAM
Liberty files with the standard cells, at the top too. The views are
written from the constraints of the checkout that runs ``make handoff``, so
run it at a commit whose constraints are the ones the layout was built
with.

Timing models
~~~~~~~~~~~~~

Each Liberty file of the slice is written in an OpenROAD session that has
only its own corner loaded, because with several corners loaded every model
takes the slow clock-to-output times. The session reads the routed database
and its SPEF with the functional SDC, and leaves out the SDC's driving cells,
since a model would otherwise count a driver into every arc.

Flat netlist
~~~~~~~~~~~~

``cfr_top_flat.v`` holds the module ``cfr_top`` followed by the module
``cfr_slice``. Read it with the ASAP7 standard-cell and SRAM Liberty files
and link ``cfr_top``. Read ``cfr_top.spef`` for the design and then
``cfr_slice.spef`` once for each slice instance, for example
``read_spef -path g_slice[0].u_slice cfr_slice.spef``, as ``make
flat-timing`` does.

Checks
~~~~~~

``make handoff`` fails, and names the view, when a source is missing or
empty (for an SDC view, the level's ``8_final.odb``), or when the slice's
LEF and Liberty were written from another stage than the routed database
``8_final``. It also fails when a view holds the sign-off tool's path or a build folder's
(``scripts/check_view_paths.sh``), when the two netlists
define a module of the same name, when the flat netlist does not link in
OpenSTA with all eight slice instances resolved, and when the top's GDS does
not place eight instances of ``cfr_slice`` with the same shapes on every
layer as ``cfr_slice.gds``.

Each SDC view is read by ``scripts/check_handoff_sdc.sh`` in a fresh OpenSTA
session that has only the kit's Liberty at SS, the SRAM Liberty, the
handed-off netlist of the level and, at the top, ``cfr_slice_SS.lib``. In
that session a ``source`` of any file outside the hand-off folder fails,
and the reader goes on after an error, as a permissive reader would. The
hand-off fails on any error or warning of that reading. It also fails when
the reading holds another number of clocks, input and output delays
(counted for each port, edge and min or max), exceptions, case analyses,
loads or drivers than the mode's SDC in ``constraints/`` read on the same
netlist with the sign-off tool's Tcl, as the flow reads it.

``MANIFEST`` is written only after every check has passed. ``make
script-tests`` runs each of these checks on a bad input. The SDC check gets
the slice's functional SDC copied unchanged, as earlier hand-offs delivered
it, beside a netlist of the slice's ports (``tests/cases/handoff_sdc``), and
must report the refused ``source`` and the lost input delays. The path
check gets two clean stand-in views, which it must pass, and one that holds
a stand-in build folder's real path, which it must name alone
(``tests/cases/view_paths``).

On slice run 14 and top run 25 the flat netlist links with 77,658 cells in
each slice instance and 653,717 instances in all. The top's ``cfr_slice``
cell holds 708,167 shapes on 14 layers and 208 child cells, as the slice's
own GDS does.

To check a copy that you received, compare it with the manifest in its
folder:

.. code-block:: sh

   awk 'NR > 2 {print $3 "  " $1}' MANIFEST | sha256sum -c

Building from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` runs ``make levels`` first. That target builds the slice
through ``gds``, writes the slice's abstract from ``8_final`` and then
builds the top through ``gds``, which takes hours. ``make signoff`` builds
both levels itself and collects the views beside the top's sign-off.

``HANDOFF_NO_BUILD=1`` collects the views as ``build/cfr_slice`` and
``build/cfr_top`` hold them, without asking make for the stages. Use it for
builds that make would run again because a stage script has changed since.
The views above were collected in this way (``make handoff
HANDOFF_NO_BUILD=1`` with ``HANDOFF_SLICE`` and ``HANDOFF_TOP`` set to the
build folders of top run 25, 290 seconds, HANDOFF PASS with 15 views),
after the hand-off step of top run 25's ``make signoff`` had failed at the
path check, which then named every view (mended in commit 8f1ad96). ``HANDOFF_SLICE``, ``HANDOFF_TOP``
and ``HANDOFF_DIR`` point the collection at other folders.

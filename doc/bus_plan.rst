Top-level bus plan
==================

The top ``cfr_top`` joins the eight antenna slices, the spine and the die
edges with the buses below. The slices route up to M6, so a top-level wire
crosses a slice only on M7, which is vertical. East-west runs use the
channels between the rows, the edge strips and the spine. The only east-west
crossing of a slice is the register ring, which passes through the slice's
feedthrough. Every sample output leaves from a register beside its port,
and no other register sits on a sample path.

This page describes the buses as built in top run 25 on slice run 14. The
tables at the end are generated from that run's routed DEF and its flat
timing, and you regenerate them for a new layout with ``make as-built``.

Floorplan
---------

The die is an L of 443.2 x 617.8 µm. The DPD block's coefficient memory
holds the notch in the south-east corner, 110.8 x 205.2 µm, where the top
places no cells. The slices stand in four rows of 144.7 µm with channels of
8.6 µm between them. The west slices (``g_slice[0]``, ``[2]``, ``[4]`` and
``[6]``) are placed in R0 and the east slices in MY, so every slice turns
its spine-facing edge to the 30.0 µm spine. Strips of 6 µm along the north,
south and west edges hold the port buffers, and a strip of the same width
lies between the east column and the notch. The bay east of the east column
above the notch holds the output registers of the two upper east slices
and their repeaters, and fill.

The stations stand in the spine. Each row station lies beside the middle
of its row, each half station straddles the channel between its two rows,
and the centre straddles the channel between rows 1 and 2. The spine's ring
node lies beside the channel between rows 0 and 1.

Routes
------

A sample input enters at its port on the north edge above its slice,
passes a BUFx4 port buffer in the north strip and runs straight south on
M7 over the slices above to the slice's north edge. A BUFx6f stands in
every channel that the bit crosses, in line with its port, so a bit into
row 0 passes three of them. The bits into row 3 are the shortest, and they
carry their hold delay as BUFx2 cells in the north strip, about seven a
bit.

A sample output leaves the slice's south edge and runs to its register.
The registers of ``g_slice[0]`` to ``g_slice[4]`` and ``g_slice[6]`` stand
in the south strip in line with their ports. Those of ``g_slice[5]`` and
``g_slice[7]`` stand beside the east column at the level of the channel
between rows 1 and 2, and their ports lie on the notch's north edge. Each
register drives its port through an inverter and a BUFx4 port buffer.

The loop is registered at every station. A slice's candidate goes to its
row station, which keeps the larger of its two slices' candidates, then to
its half station and to the centre. The broadcast returns from the centre
through both half stations and all four row stations, and each row station
drives both slices of its row. ``in_slot`` runs from its north port about
405 µm down the spine to the slot register beside half station 0, and the
slot strobe goes from there to both half stations and on with the
broadcast. The candidate's upper tag bit (``candidate[212]``) has no
load at the top, because the centre forwards only the lower one.

The ring enters at the west port beside row 1, crosses ``g_slice[2]``
through its feedthrough to the spine's node and runs through slices 0 to 7
along the spine. From ``g_slice[7]`` it returns through the feedthrough of
``g_slice[4]`` to the west port beside row 2. The other six slices do not
use their feedthrough, and the top ties their ``through_east_in`` and
``through_west_in`` low and leaves the outputs open.

The flow places the sample repeaters itself, after global placement, at
the middle of each channel and at the x of the port, and keeps them from
resizing and removal. Left to repair, they landed in the spine and the
edge strips, and the global router took the buses round the slices on M2
and M3 (top run 8). Even with the repeaters in line, the router sent the
bits that lie within about 20 µm of the spine or an edge strip down that
strip on M2 and M3, at three times the resistance of M7. The top therefore
routes its 10% most critical nets resistance-aware (top run 17).

The clocks, resets and scan chains are not listed here. The specification
describes the clock trees (*Clocking*).

Timing
------

In the flat timing of top run 25 (functional mode, worst of SS and FF),
every bus meets setup and hold. The tightest slice ports are the
candidates of ``g_slice[0]`` with 19.9 ps of setup and the candidates of
``g_slice[2]`` with 4.7 ps of hold; the sample outputs of ``g_slice[2]``
keep 7.9 ps of hold. The half stations' candidates into the centre meet
setup by 30.1 and 18.7 ps at SS; the second is the top's worst path.
``in_slot`` meets setup by 129.6 ps at SS.

Figures of top run 25
---------------------

.. include:: tables/bus_plan.rst

Method
------

Run the flat timing of the routed netlists, then generate the tables:

.. code-block:: sh

   make flat-timing
   make as-built TOP_RUN="top run 25" SLICE_RUN="slice run 14"

``scripts/as_built/bus_plan.py`` follows every bit of a bus in the routed
DEF from its driving pin or register through each buffer and inverter to
the first other cell, slice pin or port. It fails when a bit ends anywhere
else than its bus allows, for example when a sample input reaches a pin
other than its own. The slack comes from ``make flat-timing``, which times
each slice port group in all eight places and the buses between the spine's
stations. The estimates of ``scripts/bus_rc.tcl``, made on the planned
outline before placement, are replaced by these figures.

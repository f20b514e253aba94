Integration notes
=================

The peak canceller is delivered as one block, ``cfr_top``, an L-shaped
outline of 443.232 x 617.760 µm that contains eight copies of the hardened
antenna slice ``cfr_slice`` (145.152 x 144.720 µm), the spine between them
and the port cells along its edges. You integrate ``cfr_top``. The slice's
views come with it, because the top's GDS references the slice's cell and
flat timing needs the slice's netlist and parasitics. Each figure below
names its run: the generated as-built tables and the scan chains are of top
run 25 and slice run 14 (the current RTL), the pin and insertion-delay
tables of top run 21 and slice run 10 (the RTL before commit a2bf511).

The port list, the register map and the ring packet format are in *Peak
canceller interface*. The behaviour behind them is in *Reserved-beam peak
canceller*, the specification, which this document cites by section.

Hand-off views
--------------

.. include:: handoff_views.rst

Outline and pins of the top
---------------------------

The top routes signals on M1 to M7 and keeps M8 and M9 for power. The
slices stand in four rows of mirrored pairs on either side of a 30 µm spine,
the west ones as drawn (R0) and the east ones mirrored (MY), with 8.64 µm
channels between the rows and 6 µm strips of port cells along the north,
south and west edges. The specification's *Floorplan* gives the coordinates
of every region.

The notch in the south-east corner (110.808 x 205.200 µm) is left for the
DPD block's coefficient memory. It lies outside the outline and holds no cell
or wire of the top. The bay above it, east of the east column (110.808 x
406.080 µm from y = 211.680 µm), is part of the block but has no placement
rows, so it holds no cells. It carries the power grid and, in top run 21, the
wires of 63 nets of the E2 and E3 outputs, which run from their registers in
the strip east of the column to their port buffers along the notch's north
edge. Keep your own cells and wires out of the bay, as out of the rest of
the outline.

Every top port has a buffer or register beside it. Positions are in µm from
the south-west corner of the bounding box, and slice s serves antennas 8s to
8s + 7.

.. list-table:: Top pins by edge (top run 21)
   :header-rows: 1
   :widths: 18 46 8 28

   * - Edge
     - Ports
     - Layer
     - Position
   * - North
     - ``in_iq``, ``in_valid``, ``in_first`` of W3, W2, W1, W0 (slices 6,
       4, 2, 0), 34 pins each
     - M5
     - x 7.5 to 149.7, the northern rows farther from the spine
   * - North
     - ``clk``, ``rst_n``, ``in_slot``
     - M5
     - x 162.9, 166.2, 169.5
   * - North
     - ``in_iq``, ``in_valid``, ``in_first`` of E0, E1, E2, E3 (slices 1,
       3, 5, 7)
     - M5
     - x 182.7 to 324.9
   * - South
     - ``out_iq``, ``out_valid``, ``out_first`` of W3, W2, W1, W0
     - M5
     - x 7.5 to 149.7
   * - South
     - The same of E0 and E1
     - M5
     - x 182.7 to 252.3
   * - North edge of the notch (y = 205.2)
     - The same of E2 and E3
     - M5
     - x 334.2 to 441.5
   * - West
     - ``scan_in`` and ``scan_out`` of chains 0 to 15
     - M4
     - y 151.8 to 159.2
   * - West
     - ``ring_in_data``, ``ring_in_valid``
     - M4
     - y 226.6 to 237.9
   * - West
     - ``scan_en``, ``scan_mode``, chains 32 and 33, ``ring_clk``,
       ``ring_rst_n``
     - M4
     - y 305.4 to 312.4
   * - West
     - ``ring_out_data``, ``ring_out_valid``
     - M4
     - y 379.9 to 391.2
   * - West
     - ``scan_in`` and ``scan_out`` of chains 16 to 31
     - M4
     - y 458.6 to 465.9

The east edge and the notch's west edge have no pins. VDD and VSS are the
top's only power pins, each on 21 M9 straps across the die.

Slice abstract
--------------

The slice's abstract (``cfr_slice.lef`` of slice run 10) is a block of
145.152 x 144.720 µm with obstructions on M1 to M6 over its whole area, so
the top crosses a slice only on M7 and above. Its power pins are the M6
straps that run across the whole width at a 5.4 µm pitch, with M5 shapes
added, and the top's M7 straps drop onto them. The pins are given in the
slice's own frame, in which the spine-facing edge is east. In an east slice,
mirrored about the vertical axis, the east edge faces the spine as well.

.. list-table:: Slice pins by edge (slice run 10)
   :header-rows: 1
   :widths: 16 52 8 24

   * - Edge
     - Ports
     - Layer
     - Position (µm)
   * - North
     - ``in_iq[31:0]``, ``in_valid``, ``in_first``
     - M5
     - x 37.4 to 107.8
   * - South
     - ``out_iq[31:0]``, ``out_valid``, ``out_first``
     - M5
     - x 37.4 to 107.8
   * - East
     - ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``,
       ``ring_out_valid``, ``ring_clk``, ``ring_rst_n``
     - M4
     - y 127.5 to 140.2
   * - East
     - ``candidate[214:0]``
     - M4
     - y 78.5 to 125.8
   * - East
     - ``through_west_in[16:0]``
     - M4
     - y 72.5 to 76.2
   * - East
     - ``through_east_out[16:0]``
     - M4
     - y 68.5 to 72.3
   * - East
     - ``clk``, ``rst_n``, ``slot_sync[1:0]``, ``slice_id[2:0]``,
       ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - M4
     - y 64.5 to 67.7
   * - East
     - ``beam[199:0]``
     - M4
     - y 11.7 to 63.7
   * - West
     - ``through_east_in[16:0]``
     - M4
     - y 68.5 to 72.3
   * - West
     - ``through_west_out[16:0]``
     - M4
     - y 72.5 to 76.2

The 502 pins of the east edge are at least 0.192 µm apart, four M4 tracks.
Each feedthrough bit enters and leaves at the same height, so the ring
crosses a slice straight from west to east. Only W1 and W2 carry the ring
through their feedthroughs, and the top ties the feedthrough inputs of the
other six slices low.

Port budgets
------------

Every budget is counted from the mean clock arrival at the registers of its
level (``at_mean_arrival`` in the SDC), not from the clock port. Inputs are
driven by a BUFx4 and outputs carry 5 fF. In scan shift both clocks run at
10 ns. The top's budgets are the ones that the chip must meet at the top's
pins.

.. list-table:: Top port budgets (constraints/cfr_top_func.sdc and cfr_top_shift.sdc)
   :header-rows: 1
   :widths: 40 15 25 20

   * - Ports
     - Clock
     - Functional mode
     - Scan shift
   * - ``in_iq``, ``in_valid``, ``in_first``, ``in_slot``
     - ``clk``
     - input 330 ps, hold 0
     - input 5 ns
   * - ``out_iq``, ``out_valid``, ``out_first``
     - ``clk``
     - output 370 ps, hold 0
     - output 5 ns
   * - ``ring_in_*`` and ``ring_out_*``
     - ``ring_clk``
     - 5 ns each way
     - 5 ns
   * - ``scan_in``, ``scan_out`` of each chain
     - its chain's clock
     - 100 ps each way, no data
     - 5 ns
   * - ``rst_n``, ``ring_rst_n``
     -
     - at most 1,627.6 ps to every synchronizer, no hold
     - at most 10 ns, no hold

The slice's budgets hold in all eight placed contexts, the mirrored ones
included. The specification derives them in *Port budgets*, and flat timing
across both levels is the check that they hold.

.. list-table:: Slice port budgets (constraints/cfr_slice_func.sdc and cfr_slice_shift.sdc)
   :header-rows: 1
   :widths: 40 15 25 20

   * - Ports
     - Clock
     - Functional mode
     - Scan shift
   * - ``in_iq``, ``in_valid``, ``in_first``
     - ``clk``
     - input 660 ps, hold 40 ps
     - input 5.5 ns, hold 40 ps
   * - ``out_iq``, ``out_valid``, ``out_first``
     - ``clk``
     - output 650 ps
     - output 5.5 ns
   * - ``candidate``
     - ``clk``
     - output 500 ps
     - output 5.0 ns
   * - ``beam``, ``slot_sync``
     - ``clk``
     - input 350 ps, hold 20 ps
     - input 5.0 ns, hold 20 ps
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``clk``
     - 450 ps each way
     - 5.5 ns each way
   * - ``ring_in_data``, ``ring_in_valid``, ``slice_id``
     - ``ring_clk``
     - input 4.0 ns
     - input 4.0 ns
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - output 7.0 ns
     - output 7.0 ns
   * - ``through_east_in`` to ``through_east_out``
     - ``ring_clk``
     - input 5.5 ns, output 1.5 ns
     - the same
   * - ``through_west_in`` to ``through_west_out``
     - ``ring_clk``
     - input 4.0 ns, output 5.5 ns
     - the same
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``ring_clk``
     - 450 ps each way
     - 5.5 ns each way
   * - ``rst_n``, ``ring_rst_n``
     -
     - at most 813.8 ps, no hold
     - at most 10 ns, no hold

At both levels every path between ``clk`` and ``ring_clk`` is bounded to
813.8 ps in both modes and has no hold check. The hold budgets of the sample
inputs and of ``beam`` are the top's to meet, with hold buffers in the north
strip and the channels rather than in the slice, since one slice netlist
serves all four rows.

.. include:: tables/budgets.rst

Clocks
------

``clk`` (813.8 ps) enters on the north edge at the spine and ``ring_clk``
(10 ns or longer) on the west edge. They are asynchronous, and every crossing
between them is inside the ring nodes. A ring write crosses to ``clk`` in a
two-phase handshake, and the node's status crosses back as one word beside a
flag that the ``clk`` side raises around each change of several bits, as the
specification describes in *Ring to clk crossing*. The slice's timing views
carry its clock insertion delay as the clock pins' ``min_clock_tree_path``
and ``max_clock_tree_path``.

.. list-table:: Slice clock insertion delay in ps (slice run 10)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Pin
     - SS
     - TT
     - FF
   * - ``clk``
     - 170.8 to 241.7
     - 133.5 to 183.0
     - 112.5 to 151.3
   * - ``ring_clk``
     - 74.7 to 85.9
     - 56.5 to 66.4
     - 46.3 to 55.3

The top's tree balances the slices against its own registers in its
clock-tree stage (flow/cfr_top_cts.tcl). Each slice clock pin gets a BUFx12f
2 µm outside the slice's edge. The target of a slice pin is the mean arrival
at the top's registers less the slice's insertion delay at SS (the middle of
the two values above). BUFx4 delay cells go ahead of the eight pins of a
clock, as one group, when they are early, or ahead of the registers when the
pins are late, until the pins' mean arrival lies within 12 ps of the target
on placement estimates. The pins are not balanced against each other, and
the output registers stay on the register tree.

On the routed top the ECO changes the tree. It clocks the centre's registers
(``u_spine.u_centre``) 50 ps after the half stations' mean, which moves the
mean of all registers later. The sign-off's clocks check holds the output
registers within 40.7 ps (5% of the period) of that mean, so the ECO's first
round moves the leaf buffers of late output registers one level up the tree
and puts delay cells ahead of early ones. Later rounds take such delay cells
out again ahead of output registers that are late, and put a buffer beside
leaves that stay late.

In top run 25 the clock-tree stage found the eight ``clk`` pins 6.9 ps
after their target (its log). The first ECO round put 344 delay cells ahead
of the centre's 1,601 registers and moved six leaf buffers of 40 output
registers one level up the tree; the second put 4 delay cells ahead of 27
early output registers, and neither put a buffer beside a late leaf.

The tables below were measured with OpenSTA on the final netlist and
parasitics of top run 25 and the timing views of slice run 14, at SS and at
FF (``make as-built``), the way the clock-tree stage computes them.

.. include:: tables/clock_arrival.rst

At SS the eight ``clk`` pins lie 19.5 ps before their target on average, and
the centre's later clock accounts for this. The top's other 2,973 registers
have a mean of 544.1 ps, 20.4 ps before the mean of all registers, and the
pins lie 0.9 ps after the target taken from that mean. The pins of rows 1
and 2 come 55.0 to 63.3 ps before the target at SS (32.3 to 39.7 ps at
FF), so, by the middle of the slice's insertion delay, the registers of
those four slices are clocked that much ahead of the top's mean. The pins
of rows 0 and 3 lie 11.7 to 28.5 ps after the target at SS and 27.1 to
41.6 ps after it at FF. An early slice clock gives the candidate paths into
the row stations more time and the broadcast paths out of them less. Flat
timing reads the slice's own netlist and parasitics, so it includes this
spread, and it passes on top run 25 (the flat timing slack table under
*Port budgets*).

The output registers lie 28.2 ps before to 22.3 ps after the registers'
mean at SS, and 15.1 ps before to 22.2 ps after it at FF, within the 40.7
ps, and the sign-off's clocks check passes on top run 25.

The ``ring_clk`` pins split the same way, with rows 1 and 2 before the
target and rows 0 and 3 after it. Flat timing on top run 25 leaves every
ring port group of the slices at least 4,193.4 ps of setup slack and 12.3 ps
of hold slack, so the ring's 10 ns period absorbs the split.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain. Both
are active low, asserted asynchronously and released through a two-stage
synchronizer in the spine and in every slice. Keep both clocks running while
either reset is asserted.

.. list-table:: Reset lengths and the first cycles after release
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum length
     - After the release
   * - ``rst_n``
     - 64 ``clk`` cycles and five ``ring_clk`` cycles
     - A sample on ``in_iq`` or an ``in_slot`` in the cycle in which ``rst_n``
       rises or in the next cycle may be ignored. Give no ``in_first`` in the
       last five cycles before the release, or antenna 0 of the next period
       that carries samples is lost as well. A ring write that reaches a node
       in the first four ring cycles may be dropped and counted.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Begin the first packet at least three ring cycles after the release,
       counted in whole ``ring_clk`` cycles from the first rising edge after
       it, with ``ring_in_valid`` low in the cycle before it.

After ``rst_n`` bank 0 is live, both thresholds are 0xFFFF, both step sizes
are 0 and ``slot_windows`` is 7,680, so no sample is cut until software has
loaded and committed a bank. The specification's *Clocks and resets* gives
what each reset clears.

Latency and the loop
--------------------

A sample on ``in_iq`` in cycle c leaves on ``out_iq`` in cycle c + 325 at the
top's ports, on all 64 antennas. The latency is fixed at RTL freeze (delay
line of D = 32 sample periods, 324 cycles at the slice's own ports and one
output register stage at the top), because antenna calibration downstream
assumes it. ``out_valid`` and ``out_first`` follow ``in_valid`` and
``in_first`` with the same latency.

The peak-select loop runs from a slice's candidate register through the row,
half and centre stations and back to the beam register of every slice. It
takes 8 cycles in every slice, against the required 10 at most, and the two
spare cycles are unused. The candidate appears on the slice's ``candidate``
port 28 cycles after the window's last sample was on ``in_iq``, and the
broadcast on every slice's ``beam`` port 7 cycles later.

.. include:: tables/loop_latency.rst

Programming the register ring
-----------------------------

The ring runs on ``ring_clk`` from the west edge through the spine (node 8)
and slices 0 to 7 and back to the west edge. A packet is four 16-bit words in
consecutive ring cycles, and it leaves ``ring_out_data`` 9 ring cycles after
it entered. Packets may follow each other with no gap, and each node keeps
pace with back-to-back writes. Node 15 writes every slice at once. Load and
switch a bank as follows:

1. After every ``rst_n``, write ``slot_windows`` (spine, 0x210) before the
   first ``in_slot``. ``in_slot`` must then come exactly every
   ``slot_windows`` windows, on the sample grid.
2. Write the weights, kernel pattern and threshold of the bank that is not
   live to the slices, and its step size to the spine. A write to the live
   bank, or to any bank in the eight windows after a change of bank, is
   refused and counted.
3. Leave at least 32 ring cycles from the last word of the last write to the
   first word of the commit. The spine is the first node on the ring and
   executes the commit before the writes ahead of it reach the slices, and a
   write that finds its bank live is refused. The model needs 19 ring
   cycles, so 32 leaves margin for the crossing of every node.
4. Send the commit to node 8 with the bank in data bit 0. The bank goes live
   at the first ``in_slot`` that the spine registers after the commit has
   executed, in every slice at once.
5. Read each node's refused count (0x301), dropped count (0x302) and status
   (0x303) to confirm the load. How old a status read can be is given in
   *Peak canceller interface*, *Colliding requests*.

A write to one node crosses to ``clk`` in at most 3 ring cycles, and a
kernel write in at most 4, because it waits for the one cycle of each sample
period in which no lane reads the kernel memory.

Power
-----

VDD and VSS are the only rails. The top feeds its M8 and M9 straps from its
M9 pins, and M7 straps drop from M8 onto the slices' M6 power pins and the
spine's own grid. The static drop of 2.5% per rail is shared between the
levels, because their drops add: 0.5% inside each slice and 2.0% at the top.

The top's drop assumes that the supply reaches its M9 straps over the whole
footprint of each bump: 16 µm pads, with the bumps of each rail 40 µm apart.
A package that feeds the straps at one point per bump gives a higher drop,
and the shares must then be recomputed. IR analysis takes 3 mW for each
128x64 register file and 1 mW for each 64x28 SRAM. These are estimates, as
is every figure that rests on the SRAMs' typical-only views.

.. include:: tables/ir_power.rst

Test
----

Scan is full and runs at 100 MHz with ``scan_mode`` and ``scan_en`` high.
``scan_mode`` bypasses the reset synchronizers, so the reset pins act
directly in test. Hold ``rst_n`` and ``ring_rst_n`` high while the chains
shift, because the shift constraints give them no hold or removal
requirement. No chain mixes clocks, so the chains need no lockup latches.

.. list-table:: Scan chains (slice run 14, top run 25)
   :header-rows: 1
   :widths: 30 30 15 25

   * - Top ports
     - Chain
     - Clock
     - Flip-flops
   * - ``scan_in`` and ``scan_out`` [4s], [4s + 1], [4s + 2]
     - Chains 0 to 2 of slice s
     - ``clk``
     - 2,213, 2,213 and 2,214
   * - [4s + 3]
     - Chain 3 of slice s
     - ``ring_clk``
     - 290
   * - [32]
     - Spine, with the output registers
     - ``clk``
     - 4,572
   * - [33]
     - Spine, ring node
     - ``ring_clk``
     - 261

The slice's chains are defined by the slice's ``scan_chains`` setting and
the spine's by the top's (chains 32 and 33), and flow/scan.tcl stitches each
chain along the placed flip-flops. The slices' chains are joined to the top
ports in the RTL. The longest chain, 32, needs 4,572 shift cycles per load.
The four flip-flops of the two reset synchronizers at each level are not on
any chain. ASAP7 scan flip-flops have an inverting output only, so a chain
with an odd number of flip-flops, chains 0 and 1 of every slice and chain
33, inverts its data.

State of this delivery
----------------------

This delivery is not signed off. The slice passes its whole sign-off (slice
run 14). Top run 25, on slice run 14's views, passes every check of its
whole sign-off but drc, which stays open on the SRAM pins nested in the
slices as a ``tool:`` row of ``signoff/pending``; the README lists it with
its figures. The as-built tables and the scan chains above were measured on
top run 25 and slice run 14. The pin tables and the slice's clock insertion
delays were measured on top run 21 and slice run 10, on the RTL before
commit a2bf511, and were not measured again.

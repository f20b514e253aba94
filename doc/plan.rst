Reserved-beam peak canceller
============================

The peak canceller sits between the 64 OFDM modulators of a 64T64R radio
unit and the DPD block. It cuts the peaks of the 64 antenna streams with
gradient steps that carry energy only in the reserved beams and the reserved
resource elements, so scheduled users see no added EVM. The block runs on one
clock of 1,228.8 MHz (813.8 ps), ten cycles for each 122.88 MS/s sample
period, and is built in ASAP7.

The design has two levels. The antenna slice ``cfr_slice`` is a hardened
partition that serves eight antennas and is placed eight times. The top
``cfr_top`` holds the spine, which merges the slices' candidates and
broadcasts the chosen pulse, the top-level bus stations and the eight slices.

This document is the specification. Port lists, register maps, bit layouts
and the outcome of colliding requests are in the interface specification
(*Peak canceller interface*). The design review is kept in *Design review of
the peak canceller plan*, and the routes of the long buses in *Top-level bus
plan*.

Sample stream
-------------

A sample is 16-bit I and 16-bit Q in two's complement. Each slice receives
the samples of its eight antennas time-multiplexed. In every sample period of
ten cycles, cycles 0 to 7 carry antennas 0 to 7 and cycles 8 and 9 are empty.
``in_first`` is asserted in cycle 0 and ``in_valid`` in cycles 0 to 7 of every
period of a running stream, and both are low in every cycle of a period that
carries no samples. All eight slices receive their streams in the same cycle.
Each slice's stream may pause on its own, on the common grid.

``in_slot`` is asserted in cycle 0 of the first sample period of a slot. A
slot is a whole number of windows, and a window is eight sample periods (80
cycles, 64 samples). Windows start at the slot boundary. The slot of the
radio is 0.5 ms, which is exactly 7,680 windows. ``in_slot`` must be asserted
only in cycle 0 of a period, and consecutive assertions must be a multiple of
eight periods apart. The first ``in_slot`` after ``rst_n`` may come in any
period of the new grid. Until the first ``in_slot`` after reset there are no
windows, nothing is cut and the samples pass unchanged.

The first ``in_first`` after ``rst_n`` sets the 10-cycle grid of the stream.
Every later ``in_first`` and every ``in_slot`` must lie on that grid, also
when the stream resumes after a pause. The slice's phase counters run on
through a pause, and the windows and the slot strobe are counted on the
grid, so the outcome of an ``in_first`` off the grid is not specified.

Each sample passes three points in its slice.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Point
     - Operation
   * - P1
     - Every kernel lane that holds an armed pulse subtracts that pulse's tap
       from the sample. The peak detector reads the result.
   * - Delay line
     - The P1 result waits D sample periods. D = 32 in every slice.
   * - P2
     - Every kernel lane subtracts the taps that its pulses owe to samples
       that passed P1 before the pulse was armed. The sample then leaves on
       ``out_iq``.

The correction is subtracted. The clipping error points along the sample, so
adding it would grow the peak.

Latency
~~~~~~~

A sample on the top's ``in_iq`` in cycle c leaves on the top's ``out_iq`` in
cycle c + L with L = 10 D + 5 = 325 cycles. ``out_valid`` and ``out_first``
in cycle c + L equal ``in_valid`` and ``in_first`` in cycle c. At the slice's
own ports the latency is 10 D + 4 = 324 cycles, and the top adds one register
stage beside every sample output port. The top has no other register on a
sample path and every slice is the same netlist, so L is the same for all 64
antennas. After ``rst_n`` is released, ``out_valid`` stays low until the
first sample that entered after the release reaches the output.

The output register stage exists because the south-bound runs from the
northern slices to the south and notch edges do not fit in the 370 ps output
budget behind the slice's own clock tree (top run 5 missed it by 98 ps at SS
after clock tree synthesis). Registered beside the ports, each run gets a
whole cycle from the slice's pin to the register.

Arithmetic
----------

Every operation is defined on integers so that the reference model and the
RTL agree bit for bit. ``rnd(x, s)`` is ``(x + 2^(s-1)) >> s`` with an
arithmetic shift, which rounds half up. ``satN(x)`` clips x to the range of
an N-bit two's complement number. A complex product a ⊗ b is
(a.re b.re − a.im b.im) + j (a.re b.im + a.im b.re), computed at full width.

.. list-table:: Number formats
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Bits
     - Value
   * - Sample x, y
     - 16 + 16 signed
     - integer
   * - Weight W[k, j]
     - 14 + 14 signed
     - W / 2^13
   * - Pulse tap p[t]
     - 14 + 14 signed
     - p / 2^12
   * - Threshold A
     - 16 unsigned
     - magnitude in sample units
   * - Step size μ
     - 16 unsigned
     - μ / 2^15
   * - Beam coefficient b, β
     - 12 + 12 signed
     - 8 sample units per LSB
   * - Antenna coefficient c
     - 16 + 16 signed
     - sample units

Pulse subtraction
~~~~~~~~~~~~~~~~~

A pulse P is armed in a slice with its peak period n\ :sub:`P`, its arming
period a\ :sub:`P`, its antenna coefficients c\ :sub:`P`\ [k] and the pattern
p of its bank. For antenna k and sample period n its tap index is
t = n − n\ :sub:`P` + 12, and its tap is

    d\ :sub:`P`\ [k, n] = rnd(c\ :sub:`P`\ [k] ⊗ p[t], 12) for 0 ≤ t ≤ 23,
    and 0 otherwise.

The P1 value of sample x[k, n] is

    y1[k, n] = sat16(x[k, n] − Σ d\ :sub:`P`\ [k, n] over the pulses with
    a\ :sub:`P` ≤ n),

and the output is

    y2[k, n] = sat16(y1[k, n] − Σ d\ :sub:`P`\ [k, n] over the pulses with
    a\ :sub:`P` > n).

The sums are exact, and I and Q are clipped separately. Periods are counted
by each slice's own period counter of 8 bits, so tap indices and arming
periods are compared modulo 256.

Peak detector
~~~~~~~~~~~~~

The detector ranks every valid sample of a window by m1 = (I1² + Q1²) >> 16,
where I1 and Q1 are its P1 value. It keeps K = 8 samples with their P1 value,
antenna and period. A new sample enters ahead of the first kept sample whose
m1 is strictly smaller, so of two samples with equal m1 the earlier is ranked
first, and the ninth drops out.

At the window's close each kept sample is corrected by the pulse that was
armed inside the window after the sample passed P1: y' = sat16(y1 − d\ :sub:`P`)
for the pulse P of the previous window if it exists, covers the sample
(0 ≤ t ≤ 23) and has a\ :sub:`P` > n. Otherwise y' = y1. The detector then
takes s = I'² + Q'² (32 bits) of every kept sample and picks the largest s.
Of equal values the earlier sample wins. The winner is a candidate if
s > A², with A the threshold of the window's bank.

A sample outside the kept K can be raised above the kept ones by that pulse
and is then missed. The reference model counts these misses on the workload;
*Detector misses* below gives the figure.

Projection
~~~~~~~~~~

The projection turns the winner y' at antenna a into the clipping error
e = y'(1 − A/\|y'\|) and the eight beam coefficients b\ :sub:`j`. The
reciprocal square root is a table and one Newton step.

1. s = I'² + Q'² (s ≥ 1, because a candidate has s > A²), z = the number
   of leading zeros of s in 32 bits,
   k = z >> 1, m = s << 2k (so m ≥ 2^30).
2. i = m >> 25 (32 to 127) and r0 = isqrt(⌊2^36 / (2i + 1)⌋), where isqrt
   is the integer square root rounded down.
3. q = (r0 · r0) >> 14, u = (q · (m >> 16)) >> 16, v = 3 · 2^14 − u and
   r1 = (r0 · v) >> 15. r1 is 1/√(m / 2^32) in units of 2^−14.
4. h = min(65535, (A · r1 · 2^k) >> 14) and g = 65536 − h.
5. e = rnd(y' · g, 16) for I and Q.
6. b\ :sub:`j` = sat12(rnd(conj(W[a, j]) ⊗ e, 16)) for j = 0 to 7, with the
   weights of the window's bank.

The candidate carries b, the bank, the window tag, the period offset of the
winner in its window and m = s >> 16.

Spine
~~~~~

The spine compares the valid candidates by m and takes the largest. Of equal
values the slice with the lower ``slice_id`` wins. The centre then refuses
the winner when no lane is free or when the pulse would straddle a slot
boundary, and otherwise scales it by the step size of the candidate's bank,

    β\ :sub:`j` = sat12(rnd(b\ :sub:`j` · μ, 15)) for I and Q,

and broadcasts it with the lane that it chose. A pulse from window w of a slot
at offset o covers periods 8w + o − 12 to 8w + o + 11 of that slot, and is
refused unless all of them lie inside the slot (the slot has ``slot_windows``
windows, a spine register). Lane L is free for that pulse if the pulse's first
tap period comes after the last tap period of the lane's previous pulse, with
periods counted without a break across slot boundaries. With windows counted
the same way, that is 8(w − w\ :sub:`L`) + o − o\ :sub:`L` ≥ 24 for a previous
pulse from window w\ :sub:`L` at offset o\ :sub:`L`, and a lane with no pulse
in the last three windows is always free. The centre keeps each lane's age in
windows and the offset of its last pulse for this rule, and a slot boundary
does not reset them. The centre takes the lowest free lane. A refused winner
gives no pulse in that window.

``slot_windows`` must equal the spacing of ``in_slot`` in windows. It returns to
7,680 after ``rst_n``, and a write takes effect at once, also for the slot that
is running, so you write it before the first ``in_slot`` after a reset.

Beam-to-antenna multiply
~~~~~~~~~~~~~~~~~~~~~~~~

Each slice maps the broadcast back onto its own antennas with the weights of
the broadcast's bank,

    c[k] = sat16(rnd(Σ\ :sub:`j` W[k, j] ⊗ β\ :sub:`j`, 10)) for k = 0 to 7.

A pulse from window w with offset o has n\ :sub:`P` = 8w + o and is armed at
a\ :sub:`P` = 8w + 15, the last period of the next window. Its pattern is the
kernel pattern of the broadcast's bank, latched at arming.

Kernel lanes
~~~~~~~~~~~~

LANES = 2. Each lane holds two pulse entries. The newest pulse is applied at
P1 and at P2, and the older one only at P2, for the taps that it still owes.
Because the spine gives a lane a pulse only when the new pulse's first tap
follows the previous pulse's last tap, at most one entry of a lane applies to
any sample at P1 and at P2, and the older entry has finished at P2 before a
third pulse overwrites it. An entry retires at P1 once its last P1 tap has
passed and at P2 once its last owed tap has passed. The 8-bit period count
wraps every 256 periods, and a retired entry is never applied again, so a
lane that keeps its last pulse for longer does not subtract it a second time.

Slots and banks
---------------

Weights, kernel patterns, thresholds and step sizes are held in two banks.
Each window takes the bank that is live when it starts, and the bank bit
travels with its candidate and broadcast, so the projection, the beam
multiply and the lane use the window's bank. Ring writes name their bank.

Bank 0 is live after ``rst_n``. A commit to the spine names a bank, which
becomes live at the next slot boundary. Only the spine executes a commit, and
it sends the live bank to the slices with the slot strobe, so every slice
changes bank at the same boundary. At a change of bank, the bank that was
live becomes busy for 640 ``clk`` cycles (eight windows) from the node's slot
strobe. A ring write to the live bank or to a busy bank is refused and
counted in the node's status.

The busy time covers the kernel patterns as well as the weights. The last
pulse of a slot has all 24 samples before the boundary, and its P2 taps are
read from the kernel memory until its last sample reaches P2, about D = 32
periods after the boundary, well inside the 64 busy periods.

The spine is the first node on the ring, so a commit executes there before
the writes ahead of it on the ring have reached the slices. A write that is
still queued in a slice when its bank goes live is refused. You must
therefore leave at least 32 ring cycles from the last word of the last write
to the first word of the commit. Every earlier write has then executed before
the commit does. After ``rst_n`` both thresholds are 0xFFFF, which no sample
reaches, so nothing is cut until software has loaded a bank and committed it.

Cycle plan of the loop
----------------------

E is the cycle in which the last sample of window w (antenna 7, offset 7) is
on the slice's ``in_iq``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - E + 2
     - Last sample of the window in the P1 register
   * - E + 28
     - Candidate of window w on the slice's ``candidate`` port (one cycle)
   * - E + 29 to E + 34
     - Row, half and centre stations, scaling by μ, half and row stations
   * - E + 35
     - Broadcast on every slice's ``beam`` port (one cycle)
   * - E + 36
     - Broadcast in every slice's beam register
   * - E + 73
     - First sample of period 8w + 15 on ``in_iq``, which meets the armed pulse

The round trip from the candidate register to the beam register is 8 cycles
in every slice, inside the required 10. Two cycles are spare for stations that
the layout may add, and the count must stay equal for all eight slices.

Pulse latency and delay depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pulse from window w is armed at period 8w + 15, 73 cycles after E. The
budget inside those 73 cycles is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Cycles
     - Ends at
   * - P1 register, ranking and correction of the kept samples
     - 12
     - E + 12
   * - Projection (reciprocal square root, e, eight b\ :sub:`j`)
     - 15
     - E + 27
   * - Candidate register to beam register (loop)
     - 8 + 1
     - E + 36
   * - Beam multiply, antenna k delivered by E + 68 + k
     - 32
     - E + 68
   * - Tap product ahead of the sample, arming
     - 5
     - E + 73

The earliest tap of a pulse from window w falls on period 8w − 12, which
reaches P2 in period 8w − 12 + D. The pulse must be armed by then, so
D ≥ 8w + 15 − (8w − 12) = 27. D = 32 leaves five periods for the P2
pipeline and the layout, and keeps the depth a power of two inside the
64 periods that the two macros hold.

Floorplan
---------

The spine runs north to south in the middle of the slice array. The slices
stand in four rows of mirrored pairs, the west one placed as drawn (R0) and
the east one mirrored about the vertical axis (MY), so that every slice has
its loop pins on the spine side. Rows are numbered 0 (south) to 3 (north),
and slice s stands in row s >> 1, on the west for even s. The channels between
rows are at most 12 µm wide (8.64 µm as built) and hold only top-level
routing, repeaters and clock buffers. A strip of 6 µm along the north, south
and west die edges holds the port buffers, because every top port needs one
and no top cell can sit over a slice. The registers of the west and the E0
and E1 sample outputs stand beside their ports in the south strip.

The outline is an L. The DPD block's coefficient memory holds the south-east
corner, a quarter of the width by a third of the height, east of the slice
array, so the east column runs the full height. Above the notch, east of the
column, lies a bay. The floorplan cuts its rows, so it holds no cells, only
the power grid and the wires of the E2 and E3 outputs, which leave on the
notch's north edge. A strip as wide as the edge strips runs along the outer
edge of the east column. It holds the tie cells of the east slices' unused
feedthrough inputs and the registers and repeaters of the E2 and E3 outputs,
whose registers stand level with the channel between rows 1 and 2, where the
clock and scan enable reach them without crossing a slice. A strip along the
notch's north edge holds the port buffers of those outputs.

.. list-table:: Floorplan as built (top run 17), µm from the south-west corner
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - x
     - y
   * - Die (bounding box of the L)
     - 0 to 443.232
     - 0 to 617.760
   * - Notch (no top cells or wires)
     - 332.424 to 443.232
     - 0 to 205.200
   * - Bay (no rows)
     - 332.424 to 443.232
     - 211.680 to 617.760
   * - West column, W0 to W3 (R0)
     - 6.048 to 151.200
     - rows below
   * - Spine
     - 151.200 to 181.224
     - 6.480 to 611.280
   * - East column, E0 to E3 (MY)
     - 181.224 to 326.376
     - rows below
   * - Strip east of the column
     - 326.376 to 332.424
     - 0 to 617.760
   * - Rows 0, 1, 2, 3
     -
     - from 6.480, 159.840, 313.200 and 466.560, each 144.720 high
   * - Channels
     -
     - 8.640 wide, above rows 0, 1 and 2

Inside the slice, samples enter on the north edge and leave on the south
edge. The delay-line macros stand on the outer (west) edge with their pins
toward the logic, the weight macros near the spine-facing (east) edge where
the projection and the beam multiply work, and the kernel macros between P1
and P2. Every loop, ring, clock, reset, scan and identity pin is on the east
edge, and the feedthroughs cross from west to east.

Clocking
--------

``clk`` enters on the north edge at the spine. The top's tree runs down the
spine and into the channels and reaches each slice's ``clk`` pin and the
spine's stations. Each slice has its own tree from its ``clk`` pin, balanced
inside the slice, and the top's tree is balanced with the slice's insertion
delay taken from the slice's timing view. The SRAM clock pins hang on the
register tree and not on a separate macro tree. ``ring_clk`` enters on the
west edge and follows the ring. The clock gates of the lanes, the projection
and the beam multiply sit at the roots of their branches, and the candidate
register is clocked from the ungated tree.

The slice's ``clk`` tree is built from its pin with LVT buffers (BUFx4, BUFx8
and BUFx12f) and sink clustering. It has one ungated branch and five gated
ones, each behind its clock gate: the projection (1,102 registers), the beam
multiply (720), each lane (854 each) and the shared P1 multiplier (229). The
ten SRAM clock pins are taken off the net before the tree is built and hung
on the nearest leaf of the register tree afterwards (the kernel SRAMs on their
lane's gated branch), with that leaf's buffer raised to BUFx12f, so that the
SRAMs are clocked with their registers and not from a separate macro tree
ahead of them. ``ring_clk`` has a tree of its own for the registers of the
ring node (275 in slice run 10). The tree is modelled on M5 wires.

The slice's insertion delay from its ``clk`` pin is 171 to 242 ps at SS and
113 to 151 ps at FF in the views of the routed slice (slice run 10). Its
Liberty view carries these as the clock pin's ``min_clock_tree_path`` and
``max_clock_tree_path``, and the top's clock-tree stage uses them to balance
the slices' ``clk`` pins against the spine's registers.

The top's ``clk`` tree is one register tree for the spine's registers and
the 272 output registers, and a macro tree to the slices' ``clk`` pins, built
in one run of the tree builder (flow/cfr_top_cts.tcl). After the tree is
built, each slice ``clk`` and ``ring_clk`` pin gets a BUFx12f of its own 2 µm
outside the slice's edge (in top run 9 one buffer drove four slice pins, with
up to 722 ps of slew at the pin on the routed wires). The slice pins of each
clock are then balanced as one group by BUFx4 delay cells, ahead of the
lowest pin that they share, until their mean arrival is within 12 ps of the
mean arrival of the top's registers less the slice's insertion delay, the
middle of the two clock-tree path values in its timing view. The pins of one
clock are not balanced against each other. The sign-off holds every register
on a port path within 40.7 ps (5% of the period) of the registers' mean. On
the routed database the ECO moves each clock leaf buffer whose output
registers come more than 55, then 45, then 40 ps after the mean one level up
the tree.

Global placement keeps each station's registers in a window of the spine
(30% of a slice's height for a row station, 60% for a half station and
70% for the centre). The centre's logic does not fit in its window, and the
placer put its candidate compare, which selects about 550 registers, beside
the upper half station about 100 µm above the window (top runs 17 to 19).
Every path from the lower half station then ran up past the centre's
registers and back. Once the stations' registers are held, the cells that
drive only the centre's registers and stand more than 40 µm above or below
its window are therefore moved inside its edge before legalization (443
cells in top run 20).

Before the placement repair, every net of standard cells with more than 32
loads is cut into groups of neighbouring loads, halving each group along the
longer side of its box, and each group gets a BUFx8 of its own at its centre
(flow/split.tcl), so that the driver sees a few buffers and each buffer a
short local net; the repair then sizes them. In top run 20 the select of row
station 0's compare kept 150 loads on one BUFx24 over 35 µm of the spine to
the end of both ECO rounds, with 396 ps of slew at its far loads on the
extraction (−85.6 ps). Top run 21 splits 39 such nets into 102 branches at
placement. The ECO splits in the same way any net that still has more than
32 loads before its repair.

The centre's registers are clocked later than the rest of the spine. The
half stations' candidates reach the centre's step-size and digit registers
through the compare and the select of about 550 registers, the longest
register-to-register path of the top, while the centre's own paths out keep
more than 200 ps of setup slack. On the routed database the ECO therefore
puts BUFx4 delay cells of about 25 ps ahead of the centre's registers on each
of its clock leaves, until each leaf's registers arrive 50 ps after the half
stations' mean (322 cells on its 181 leaves in top run 18). That
moves the mean of all the top's registers about 17 ps later, so output
registers that then come more than 20 ps before the mean get a delay cell
too.

The output registers stay on the register tree. On a tree of their own, from
a buffer beside the ``clk`` port (top run 11), they were reached 443 ps after
the other registers, and the tree builder's latency balancing delayed the
whole clock to match. The arrivals measured on the routed top are given in
*Integration notes*, *Clocks*.

Sizes and area
--------------

The plan sized the slice from about 3,500 scan flip-flops at 0.36 µm², the
other cells at 0.09 µm² and 1,090 µm² of macros, at 53% utilization with 20%
margin, which gave about 95 x 95 µm. The syntheses of the frozen RTL replaced
these figures. The routed counts below were read from the final databases of
slice run 10 and top run 17 with OpenROAD's database reader, counting every
instance that is neither a fill cell, a tap cell nor a macro or slice.
Slice run 10 carries on the synthesis of slice run 9, and top run 17 the
synthesis and clock tree of top run 14.

.. list-table::
   :header-rows: 1
   :widths: 40 16 24 20

   * - Figure
     - Plan
     - Measured
     - Run
   * - Slice cells after synthesis
     - 29,000
     - 71,994
     - slice run 9
   * - Slice cells routed
     -
     - 77,240 (and 2,726 tap cells)
     - slice run 10
   * - Slice flip-flops
     - 3,500
     - 6,901, all but the 4 of the reset synchronizers on scan chains
     - slice run 10
   * - Slice cell area, standard cells and macros
     -
     - 10,525.6 and 1,088.5 µm²
     - slice run 10
   * - Slice outline at 53%
     - 95 x 95 µm
     - 145.152 x 144.720 µm, 57.5% used after routing
     - slice run 10
   * - Spine cells (the top's own logic) after synthesis
     - 14,000
     - 23,913
     - top run 14
   * - The top's own cells routed
     -
     - 31,960 (and 15,073 tap cells), 4,788 of them flip-flops
     - top run 17
   * - Whole design after synthesis
     - 246,000
     - 599,865 (8 x 71,994 + 23,913)
     - slice run 9, top run 14
   * - Whole design routed
     -
     - 649,880 (8 x 77,240 + 31,960), with 64 SRAMs
     - slice run 10, top run 17
   * - Top outline (bounding box of the L)
     - 301 x 416 µm
     - 443.232 x 617.760 µm
     - top run 17
   * - Notch in the south-east corner
     - 75 x 139 µm
     - 110.808 x 205.200 µm
     - top run 17

The slice is about 2.5 times its planned count. Its multipliers dominate:
each kernel lane's P2 product, the shared P1 product, the detector's
correction product and squarers, the projection's two carry-save arrays and
the beam multiply's two complex multiply-accumulates. Placement, the clock
tree and timing repair add about 7% in buffers. Nothing was padded or cut,
and LANES = 2 is kept for the pulse rate (see *Lanes*). The top's outline
follows the slice, so the channels, the spine and the edge strips keep their
planned widths, rounded up to the placement grid (8.64, 30.0 and 6.0 to
6.5 µm).

Port budgets
------------

The slice is one netlist in eight places, so each budget holds in the slowest of the eight
contexts, the mirrored east slices included. Mirroring in MY keeps the north, south and
spine-facing edges where they are, so the mirrored copies see the same wire lengths as the
west ones; only the outer edge changes sides, and only the feedthrough uses it. A budget is
counted from the mean clock arrival at the slice's registers. Each clk budget sets aside
30 ps for the offset between the mean arrival inside a slice and at the spine, which is what
sign-off accepts for registers on port paths in ASAP7.

The wire estimates below were made on the planned floorplan (slices of 95 x 95 µm with rows
at y = 6, 109, 212 and 315 µm, channels of 8 µm, a spine of 30 µm, edge strips of 6 µm and a
bay 75 µm wide above the notch at y = 139 µm), and they set the first budgets. The floorplan
as built (*Floorplan*) has slices of 145.152 x 144.720 µm with rows at y = 6.5, 159.8, 313.2
and 466.6 µm. That lengthened every sample run and led to the one rebudget of the sample
ports described below the budget table. The loop, ring and scan budgets kept their first
values, and flat timing on top run 17 with slice run 10 checks every budget in all eight
contexts.

.. list-table:: Top-level wire of each interface, slowest context
   :header-rows: 1

   * - Interface
     - Slowest context
     - Route
     - Top delay
   * - Samples in
     - Row 0 (W0, E0)
     - Port buffer BUFx8 in the north strip, 10 um of M6, 309 um of M7 over rows 3 to 1,
       unrepeated
     - 177 ps with the outside driver, slew 263 ps at the slice pin
   * - Samples in
     - Rows 1, 2, 3
     - 206, 103, 6 um of M7
     - 134, 104, 84 ps
   * - Samples out
     - W3
     - BUFx12f in the channel under row 3, M7 over W2, BUFx12f in the next channel, M7 over
       W1 and W0, port buffer in the south strip, 5 fF
     - 208 ps (one BUFx8 repeater for the whole run: 246 ps)
   * - Samples out
     - E3
     - Channel east on M6 (up to 91 um), bay south on M7 (172 um) to the notch's north edge
     - 211 ps
   * - Samples out
     - W0, E0
     - Straight into the south strip
     - 92 ps
   * - Loop
     - Any slice
     - Up to 15 um across half the spine and 47 um along the edge to the row station
     - 20 ps of wire plus the station's compare and select, about 300 ps in all
   * - Ring hop
     - Any node to the next
     - Up to 133 um along and across the spine
     - under 0.1 ns
   * - Feedthrough ends
     - West slice used by the ring
     - 6 um strip to the west port; up to 250 um of spine to the spine's node
     - under 0.3 ns

.. list-table:: Slice port budgets (functional mode)
   :header-rows: 1

   * - Ports
     - Budget
     - Derivation
     - Left inside the slice
   * - ``in_iq``, ``in_valid``, ``in_first``
     - input 660 ps
     - 330 ps at the top port + 300 ps of repeated wire to row 0 + 30 ps offset
     - 129 ps from pin to register (needs about 60 ps, since every sample input drives a
       register at the north edge and nothing else)
   * - ``out_iq``, ``out_valid``, ``out_first``
     - output 650 ps
     - 370 ps at the top port + 250 ps of repeated wire from W3 + 30 ps offset
     - 139 ps from register to pin (needs about 130 ps)
   * - ``candidate``
     - output 500 ps
     - station wire, compare and select, about 330 ps with the offset
     - 289 ps
   * - ``beam``, ``slot_sync``
     - input 350 ps
     - station register, clock-to-output, buffer and 62 um, about 180 ps with the offset
     - 439 ps
   * - ``ring_in_*``, ``through_west_in``, ``slice_id`` (tied at the top, read by the ring node)
     - input 4.0 ns
     - the previous node's 2.975 ns to its pin and 1 ns of hop
     - 5.975 ns
   * - ``ring_out_*``
     - output 7.0 ns
     - 1 ns of hop and the next node's 5.975 ns
     - 2.975 ns
   * - ``through_east_in`` to ``through_east_out``
     - input 5.5 ns, output 1.5 ns
     - the top's 5 ns ring input budget and 0.5 ns to the slice; 1.5 ns to the spine's node
     - 2.975 ns for 145 um of buffered feedthrough (about 0.15 ns at SS in slice run 10)
   * - ``through_west_in`` to ``through_west_out``
     - input 4.0 ns, output 5.5 ns
     - the last node's output as above; 0.5 ns to the port and the top's 5 ns
     - 0.475 ns for the same feedthrough
   * - ``scan_in``, ``scan_out``
     - 450 ps each way
     - no data in this mode; the top keeps 100 ps at its ports and about 300 ps of wire
     - 339 ps

Hold budgets are set the same way. A sample input arrives at least 40 ps after the mean clock
arrival, because the top puts hold buffers in its north strip and channels rather than in the
slice, and ``beam`` and ``slot_sync`` at least 20 ps after it, the row station's
clock-to-output and wire at FF. Every other input may change right at the clock.

In scan shift both clocks run at 100 MHz and every top port has 5 ns. The slice takes 5.5 ns
on ports that meet a top port (samples, scan, resets), 5.0 ns on the loop ports and the
functional figures on the ring ports, which run at 10 ns in both modes.

The resets are asynchronous in the functional mode: each is bounded to one clk period from the
slice pin (two from the top port) and has no hold requirement. Crossings between clk and
ring_clk are bounded to one clk period in both modes.

The table gives the budgets after the one rebudget that the specification allows. The first
budgets (570 ps in, 630 ps out) were derived for the planned 95 µm slice. The slice measures
144.7 µm, so a sample input runs 469 µm of M7 to row 0 and must be repeated once in each
channel (unrepeated, its slew reaches 523 ps). The sample inputs now drive registers only,
with ``in_first`` forcing the phase counters' outputs to 0 one cycle later, so the slice needs
about 60 ps of the cycle and the top gets the rest. The sample output is the tightest
interface: the W3 run was estimated at 279 ps of repeated wire with BUFx12f repeaters, and the
top must bring it to 250 ps with stronger repeaters and port buffer. Flat timing checks both
budgets in all eight contexts.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 813.8 ps
     - Top port, north edge at the spine
   * - ``ring_clk``
     - 10 ns or longer (100 MHz or slower)
     - Top port, west edge, asynchronous to ``clk``

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through a two-stage reset synchronizer
in every slice and in the spine. All other flip-flops reset synchronously
from the synchronizer's output, and every clock gate is forced open while its
domain is in reset.

A reset of the ``clk`` domain alone clears the sample pipeline, the detector,
the projection, the lanes with the taps that they hold, the spine, the live
bank (to 0), the thresholds (to 0xFFFF) and the step sizes (to 0). The delay
line and the memories keep their contents. The ring goes on passing packets. A write that arrives at a
node while its ``clk`` side is in reset is dropped and counted, and a
transfer that was in flight is abandoned on both sides.

A reset of the ring domain alone clears the ring side of every node: its
packet framing, write queue, request toggle and dropped count. Packets inside
a node in reset are lost and ``ring_out_valid`` is low. The ``clk`` side
abandons a transfer in flight and keeps running.

No port accepts a transfer while the logic behind it is in reset. Samples on
``in_iq`` are ignored while ``rst_n`` is asserted, and ``out_valid`` and the
valid bit of ``candidate`` are low from the first ``clk`` edge after
``rst_n`` falls. Ring packets are neither forwarded nor executed while
``ring_rst_n`` is asserted. The reset synchronizers release their logic on
the second edge after the pin rises, so a sample on ``in_iq`` in the cycle in
which ``rst_n`` rises or in the next cycle may be ignored, and so may an
``in_slot`` in those cycles. The first packet after ``ring_rst_n`` rises must
begin at least three ring cycles after the release, counted in whole
``ring_clk`` cycles from the first rising edge after it, with
``ring_in_valid`` low in the cycle before it, because a node finds the start
of a packet from an idle cycle. A packet that begins earlier is lost whole or
passes whole, never in part, and so is a packet that follows it with no gap.
A node's ring side sees the release of its ``clk`` side within four ring
cycles, and a write that arrives in that time may still be dropped and
counted.

A slice takes a period only from its ``in_first``. It registers ``in_first``
without reset, so a period whose ``in_first`` comes in the cycle in which
``rst_n`` rises or later keeps its phase, and only its samples in the cycle in
which ``rst_n`` rises and the next cycle may be ignored. A period whose
``in_first`` comes in one of the last five cycles before ``rst_n`` rises is
not taken, and its samples after the release are ignored. The slice then also
ignores the first sample (antenna 0) of the next period that carries samples,
so ``out_valid`` and ``out_first`` stay low in that sample's output cycle
while antennas 1 to 7 pass. An ``in_slot`` in that period is taken. To avoid
the loss, give no ``in_first`` in the last five cycles before ``rst_n``
rises.

The refused count and the spine's pulse count are kept on the ``clk`` side
and cleared by ``rst_n`` alone. The dropped count is kept on the ring side
and cleared by ``ring_rst_n`` alone.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum
     - Reason
   * - ``rst_n``
     - 64 cycles of ``clk`` and five cycles of ``ring_clk``
     - Five ring cycles, which 64 ``clk`` cycles cover at 100 MHz, so that
       every node's ring side sees the reset through its two-stage
       synchronizer and empties its queue one ring cycle later, before the
       ``clk`` side is released
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk``
     - The node's ``clk`` side sees the reset through its synchronizer and
       abandons a transfer in flight

Both clocks must run while either reset is asserted.

Ring to clk crossing
~~~~~~~~~~~~~~~~~~~~

Each node keeps a write queue of four entries in the ring domain. The head
entry crosses to ``clk`` with a two-phase handshake: a request toggle, which
the ``clk`` side synchronizes in two stages, and an acknowledge toggle, which
the ring side synchronizes in two stages. The write data is held stable while
the request is outstanding. A ring reset clears the request toggle one ring cycle
after the node's ring status bit, never on the same edge, so the ``clk`` side
sees the reset before the toggle falls. An asynchronous reset that reaches the
two flip-flops on different edges therefore never looks like a new write. A
queued write that the ring side issues on the edge at which its reset takes
effect is a real write, and the ``clk`` side either executes it whole or
abandons it. A transfer takes at most 4 ``clk`` cycles and 3 ring cycles.
A kernel write waits on the ``clk`` side for cycle 9 of the sample period,
which no lane uses for a read, so its transfer takes up to 14 ``clk`` cycles
and 4 ring cycles. Back-to-back packets to one node bring one write every 4
ring cycles, so the queue keeps pace with them indefinitely, with no margin
for kernel writes. A write that finds the queue full is dropped and counted.

The status that the ring side reads crosses the other way as one 20-bit
word: the live bank, busy and commit-pending bits, ``clk_ok`` (the ``clk``
side out of reset), and the refused and pulse counts in Gray code. Every bit
of the word has a two-stage synchronizer. A change of one bit, such as a
step of a Gray count, crosses as it comes, since a ring edge can only see it
old or new. For a change of several bits (a bank switch, or the clearing at
``rst_n``) the ``clk`` side raises a ``changing`` flag two ``clk`` cycles
before the word changes and lowers it two ``clk`` cycles after. Every
crossing is bounded to one ``clk`` period, so each ring edge at which the
bits of such a change may land apart also sees the flag. While the
synchronized flag is set, the ring side uses the last word that it saw
steady.

``clk_ok`` also has a synchronizer of its own for the queue, and the ring
side acts on it one ring cycle after that synchronizer shows it. While this
copy is low, the ring side empties its queue, adds the writes that it held
or receives to the dropped count and withdraws a request that the ``clk``
side has not answered. The acknowledge of a write that finishes at the reset
edge leaves on the same ``clk`` edge as ``clk_ok`` and can arrive one ring
edge later. The extra ring cycle lets it pop the head first, so that write
counts as executed and not as dropped.

Modes
-----

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz,
``scan_en`` is 1 and ``scan_mode`` is 1. Scan is full, with chains that never
mix clocks. In ``scan_mode`` the reset synchronizers are bypassed from the
reset pins. Clock gates (``cfr_clock_gate``) stop the lanes, the projection
and the beam multiply while they are idle, and their test enable is
``scan_en``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 25 10 45

   * - Use
     - Macro
     - Per slice
     - Organization
   * - Delay line
     - ``fakeregfile_128x64``
     - 2
     - Antennas 0 to 3 in one macro and 4 to 7 in the other, two samples a
       word, 64 periods deep
   * - Kernel
     - ``fakeram7_64x28``
     - LANES
     - Pattern of bank b at words 32b to 32b + 23, I in bits 27:14
   * - Weights
     - ``fakeram7_64x28``
     - 4
     - Bank b, copy c in macro 2b + c, word 8k + j, I in bits 27:14

Each macro sits behind a wrapper (``cfr_delay_ram``, ``cfr_coef_ram``). The
macros have a typical view only, so their timing carries a 10% derate and
every figure that rests on them is an estimate.

Detector misses
---------------

The reference model measures the misses of the kept K on the workload with
``python3 model/cfr_model.py --stats --windows 2000``. The workload is complex
Gaussian noise of A/2.6 per component on all 64 antennas with one peak of 1.2A
to 1.8A in every window of every slice, A = 6000 and μ = 1.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Slice windows with a candidate
     - 16,004
   * - Corrected maximum above A outside the kept eight
     - 0
   * - Miss rate, upper bound at 95% confidence
     - 1.9e-4
   * - Pulses per 1,000 sample periods (LANES = 2)
     - 69.4
   * - Winners refused for want of a free lane
     - 888
   * - Mean magnitude of a cut peak, before and after
     - 1.73A and 1.00A

On noise alone the same statistic finds 72 misses with K = 1, 6 with K = 2,
3 with K = 4 and none with K = 8, so the measure does see misses when the kept
set is small. The slice bench run ``kmiss`` shows three designed misses. Note
that this workload has a peak in every window of every slice, eight times what
one pulse per window can cut, so it measures throughput and not the reduction
of the peak-to-average ratio.

Lanes
~~~~~

LANES sets the pulse rate that the design can reach. The centre gives a lane
a new pulse only when the pulse's first tap follows the last tap of the
lane's previous pulse (*Spine*), because a lane holds two entries and still
owes the older pulse's taps at P2. One lane therefore takes at most one pulse
per 24 sample periods, 41.7 per 1,000, and only when the peaks fall exactly on
that spacing. A winner that finds no free lane is not held over, and its
window gives no pulse.

The specification's minimum of 41 pulses per 1,000 sample periods is that
single-lane ceiling. Peaks fall at any offset in their windows, so one lane
mostly waits longer than 24 periods between pulses and stays under the
minimum. On the workload above the model gives 35.3 pulses per 1,000
periods with one lane, 69.4 with two and 100.6 with three, and the top
bench's workload run measures 60.6 with two. LANES = 2 is therefore the
smallest count that meets the minimum. A third lane would add a kernel
macro, 854 registers and a P2 multiplier to every slice for a rate that
nothing asks for. One lane would have brought the slice nearest the planned
29,000 cells, and it was rejected on the pulse rate alone.

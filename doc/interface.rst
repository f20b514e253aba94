Peak canceller interface
========================

This is what you see at the ports and through the register ring of
``cfr_top`` and of the antenna slice ``cfr_slice``. The behaviour behind it
is in the specification (*Reserved-beam peak canceller*). Bit 0 is the least
significant bit of every field, and every multi-bit number is two's
complement unless the table says unsigned.

Top ports
---------

Slice s (0 to 7) stands in row s >> 1 and on the west side for even s and the
east side for odd s. Its antenna k is antenna 8s + k of the radio.

.. list-table::
   :header-rows: 1
   :widths: 25 8 10 57

   * - Port
     - Dir
     - Edge
     - Description
   * - ``clk``
     - in
     - north
     - Main clock, 1,228.8 MHz
   * - ``rst_n``
     - in
     - north
     - Reset of the ``clk`` domain, active low, asynchronous assertion
   * - ``in_iq[255:0]``
     - in
     - north
     - Samples of slice s in bits 32s + 31 to 32s, I in the upper half
   * - ``in_valid[7:0]``
     - in
     - north
     - Bit s: slice s carries a sample in this cycle
   * - ``in_first[7:0]``
     - in
     - north
     - Bit s: cycle 0 of a period (antenna 0) of slice s
   * - ``in_slot``
     - in
     - north
     - First sample period of a slot, asserted in its cycle 0
   * - ``out_iq[255:0]``
     - out
     - south, notch
     - Corrected samples, same layout as ``in_iq``
   * - ``out_valid[7:0]``
     - out
     - south, notch
     - ``in_valid`` delayed by L
   * - ``out_first[7:0]``
     - out
     - south, notch
     - ``in_first`` delayed by L
   * - ``ring_clk``
     - in
     - west
     - Ring clock, 100 MHz or slower, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - west
     - Reset of the ring domain, active low, asynchronous assertion
   * - ``ring_in_data[15:0]``
     - in
     - west
     - Ring word into the first node (the spine)
   * - ``ring_in_valid``
     - in
     - west
     - A ring word is present
   * - ``ring_out_data[15:0]``
     - out
     - west
     - Ring word out of the last node (slice 7)
   * - ``ring_out_valid``
     - out
     - west
     - A ring word is present
   * - ``scan_en``
     - in
     - west
     - Scan shift enable and clock-gate test enable
   * - ``scan_mode``
     - in
     - west
     - Test mode, bypasses the reset synchronizers
   * - ``scan_in[33:0]``
     - in
     - west
     - Chain 4s + c is chain c of slice s, chain 32 the spine's ``clk``
       chain and chain 33 its ring chain
   * - ``scan_out[33:0]``
     - out
     - west
     - Ends of the same chains

The outputs of the east slices of rows 0 and 1 leave on the south edge, those
of rows 2 and 3 on the north edge of the notch.

Slice ports
-----------

In the slice's own frame the spine-facing edge is east and the outer edge
west. The slice is placed as it is on the west side (R0) and mirrored on the
east side (MY), so its east edge always faces the spine.

.. list-table::
   :header-rows: 1
   :widths: 27 8 10 55

   * - Port
     - Dir
     - Edge
     - Description
   * - ``clk``, ``rst_n``
     - in
     - east
     - Main clock and its reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - east
     - Ring clock and its reset
   * - ``in_iq[31:0]``, ``in_valid``, ``in_first``
     - in
     - north
     - The slice's samples, as at the top
   * - ``out_iq[31:0]``, ``out_valid``, ``out_first``
     - out
     - south
     - The slice's corrected samples
   * - ``candidate[214:0]``
     - out
     - east
     - Candidate of the last window, layout below
   * - ``beam[199:0]``
     - in
     - east
     - Broadcast of the spine, layout below
   * - ``slot_sync[1:0]``
     - in
     - east
     - Bit 0: slot strobe, bit 1: live bank of the slot that starts. Bit 1
       is read only in the cycle in which bit 0 is high.
   * - ``ring_in_data[15:0]``, ``ring_in_valid``
     - in
     - east
     - Ring word from the previous node
   * - ``ring_out_data[15:0]``, ``ring_out_valid``
     - out
     - east
     - Ring word to the next node
   * - ``through_east_in[16:0]``
     - in
     - west
     - Feedthrough, {valid, data}, to ``through_east_out``
   * - ``through_east_out[16:0]``
     - out
     - east
     - Feedthrough output, buffered, no register
   * - ``through_west_in[16:0]``
     - in
     - east
     - Feedthrough, {valid, data}, to ``through_west_out``
   * - ``through_west_out[16:0]``
     - out
     - west
     - Feedthrough output, buffered, no register
   * - ``slice_id[2:0]``
     - in
     - east
     - Slice number s, tied at the top
   * - ``scan_en``, ``scan_mode``
     - in
     - east
     - As at the top
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - east
     - Chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``

Loop timing
~~~~~~~~~~~

The candidate of a window is on ``candidate`` for exactly one cycle with its
valid bit set, 28 cycles after the window's last sample was on ``in_iq``.
The valid bit is low in all other cycles. A window that has no candidate
gives a cycle with the valid bit clear at the same place, and the other
fields then carry no meaning. The spine's broadcast for that window is on
``beam`` 7 cycles later, and the slice takes it only in that cycle. After
``rst_n`` the slice takes no broadcast until its first window after the
first slot strobe has closed, which is also the first window that the spine
decides. ``slot_sync[0]`` is high for one cycle, in cycle 3 of the first
period of a slot, three cycles after ``in_slot`` at the top.

Candidate
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - valid
     - 214
     - The window has a sample above the threshold
   * - bank
     - 213
     - Bank of the window
   * - tag
     - 212:211
     - Window number modulo 4, counted from the slot boundary
   * - offset
     - 210:208
     - Period of the winner inside its window
   * - magnitude
     - 207:192
     - s >> 16 of the corrected winner, unsigned
   * - b\ :sub:`j`
     - 24j + 23 : 24j
     - Beam coefficient j, I in the upper 12 bits

Broadcast
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - valid
     - 199
     - A pulse is to be armed
   * - bank
     - 198
     - Bank of the pulse's window
   * - tag
     - 197
     - Bit 0 of the window number
   * - offset
     - 196:194
     - Period of the peak inside its window
   * - lane
     - 193:192
     - Kernel lane that takes the pulse
   * - β\ :sub:`j`
     - 24j + 23 : 24j
     - Scaled beam coefficient j, I in the upper 12 bits

Register ring
-------------

The ring carries packets of four 16-bit words on ``ring_clk``, sent in four
consecutive cycles with the valid bit high. Packets may follow each other
with no gap. A node finds the first word of a packet from a cycle with
``ring_in_valid`` low, so after ``ring_rst_n`` it takes packets only from the
first valid word that follows such a cycle. The nodes stand in the order
spine (node 8), slice 0 to slice 7, and each adds one ring cycle, so a packet
leaves ``ring_out_data`` 9 ring cycles after it entered.

.. list-table:: Packet
   :header-rows: 1
   :widths: 15 20 65

   * - Word
     - Bits
     - Field
   * - 0
     - 15:14
     - Operation: 0 write, 1 read, 2 commit, 3 read response
   * - 0
     - 13:10
     - Node: 0 to 7 a slice, 8 the spine, 15 every slice
   * - 0
     - 9:0
     - Zero
   * - 1
     - 15:0
     - Register address
   * - 2
     - 15:0
     - Data bits 31:16
   * - 3
     - 15:0
     - Data bits 15:0

A node executes a write or commit that names it and passes the packet on
unchanged. A read that names a node is answered by that node, which replaces
word 2 with zero, word 3 with the register's value and the operation with 3.
A read that names node 15 passes unchanged. A read of an address that is not
readable returns zero. Every other packet passes unchanged. Writes to an
address that is not mapped have no effect.

Slice registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Address
     - Access
     - Bank
     - Content
   * - 0x000 to 0x03F
     - write
     - 0
     - Weight W[k, j] at 8k + j, I in data bits 27:14, Q in 13:0
   * - 0x040 to 0x07F
     - write
     - 1
     - As above, bank 1
   * - 0x100 to 0x117
     - write
     - 0
     - Pulse tap p[t] at 0x100 + t, I in data bits 27:14, Q in 13:0
   * - 0x120 to 0x137
     - write
     - 1
     - As above, bank 1
   * - 0x200
     - write
     - 0
     - Threshold A, data bits 15:0, 0xFFFF after ``rst_n``
   * - 0x201
     - write
     - 1
     - As above, bank 1
   * - 0x300
     - read
     -
     - Node number, 0 to 7
   * - 0x301
     - read
     -
     - Refused writes, 8 bits, wraps
   * - 0x302
     - read
     -
     - Dropped writes, 8 bits, wraps
   * - 0x303
     - read
     -
     - Bit 0 live bank, bit 1 busy, bit 2 ``clk`` domain in reset

A write to a kernel pattern goes to every lane's memory, and a write to a
weight goes to both copies of its bank.

Spine registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Address
     - Access
     - Bank
     - Content
   * - 0x200
     - write
     - 0
     - Step size μ, data bits 15:0, 0 after ``rst_n``
   * - 0x201
     - write
     - 1
     - As above, bank 1
   * - 0x210
     - write
     -
     - ``slot_windows``, data bits 12:0, 7,680 after ``rst_n``, never
       refused
   * - (commit)
     - commit
     -
     - Data bit 0 names the bank that becomes live at the next slot boundary
   * - 0x300
     - read
     -
     - Node number, 8
   * - 0x301
     - read
     -
     - Refused writes, 8 bits, wraps
   * - 0x302
     - read
     -
     - Dropped writes, 8 bits, wraps
   * - 0x303
     - read
     -
     - Bit 0 live bank, bit 1 busy, bit 2 ``clk`` domain in reset, bit 3
       commit pending
   * - 0x304
     - read
     -
     - Pulses granted by the centre, 8 bits, wraps, cleared by ``rst_n``

Data bits that a register does not use are ignored, in the slice's
registers as in the spine's. A write to a banked register is refused when it
names the live bank or when a bank is busy. At every change of bank, the bank
that was live is busy for 640 ``clk`` cycles from the node's slot strobe. A
refused write has no effect and adds one to the refused count of the node
that refused it. A write or commit that reaches a node whose ``clk`` side is
in reset, or whose queue is full, is dropped and adds one to the dropped
count.

Colliding requests
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Ring write and slot boundary
     - A write is judged by the live bank and busy flag in the ``clk`` cycle
       in which it executes. A slice's slot strobe is the cycle in which
       ``slot_sync[0]`` is high, the spine's the cycle after ``in_slot``. A
       write that executes within one cycle of the node's slot strobe, or of
       the cycle 640 cycles later in which the busy time ends, may see either
       state. Either way it is refused or executed as a whole, and never
       changes a bank that a window uses.
   * - Commit and slot boundary
     - A commit takes effect at the first ``in_slot`` that the spine
       registers after the commit has executed. A commit in the same cycle as
       that register goes to the following boundary.
   * - Two commits before one boundary
     - The later one holds.
   * - Commit and earlier writes
     - The commit executes at the spine before writes ahead of it reach the
       slices. With at least 32 ring cycles from the last word of the last
       write to the first word of the commit, every write has executed first.
       With less, a write that executes after its bank has gone live is
       refused and counted.
   * - Ring reset and a transfer in flight
     - The ``clk`` side abandons a transfer that it has not finished when it
       sees the reset, and returns to idle. A queued write issued on the ring
       edge at which the reset takes effect may still execute whole. A ring
       reset never makes a node execute a stale or repeated entry.
   * - Ring write and status read
     - The order is free. A read of the refused count, the status or the
       pulse count returns a value that the register held at most three ring
       cycles before the ring edge at which the node sends word 3, and never
       a value that the register did not hold. A bank switch or a ``clk``
       reset, which change several bits at once, can make the value up to
       one ring cycle older when it comes within one ring cycle of another
       change of these registers.
   * - Two writes to one address
     - Executed in ring order.
   * - Kernel write and lane read
     - The lanes read the other bank. Every kernel write waits for cycle 9 of
       the sample period, in which no lane reads the macro, so it executes up
       to ten cycles after it reaches the ``clk`` side. With no stream, the
       phase counter runs on from the release of ``rst_n``, so a kernel write
       still executes within ten cycles.
   * - Two pulses on one sample
     - Both taps are subtracted, the sum is exact and the result is clipped
       once.
   * - Broadcast outside its cycle
     - Ignored.
   * - Candidate outside its cycle
     - Ignored by the spine, which finds the candidate cycle of every window
       from its own window count. The lanes' ages advance once per window
       whether a candidate came or not.
   * - Ring write and ``clk`` reset
     - The write gets one outcome. It is executed and not counted, or not
       executed and counted as dropped. A write that executes in the cycle in
       which ``rst_n`` is asserted counts as executed, and the registers that
       the reset clears are then cleared, while the memories keep it.

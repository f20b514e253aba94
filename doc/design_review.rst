Design review of the peak canceller plan
========================================

The plan was checked against the customer's requirements before any design
work, by working concrete cases through it: area and pin counts against the
floorplan, budgets across the boundaries and corners, the clock and power
plans and the design's own hazards. A finding stands only with a failing
case. Rows 1 to 12 come from the plan before the specification was written,
and the specification carries their fixes. Rows 13 to 22 come from a reading
of the specification itself, rows 23 to 26 from a second reading of the
plan against the design as built, and rows 27 to 31 from cases worked at the
ports of the built design and on its hand-off views.

Section names in the Fix column are those of *Reserved-beam peak canceller*
unless *Peak canceller interface* or *Top-level bus plan* is named. The last
column gives the stage in which the test runs, either the trial netlist (RTL
testbenches, the synthesized netlist and the flow through global placement)
or the first full pass (the routed database with extracted parasitics).

.. list-table::
   :header-rows: 1
   :widths: 4 14 26 7 22 19 8

   * - #
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Stage
   * - 1
     - A lane is held for D periods, not 24
     - A pulse from window w at offset 0 is armed in period 8w + 15, and its samples 8w − 12 to 8w + 14 still owe their taps at P2 until period 8w + 46. A lane that holds one pulse and is given a new one 24 periods later drops the taps that the old one still owes, on all 64 antennas.
     - Serious
     - Two pulse entries per lane, and the centre gives a lane a pulse only when its 24 samples follow the previous pulse's last sample (*Kernel lanes*, *Spine*).
     - Top testbench ``+test=lane_reuse`` and ``+test=workload``, in which output minus input equals the model's pulses on every antenna and ``pulses_per_kperiod`` is printed.
     - trial netlist
   * - 2
     - Correction added with the wrong sign
     - A winner y = 1.5A on the real axis gives e = 0.5A along y, and adding c·p[12] raises the peak to 2.0A. A model written from the same text agrees, so the testbench would pass.
     - Serious
     - The lanes and the detector subtract the pulse (*Sample stream*, *Pulse subtraction*).
     - Slice and top ``+test=peak_sign``, in which every isolated peak falls to A. The model checks the same on its own.
     - trial netlist
   * - 3
     - The last window of a slot is cut with the next slot's weights
     - Windows start at the slot boundary, so the last window closes at ``in_slot``. Its projection and beam multiply read the bank that was just swapped in, while the ring may already be rewriting the old one.
     - Serious
     - The bank bit travels with the candidate and the broadcast, the old bank stays busy for eight windows, and a pulse that would straddle a slot boundary is refused (*Slots and banks*, *Spine*).
     - Top ``+test=slot_edge``, slice and top ``+test=ring_banks``, in which each pulse uses its window's bank, none straddles, and a write into a busy bank is refused and counted.
     - trial netlist
   * - 4
     - Ring writes land in whichever bank is inactive on arrival
     - A write meant for slot s + 1 that reaches ``clk`` one cycle after the swap lands in the bank of slot s + 2, and slot s + 1 runs on stale weights.
     - Serious
     - Writes name their bank, a commit makes a bank live at the next slot boundary, refusals are counted in 0x301, and a lane latches its kernel pattern at arming (*Slots and banks*, interface *Slice registers* and *Colliding requests*).
     - Slice and top ``+test=ring_banks``, with writes and commits across a slot boundary and the status read back.
     - trial netlist
   * - 5
     - The sorter misses regrowth
     - Pulse k is armed in the last period of window k + 1, so 56 of that window's 64 samples are ranked without it. With four kept samples, a fifth at 0.98A that the pulse raises to 1.23A is never kept.
     - Serious
     - K = 8, the kept samples are corrected at the close, and the miss rate on the workload is a stated limit (*Peak detector*, *Detector misses*).
     - Slice ``+test=kmiss`` shows the miss, and the model counts misses on the workload.
     - trial netlist
   * - 6
     - Gated units never see the synchronous reset
     - An idle, gated projection keeps a random valid bit through reset, and the spine arms a random pulse on all 64 antennas.
     - Serious
     - Every clock gate is forced open while its domain is in reset, and the candidate register is on an ungated clock (*Clocks and resets*).
     - Slice and top ``+test=reset_clk`` with the units idle, and ``signoff`` gatesim from random starts on the synthesized netlist.
     - trial netlist
   * - 7
     - The ring crossing tears back-to-back writes, and a reset of one side leaves a request standing
     - A four-phase handshake frees its register after 4 to 5 ring cycles, while back-to-back packets bring a write every 4. If ``rst_n`` falls during a transfer, the pending request executes after the reset.
     - Serious
     - Two-phase handshake with a four-entry queue, each side sees the other's reset through a synchronized bit, writes during a ``clk`` reset are dropped and counted, and a cut handshake returns to idle (*Ring to clk crossing*, *Clocks and resets*).
     - Top ``+test=backtoback``, slice and top ``+test=reset_clk``, ``+test=reset_ring`` and ``+test=reset_both`` at the minimum reset lengths and in each cycle of a transfer, ``signoff`` crossings.
     - trial netlist
   * - 8
     - Registers on some sample paths break equal latency
     - The first plan put stations in the bay for the east outputs, so 16 antennas left one cycle later than the other 48.
     - Serious
     - No register on any top-level sample path except one stage beside every output port, the same on all 64 antennas, and L is counted port to port (*Latency*). Row 25 added that stage.
     - Netlist simulation of ``cfr_top`` that measures the latency of all 64 antennas against L.
     - first full pass
   * - 9
     - The outline had no room for port buffers
     - Slices sat on the north, south and west die edges, so the row 3 inputs, the row 0 outputs and the ring ports had no place for the buffer that every port needs. The height assumed 6 µm channels.
     - Serious
     - Strips of 6 µm on the north, south and west edges, channels of 8 µm (12 µm at most), outline recomputed (*Floorplan*, and *Top-level bus plan* for the coordinates).
     - The floorplan check in CI (channel widths, pin sides, port buffers), then ``signoff`` electrical at ``cfr_top``.
     - trial netlist, first full pass
   * - 10
     - One feed point per bump misses the top's IR share
     - The macros alone draw 96 mW, about 1.3 W/mm² over the slice array. Fed at one point per bump on a 50 µm pitch, the kit's own example reads 2.7% against the top's 2.0%.
     - Serious
     - The M9 straps are fed over each bump's footprint (16 µm pads, 40 µm pitch per rail), and the drop is shared as 0.5% in the slice and 2.0% at the top.
     - ``signoff`` ir at both levels, with the sources written in the configuration.
     - first full pass
   * - 11
     - The window tag repeats every D periods
     - The 2-bit tag repeats every 32 periods, which equals D, so a lane that finds its taps by tag subtracts a P1 tap at P2 from a sample 32 periods older.
     - Minor
     - Lanes locate taps on a local period counter (*Pulse subtraction*).
     - Slice ``+test=tag_wrap``.
     - trial netlist
   * - 12
     - The slice area was underestimated
     - About 3,500 scan flip-flops at 0.36 µm² and datapath cells of 0.13 to 0.2 µm² leave less than 0.07 µm² for the other cells to keep a 0.1 µm² average.
     - Minor
     - The outline is sized from the flip-flop count plus 0.09 µm² per other cell, with 20% margin until the first synthesis.
     - Cell and area count of the first synthesis (``signoff`` size), recorded in ``runs/``.
     - trial netlist
   * - 13
     - A pulse comes back after 256 periods
     - Periods are compared modulo 256. A lane that takes one pulse and no other keeps its entry, and 256 periods after the peak the tap index is 0 to 23 again, so the pulse is subtracted a second time on all 64 antennas. A model that follows the same rule agrees.
     - Serious
     - An entry retires at P1 and at P2 once its last tap there has passed, so the 8-bit period count, which wraps every 256 periods, never meets a finished pulse (*Kernel lanes*, *Pulse subtraction*).
     - Slice and top ``+test=reset_ring`` and top ``+test=ring_banks``, in which a lane keeps its last pulse through more than 1,000 periods of stream (1,180, 1,188 and 1,588) and the output equals the model's.
     - trial netlist
   * - 14
     - The output budget leaves no room for the clock tree
     - At SS a balanced ``clk`` tree from the north port to a slice register takes about 419 ps. The W0 output path takes 186 ps after its clock edge and the W3 path 300 ps, against the 418.8 ps that the 370 ps output delay leaves, so every sample output misses by 186 to 300 ps. Row 8 counted only the wire.
     - Serious
     - No change. The port budgets count from the mean clock arrival at the registers (``at_mean_arrival`` in the SDC), so the tree's insertion delay is not charged to the 370 ps. The output path then takes 186 to 300 ps of the 418.8 ps. The registered outputs were rejected at first because they would add a cycle for no gain against this budget. Top run 5 then missed by 98.3 ps on the W3 outputs after clock tree synthesis, and row 25 adds the registers.
     - Estimate in *Top-level bus plan* now, then ``signoff`` slack at ``cfr_top`` with the built clock tree and extracted parasitics, and the latency simulation of row 8.
     - first full pass
   * - 15
     - ``slot_windows`` is not tied to ``in_slot``
     - After ``rst_n``, ``slot_windows`` is 7,680. With ``in_slot`` every 4 windows, a pulse from window 2 at offset 5 covers periods 9 to 32, and period 32 belongs to the next slot, but the centre accepts it and cuts that period with the old slot's kernel. A write to ``slot_windows`` in mid-slot has no stated time of effect.
     - Serious
     - ``in_slot`` must come exactly every ``slot_windows`` windows, a write to ``slot_windows`` takes effect at once, and software writes it before the first ``in_slot`` after every ``rst_n`` (*Spine*).
     - Top ``+test=slot_edge`` and top ``+test=reset_clk`` with short slots, ``slot_windows`` written before the first ``in_slot`` and again after the reset.
     - trial netlist
   * - 16
     - The first cycles after a reset and the counts were undefined
     - The synchronizers release their logic two edges after a reset pin rises. A sample in those cycles was taken by some slices and not by others, a packet that began then lost its first words and the node took a data word as a header, and a write that arrived just after ``rst_n`` rose was dropped although the text said it executes. No reset was said to clear the refused count.
     - Serious
     - Samples in the first two cycles after ``rst_n`` rises may be ignored, a packet that begins earlier than three ring cycles after ``ring_rst_n`` rises passes or is lost whole, a write in the first three ring cycles after ``rst_n`` rises may be dropped and counted, ``rst_n`` clears the refused count and ``ring_rst_n`` the dropped count (*Clocks and resets*).
     - Slice and top ``+test=reset_clk``, ``+test=reset_ring`` and ``+test=reset_both`` with an access in the first cycles after each release.
     - trial netlist
   * - 17
     - A period cut by the end of ``rst_n``
     - ``rst_n`` rises before edge r and a period starts at r + 1. A slice whose synchronizer releases at r + 2 misses ``in_first``, and with its counters cleared it cannot tell which antenna the samples of cycles r + 3 to r + 8 belong to, yet the text requires them to be taken.
     - Minor
     - A slice takes a period only from its ``in_first``, which it registers without reset, so a period that begins as ``rst_n`` rises or later keeps its phase. A period that begins in the last five cycles of the reset is ignored, and with it antenna 0 of the next period (*Clocks and resets*).
     - Slice ``+test=reset_stream`` and the end of top ``+test=reset_sweep``. The stream keeps its grid through ten resets of the minimum length, released at every offset of the grid from an ``in_first`` five cycles before the release to one four cycles after it, and every output is compared in every cycle with the sample that entered L cycles earlier. A period that begins in the last five cycles of the reset must leave nothing and antenna 0 of the next period must leave without ``out_valid`` and ``out_first``. Every other period leaves whole, apart from samples of the first two cycles after the release. Seen to fail on a slice whose phase counter runs on through the reset.
     - trial netlist
   * - 18
     - Back-to-back packets across the end of ``ring_rst_n``
     - A sender streams packets without a gap through the release. The spine node leaves reset inside a packet with ``ring_in_valid`` high and cannot find the first word of the next packet, although that packet begins three ring cycles after the release and must be executed.
     - Minor
     - ``ring_in_valid`` is low in at least one ring cycle between the release and the first packet, and a node frames from the first valid word after a low cycle (*Clocks and resets*, interface *Register ring*).
     - Top ``+test=reset_ring`` with packets sent up to and across the release.
     - trial netlist
   * - 19
     - The lane rule fails across a slot boundary
     - With one lane, its last pulse is from window W − 2 at offset 0, 16 periods before the boundary. A peak in window 1 of the next slot at offset 7 comes 31 periods later, so the lane is free, but 8(w − w\ :sub:`L`) + o − o\ :sub:`L` with window numbers of two slots is negative and the lane had a pulse in the last three windows, so the pulse is refused. With two lanes the model and the RTL choose different lanes.
     - Minor
     - The centre compares peak periods on its own continuous count and gives the lane when n − n\ :sub:`L` ≥ 24 (*Spine*).
     - Top ``+test=slot_edge`` with a pulse in window W − 2 and a peak in window 1 of the next slot.
     - trial netlist
   * - 20
     - A kernel write takes longer than the stated transfer
     - A kernel write that meets a lane read waits up to ten cycles for the macro, so the transfer takes up to 14 ``clk`` cycles and 4 ring cycles, not 4 and 3. Back-to-back packets to one node come every 4 ring cycles, so the queue keeps pace with no margin.
     - Minor
     - Every kernel write waits for cycle 9 of the sample period, and its transfer is stated as up to 14 ``clk`` cycles and 4 ring cycles (*Ring to clk crossing*, interface *Colliding requests*).
     - Top ``+test=backtoback`` and the other top runs, which send the kernel patterns back to back to node 15, with the ring output and counts equal to the model's.
     - trial netlist
   * - 21
     - The sample grid is not fixed across a pause
     - ``in_first`` is low in every period without samples. A stream that restarts with ``in_first`` three cycles off the old grid while ``in_slot`` stays on it leaves open whether windows and antennas follow ``in_first`` or ``in_slot``.
     - Minor
     - The first ``in_first`` after ``rst_n`` sets the 10-cycle grid, and every later ``in_first`` and ``in_slot`` must lie on it, also after a pause. The outcome of an ``in_first`` off the grid is not specified (*Sample stream*).
     - Slice and top ``+test=ring_banks`` and ``+test=limits``, whose streams pause while a bank is configured and resume on the same grid. The model builds every vector on one grid, so no bench drives an ``in_first`` off it.
     - trial netlist
   * - 22
     - Two rules for the counts under ``ring_rst_n``
     - One paragraph says that ``ring_rst_n`` clears the nodes' counters, another keeps the refused count on the ``clk`` side and clears it with ``rst_n``. Three refused writes and then ``ring_rst_n`` alone read back as 0 under the first and 3 under the second. The pulse count (0x304) is in neither.
     - Minor
     - ``ring_rst_n`` clears only the dropped count, and ``rst_n`` clears the refused count and the pulse count (*Clocks and resets*).
     - Slice and top ``+test=reset_ring`` read 0x301 and 0x302 before and after the reset.
     - trial netlist
   * - 23
     - A commit near a slot boundary could switch slices a slot apart
     - Bank 0 is live and bank 1 loaded. If every node executed the commit, the packet would reach the first and last slice at least 70 ns apart, and a slot boundary in between would leave the late slices on bank 0 for the next 0.5 ms, so all 64 antennas would be cut with the old weights. Separately, because the spine is the first node on the ring, a commit that follows writes too closely executes before those writes reach the slices, and a write that finds its bank live is refused.
     - Serious
     - Only the spine executes a commit and sends the live bank with the slot strobe, which the specification already stated. Software leaves at least 32 ring cycles between the last write and the commit (*Slots and banks*, interface *Colliding requests*). The model gives 19 ring cycles as the least that suffices.
     - Top ``+test=ring_banks`` with 22 commits from 7 cycles before to 5 cycles after the registered ``in_slot``, and four writes to slice 7 followed by a commit 32 ring cycles later. ``scripts/probe_checks.sh`` checks in every top run that all eight slices hold the same live bank and strobe in every cycle. Both were seen to fail on a spine that gives rows 2 and 3 the old bank, and the spacing case on vectors with the writes moved behind the commit.
     - trial netlist
   * - 24
     - A kernel pattern could be rewritten while P2 still reads it
     - The last pulse of a slot is armed just before the boundary, and its P2 taps are read from the kernel memory until about 32 periods after it. A rule that frees a bank once its last pulse is armed would accept ring writes to that pattern during those periods.
     - Serious
     - No change in the design. A bank is busy for eight windows (64 periods) after every change of bank, which covers the P2 reads. The specification now says so (*Slots and banks*).
     - Slice and top ``+test=ring_banks`` with the last legal pulse of a slot and writes to every tap of the old pattern from the boundary on. Writes in the busy time are refused and counted, the output equals the model, and later writes are accepted. Seen to fail on a ring node that ignores the busy flag.
     - trial netlist
   * - 25
     - The sample outputs cannot meet the 370 ps output delay
     - From the slice's register, the north-row outputs run some 300 µm over three slices to the south edge behind the slice's clock tree. Top run 5 missed the output budget by 98.3 ps at SS on the W3 outputs after clock tree synthesis, although the budgets count from the mean clock arrival at the spine's registers (row 14).
     - Serious
     - One register beside every sample output port of the top, the same for all 64 antennas, on the balanced ``clk`` tree. The latency at the top ports grows by one cycle to 325 (*Latency*, *Floorplan*, *Top-level bus plan*).
     - Both benches and the netlist latency simulation at 325 cycles, and ``signoff`` slack at ``cfr_top`` after routing.
     - first full pass
   * - 26
     - A ring reset alone could look like a new write on the ``clk`` side
     - After an odd number of writes, request and acknowledge both rest at 1. When ``ring_rst_n`` clears the request toggle on the same edge as the node's ring status bit, and the reset reaches the two flip-flops one edge apart, the ``clk`` side sees the toggle fall a ring cycle before the status and loads whatever the queue holds.
     - Serious
     - The request toggle is cleared one ring cycle after the ring status bit, so the ``clk`` side always sees the reset before the toggle moves (*Ring to clk crossing*). The case as first stated, with the status one ``clk`` cycle late, was already blocked, because a loaded entry executes only while the status is seen.
     - Slice and top ``+test=reset_ring`` with 12 more ring resets spread over the ``clk`` phase after odd numbers of writes, and in ``scripts/probe_checks.sh`` an assertion that the toggle never falls with the status, with the synchronized status held one or two ``clk`` cycles late. Seen to fail on the earlier ring node (a stale transfer finished at 3 of 12 resets).
     - trial netlist
   * - 27
     - A clk reset left a lane's held P1 tap in the shared multiplier
     - Bank 1 with large taps is live and a lane-1 pulse from window w at offset o of 4 or more is applying P1 taps 27 − o to 23 when ``rst_n`` is asserted for 64 cycles. After the release the lanes' tap registers still hold that tap, and the slice ORs every lane's tap into the one P1 multiplier, so each later lane-0 pulse is subtracted wrongly on all eight antennas (31518 where 31514 is due) and the detector sees the wrong values.
     - Serious
     - The reset clears each lane's P1 and P2 tap registers (*Clocks and resets*).
     - Slice and top ``reset_lane`` (bench vectors, run by ``scripts/probe_checks.sh``). Seen to fail on the earlier lane (58 mismatches at the slice, 1,329 at the top).
     - trial netlist
   * - 28
     - A slice took a broadcast before its first window
     - A valid broadcast in the take cycle of the eight periods before the first window after ``rst_n`` armed a pulse with n_P = s0 − 8, which cut samples that must pass unchanged and the first window's candidate.
     - Moderate
     - A slice takes a broadcast only once its first window after the first slot strobe has closed, the spine's own condition (*Peak canceller interface*, *Loop timing*).
     - Slice ``early_broadcast`` (bench vectors, run by ``scripts/probe_checks.sh``). Seen to fail on the earlier slice (193 mismatches).
     - trial netlist
   * - 29
     - A status read could return a value that the register never held
     - At the slot boundary that makes a committed bank live, {pending 1, busy 0, live 0} becomes {0, 1, 1} in one ``clk`` cycle. With each bit in its own synchronizer, a ring edge inside their arrival skew captured {0, 0, 0}. The refused and pulse counts, cleared by ``rst_n`` in one step, had the same fault.
     - Moderate
     - The status bits, ``clk_ok`` and the counts cross as one word, and a change of several bits raises a flag around it that makes the ring side keep the last steady word (*Ring to clk crossing*).
     - ``status_skew`` at the end of each level's ``reset_sweep`` in the probe build, with one bit of the word 700 ps late. Seen to fail on the earlier ring node at both levels.
     - trial netlist
   * - 30
     - A write executed at the reset edge could also be counted as dropped
     - A loaded write finishes at the first ``clk`` edge of ``rst_n``, where it executes and its acknowledge leaves with ``clk_ok``'s fall. When the ring side saw ``clk_ok`` a ring edge before the acknowledge, it emptied the queue with the executed head in it and counted it in 0x302.
     - Moderate
     - The ring side empties its queue one ring cycle after it sees ``clk_ok`` fall, so the acknowledge pops the head first (*Ring to clk crossing*).
     - ``write_skew`` at the end of the slice's ``reset_sweep`` in the probe build, with the acknowledge late and then ``clk_ok`` late. Seen to fail on the earlier ring node with the acknowledge late.
     - trial netlist
   * - 31
     - The handed-off SDC could not be read outside the build machine
     - The four mode SDCs, copied unchanged, sourced the sign-off tool's Tcl by its installation path to find the mean clock arrival, so an integrator's STA session failed on the ``source`` or read the views without their port budgets.
     - Moderate
     - The hand-off writes each mode's SDC with every value resolved (*Hand-off views*).
     - The hand-off's check (``scripts/check_handoff_sdc.sh``) reads each view in a fresh STA session with the hand-off views alone and compares its constraints with the flow's reading. Seen to fail on the copied SDCs in ``make script-tests`` (case ``handoff_sdc``); run by ``make handoff`` on slice run 14 and top run 25 in both modes of each level (HANDOFF SDC PASS for all four views).
     - first full pass

Rows 13 to 22 were checked against the RTL, the flow and the runs, and the
specification now carries every fix as built. Rows 15, 16, 18, 19 and 22 were
in it already, and the wording of rows 18, 19 and 22 was sharpened. Row 13's
fix is the retirement of lane entries, not the signed period differences first
proposed. Rows 17, 20 and 21 were added. Row 14 needs no change in the design.
With the output registers of row 25, the sample outputs of top run 17 meet the
370 ps output delay at SS by 39.2 ps at the worst port (top sign-off 5).

As built, a period that begins in the last five cycles of ``rst_n`` costs
antenna 0 of the next period as well, so that period leaves without
``out_first``. The specification states this as the outcome of row 17 and
tells you how to avoid it. The slice run ``reset_stream`` and the top's
``reset_sweep`` drive the stream through the release at all ten offsets of
the grid and check that outcome. The tests of rows 13 and 21 cover their
fixes only as a side effect of runs written for other rows, and no run was
seen to fail on a lane that never retires or on a stream off its grid.

Other cases worked through the specification hold. The loop takes 8 cycles
from the candidate register to the beam register in every slice, as the
netlist simulation of top run 17 with slice run 10 measures. The earliest tap
that a pulse owes reaches P2 five periods after the pulse is armed. The two
entries of a lane never apply to one sample, and the older one is done at P2
before a third pulse arrives. The candidate and broadcast layouts add up to
215 and 200 bits. The 502 pins of the slice's spine-facing edge fit on its
144.72 µm (slice run 10: from 11.7 to 140.2 µm, at least four M4 tracks
apart), and the slices' rows stack with their channels to the top's height of
617.76 µm in a die of 443.232 x 617.760 µm (top run 17). The minimum reset
lengths cover the synchronizers and the handshake.

"""Peak canceller test cases"""

import math

import numpy as np

from cfr_model import (ALL_SLICES, BUSY_WINDOWS, MARGIN, RATIO_LOW, SLOT_SYNC_DELAY, SPINE_NODE, WINDOW_CYCLES,
                       Case, SpecError, broadcast_word, clipping_error, cmul, commit_gap, data_word, error_scale,
                       projection, ring_to_clk_high, ring_to_clk_low, run, scale)

SLOT = 16
MU_ONE = 32768
THRESHOLD = 6000

# reserved beams, cycles per antenna over the 64-element array
BEAMS = {1: [0, 5, 9, 22, 30, 41, 50, 59], 0: [3, 12, 20, 27, 36, 44, 53, 61]}

# reserved tones of the pulse, on a 64-point grid
TONES = {1: [-12, -7, -3, 4, 8, 13, 17, 21], 0: [-15, -10, -6, -1, 3, 9, 14, 19]}


def weight_table(bank, slice_index=0, magnitude=1 / math.sqrt(8)):
    table = []
    for k in range(8):
        antenna = 8 * slice_index + k
        row = []
        for beam in BEAMS[bank]:
            value = magnitude * np.exp(2j * np.pi * antenna * beam / 64)
            row.append((int(round(8192 * value.real)), int(round(8192 * value.imag))))
        table.append(row)
    return table


def kernel_table(bank, peak=1.0):
    # build the pulse from the reserved tones and taper its ends
    n = np.arange(24) - 12
    pulse = sum(np.exp(2j * np.pi * tone * n / 64) for tone in TONES[bank]) / len(TONES[bank])
    taper = 0.6 + 0.4 * np.cos(np.pi * n / 13)
    pulse = pulse * taper * peak
    return [(int(round(4096 * v.real)), int(round(4096 * v.imag))) for v in pulse]


def wide_kernel():
    # taps over the whole 14-bit range, so every radix-4 digit pattern occurs in I and Q
    rng = np.random.default_rng(73)
    taps = [(int(i), int(q)) for i, q in rng.integers(-8192, 8192, (24, 2))]
    taps[11] = (8191, 6144)
    taps[12] = (-8192, 8191)
    taps[13] = (6143, -8192)
    return taps


def common_setup(bank, threshold=THRESHOLD, mu=MU_ONE):
    return {"weights": {bank: weight_table(bank)}, "kernel": {bank: kernel_table(bank)},
            "threshold": {bank: threshold}, "mu": {bank: mu}}


class Builder:
    """A case under construction, with its ring cursor."""

    def __init__(self, name, level, periods, slice_id=0, seed=1):
        self.case = Case(name, level, periods, slice_id)
        self.level = level
        self.node = slice_id if level == "slice" else ALL_SLICES
        self.ring = 8
        self.rng = np.random.default_rng(seed)
        self.description = ""
        self.checks = []
        self.toggles = {}

    # ring traffic

    def targets(self, node):
        """Ring positions of the nodes that take a write to node."""
        if self.level == "slice":
            return [0]
        if node == ALL_SLICES:
            return list(range(1, 9))
        return [0] if node == SPINE_NODE else [node + 1]

    def exec_window(self, ring_cycle, node):
        """clk cycles in which the model lets a write sent in ring_cycle execute."""
        positions = self.targets(node)
        low = ring_to_clk_low(ring_cycle + 3 + min(positions))
        high = ring_to_clk_high(ring_cycle + 3 + max(positions) + 8) + 8
        return low, high

    def count_toggle(self, node):
        for position in self.targets(node):
            self.toggles[position] = self.toggles.get(position, 0) + 1

    def write(self, node, address, data):
        self.count_toggle(node)
        self.ring = self.case.send(self.ring, 0, node, address, data)

    def read(self, node, address):
        self.ring = self.case.send(self.ring, 1, node, address, 0)

    def commit(self, bank, free=False):
        if self.level == "top":
            if free:
                self.case.free_commits.add(len(self.case.packets))
            self.count_toggle(SPINE_NODE)
            self.ring = self.case.send(self.ring, 2, SPINE_NODE, 0, bank)

    def spine_write(self, address, data):
        if self.level == "top":
            self.write(SPINE_NODE, address, data)
        elif address == 0x210:
            self.case.slice_slot_windows = data
        else:
            self.case.slice_mu[address & 1] = data

    def config(self, bank, threshold=THRESHOLD, mu=MU_ONE, weights=None, kernel=None,
               node=None, slot_windows=SLOT, commit=True, memories=True):
        node = self.node if node is None else node
        if slot_windows is not None:
            self.spine_write(0x210, slot_windows)
        self.spine_write(0x200 + bank, mu)
        self.write(node, 0x200 + bank, threshold)
        if memories:
            weights = weight_table(bank) if weights is None else weights
            kernel = kernel_table(bank) if kernel is None else kernel
            for k in range(8):
                for j in range(8):
                    self.write(node, 64 * bank + 8 * k + j, data_word(*weights[k][j]))
            for t, tap in enumerate(kernel):
                self.write(node, 0x100 + 32 * bank + t, data_word(*tap))
        if commit:
            self.commit(bank)

    def wait_clk(self, cycle):
        self.ring = max(self.ring, math.ceil(cycle / RATIO_LOW) + 2)

    def wait_ring(self, count):
        self.ring += count

    def quiet_clk(self):
        # first clk cycle after every packet so far has executed everywhere
        return ring_to_clk_high(self.ring + 3 + 9 + 9) + 8 + MARGIN

    def quiet_period(self, extra=0):
        return math.ceil(self.quiet_clk() / 10) + extra

    # samples and slots

    def stream(self, start, count):
        self.case.stream(start, count)

    def slots(self, first, count, bank=None, banks=None):
        for index in range(count):
            chosen = banks[index] if banks is not None else bank
            self.case.slot(first + SLOT * 8 * index, chosen)
        return first + SLOT * 8 * count

    def noise(self, start, count, sigma, slices=None):
        slices = range(self.case.slices) if slices is None else slices
        for s in slices:
            shape = (count, 8)
            self.case.x_i[start:start + count, s, :] = np.clip(
                np.round(self.rng.normal(0, sigma, shape)), -32768, 32767)
            self.case.x_q[start:start + count, s, :] = np.clip(
                np.round(self.rng.normal(0, sigma, shape)), -32768, 32767)

    def peak(self, period, s, k, magnitude, phase=None):
        phase = self.rng.uniform(0, 2 * np.pi) if phase is None else phase
        self.case.x_i[period, s, k] = max(-32768, min(32767, int(round(magnitude * math.cos(phase)))))
        self.case.x_q[period, s, k] = max(-32768, min(32767, int(round(magnitude * math.sin(phase)))))

    def put(self, period, s, k, value):
        self.case.x_i[period, s, k] = value[0]
        self.case.x_q[period, s, k] = value[1]

    def window_peaks(self, slot_start, windows, low=1.2, high=1.8, threshold=THRESHOLD, slices=None):
        slices = range(self.case.slices) if slices is None else slices
        for w in windows:
            for s in slices:
                period = slot_start + 8 * w + int(self.rng.integers(0, 8))
                k = int(self.rng.integers(0, 8))
                self.peak(period, s, k, threshold * self.rng.uniform(low, high))

    def finish(self):
        # trim the sample arrays to the last stream period plus the pulse tail
        case = self.case
        last = int(np.nonzero(case.valid)[0][-1]) if case.valid.any() else 0
        periods = min(case.periods, last + 40)
        case.periods = periods
        case.x_i = case.x_i[:periods].copy()
        case.x_q = case.x_q[:periods].copy()
        case.valid = case.valid[:periods].copy()
        case.end_cycle = 10 * (last + 1) + case.latency + 60
        case.ring_end = self.ring + 9 + 24
        case.description = self.description
        case.checks = self.checks
        return case


# case definitions

MAX_PERIODS = 2400


def start_builder(name, level, seed, slice_id=5, periods=MAX_PERIODS):
    return Builder(name, level, periods, slice_id=slice_id, seed=seed)


def status_reads(b, nodes, addresses):
    # leave the last write time to be counted before the reads
    b.wait_ring(16)
    for node in nodes:
        for address in addresses:
            b.read(node, address)


def reader(b):
    """Node used for status reads: the slice itself, or slice 3 at the top."""
    return b.node if b.level == "slice" else 3


def build_workload(level):
    b = start_builder("workload", level, 11)
    b.config(1)
    first = b.quiet_period(8)
    b.description = ("Noise on every antenna (sigma A/2.6 per component) and one peak of 1.2A to "
                     "1.8A per slice in every window, two slots of 16 windows with bank 1.")
    b.stream(first - 4, 2 * SLOT * 8 + 8)
    b.noise(first - 4, 2 * SLOT * 8 + 8, THRESHOLD / 2.6)
    b.slots(first, 3, bank=1)
    b.window_peaks(first, range(2 * SLOT))
    b.wait_clk(10 * (first + 2 * SLOT * 8) + 400)
    if level == "top":
        status_reads(b, [SPINE_NODE], [0x304, 0x303, 0x301, 0x302])
    status_reads(b, [reader(b)], [0x300, 0x301, 0x302, 0x303])
    return b.finish()


def build_ring_banks(level):
    b = start_builder("ring_banks", level, 12, periods=4000)
    b.description = ("Slots of 16 windows written over the ring, different weights, kernels and "
                     "thresholds in the two banks (bank 0 with kernel taps over the whole 14-bit range), writes refused in the busy and the live bank and "
                     "counted, commits and status reads across slot boundaries.")
    b.config(1)
    first = b.quiet_period(8)
    slot_cycle = 10 * SLOT * 8

    # slot A with bank 1, bank 0 busy for eight windows
    b.stream(first - 4, SLOT * 8 + 4)
    b.noise(first - 4, SLOT * 8 + 4, THRESHOLD / 2.6)
    b.window_peaks(first, range(SLOT))
    b.wait_clk(10 * first + 60)
    b.read(reader(b), 0x303)
    if level == "top":
        b.read(SPINE_NODE, 0x303)
    b.write(b.node, 0x200, 7000)
    b.spine_write(0x200, 30000)
    b.write(b.node, 0x201, 5000)

    # bank 0 after the busy time, then commit
    b.wait_clk(10 * first + 700)
    b.config(0, threshold=7000, mu=30000, kernel=wide_kernel(), slot_windows=None)
    if level == "top":
        status_reads(b, [SPINE_NODE], [0x303])
    switch_cycle = b.quiet_clk() + 40
    index = math.ceil((switch_cycle - 10 * first) / slot_cycle)
    switch = first + index * SLOT * 8
    slots = [(first + SLOT * 8 * i, 1) for i in range(index)] + [(switch, 0), (switch + SLOT * 8, 0)]

    # last windows of a bank 1 slot with its last legal pulse, then a bank 0 slot
    resume = switch - 4 * 8
    b.stream(resume, 4 * 8 + SLOT * 8 + 4)
    b.noise(resume, 4 * 8, THRESHOLD / 5)
    b.noise(switch, SLOT * 8 + 4, THRESHOLD / 2.6)
    b.window_peaks(switch - SLOT * 8, [SLOT - 4])
    last_legal = switch - 12
    b.peak(last_legal, (b.case.slices - 1) // 2, 6, 2.5 * THRESHOLD)
    b.checks.append(("pulse", last_legal))
    b.window_peaks(switch, range(SLOT), threshold=7000)

    # kernel writes to the old bank while the last pulse's P2 taps read it
    fresh = kernel_table(1, peak=0.8)
    old_bank_writes(b, switch, fresh)
    status_reads(b, [reader(b)], [0x303, 0x301])
    if level == "top":
        status_reads(b, [SPINE_NODE], [0x301, 0x303])

    # bank 1 again with the new pattern
    if level == "top":
        again = commit_after_writes(b, switch + 2 * SLOT * 8)
    else:
        b.wait_ring(16)
        again = first + math.ceil((b.quiet_clk() + 40 - 10 * first) / slot_cycle) * SLOT * 8
    slots += [(p, 0) for p in range(switch + 2 * SLOT * 8, again, SLOT * 8)] + [(again, 1)]
    b.stream(again - 4, SLOT * 8 + 4)
    # 5800 is cut only with slice 7's new threshold of 5500. The winner of window 6
    # sits at offset 2, where the detector corrects it with tap 15 of window 5's pulse.
    plan = {2: (7, 2, 3, 5800 if level == "top" else 9000), 5: (2, 4, 7, 12000), 6: (6, 3, 2, 11000),
            9: (7, 2, 6, 11000)}
    for w, (s, k, o, magnitude) in plan.items():
        b.peak(again + 8 * w + o, s % b.case.slices, k, magnitude, phase=0.7 * w)
        b.checks.append(("pulse", again + 8 * w + o))
    if level == "slice":
        slots.append((again + SLOT * 8, 1))
    else:
        b.wait_clk(10 * again + 100)
        status_reads(b, [7], [0x301, 0x303])
        slots += commit_sweep(b, again + SLOT * 8)
    for period, bank in slots:
        b.case.slot(period, bank)
    # a free commit may change the bank at the last slot, so wait for its busy time
    b.wait_clk(10 * slots[-1][0] + 400 + (BUSY_WINDOWS * WINDOW_CYCLES if level == "top" else 0))
    if level == "top":
        status_reads(b, [SPINE_NODE], [0x304, 0x303])
        status_reads(b, range(8), [0x303])
    status_reads(b, [reader(b)], [0x303, 0x302, 0x301])
    b.description += (" At the change to bank 0 the last legal pulse of the bank 1 slot still reads its "
                      "pattern at P2, while every tap of bank 1's pattern is rewritten from the boundary on: "
                      "the writes are refused while the bank is busy and accepted after it, and a later "
                      "bank 1 slot uses the new pattern.")
    if level == "top":
        b.description += (" Before that slot, four writes to slice 7 are followed 32 ring cycles later by "
                          "the commit, which executes shortly before the boundary, and slice 7's refused "
                          "count is read. Then pairs of slots of four windows, each with a commit to the "
                          "other bank that executes well after the first in_slot, well before it, or "
                          "within a few cycles of it. Where the model cannot tell the boundary, the first "
                          "slot of the pair has no candidate and both outcomes give the same vectors.")
    return b.finish()


def old_bank_writes(b, switch, pattern):
    """Write every tap of bank 1's pattern, highest first, from the change to bank 0 on.
    The model must decide each outcome, so a write either executes inside the busy time
    or after it, never near its edges."""
    strobe = 10 * switch + SLOT_SYNC_DELAY
    busy_end = strobe + BUSY_WINDOWS * WINDOW_CYCLES
    while b.exec_window(b.ring, b.node)[0] - MARGIN <= strobe:
        b.ring += 1
    order = list(range(TAPS_LAST, -1, -1))
    count = 0
    while b.exec_window(b.ring, b.node)[1] + MARGIN < busy_end:
        tap = order[count % len(order)]
        b.write(b.node, 0x120 + tap, data_word(*pattern[tap]))
        count += 1
    if count < 6:
        raise SpecError(f"{b.case.name}: only {count} writes inside the busy time")
    while b.exec_window(b.ring, b.node)[0] - MARGIN <= busy_end:
        b.ring += 1
    for tap in order:
        b.write(b.node, 0x120 + tap, data_word(*pattern[tap]))
    return count


TAPS_LAST = 23
COMMIT_GAP = 32


def commit_after_writes(b, earliest):
    """Four back-to-back writes to slice 7, then the commit of bank 1 COMMIT_GAP ring
    cycles after the last word, placed so that the commit executes shortly before a slot
    boundary. Returns the boundary."""
    weights = weight_table(1, magnitude=0.3)
    writes = [(0x201, 5500), (0x040 + 8 * 2 + 0, data_word(*weights[2][0])),
              (0x040 + 8 * 2 + 3, data_word(*weights[2][3])), (0x120 + 12, data_word(5000, -1200))]
    boundary = earliest
    while True:
        commit_ring = b.ring
        while b.exec_window(commit_ring + 1, SPINE_NODE)[1] + MARGIN < 10 * boundary + 1:
            commit_ring += 1
        writes_ring = commit_ring - COMMIT_GAP - 3 - 12
        if writes_ring >= b.ring + 16:
            break
        boundary += SLOT * 8
    needed = commit_gap(writes_ring + 12, b.targets(7)[0])
    relative = commit_gap(0, b.targets(7)[0], relative=True)
    bare = commit_gap(0, b.targets(7)[0], margin=0, relative=True)
    if needed > COMMIT_GAP:
        raise SpecError(f"{b.case.name}: the model needs {needed} ring cycles before the commit")
    b.checks.append(("commit_gap", (COMMIT_GAP, needed, relative, bare)))
    b.ring = writes_ring
    for address, value in writes:
        b.write(7, address, value)
    b.ring = commit_ring
    b.commit(1)
    return boundary


# commit sweep: slots of four windows, where window 1 offset 4 holds a legal pulse
SWEEP_WINDOWS = 4
SWEEP_PERIODS = 8 * SWEEP_WINDOWS
SWEEP_FREE = 20
# clk cycle of the spine's commit_valid for a commit whose word 0 is in ring cycle r, as
# measured in the top bench at 814 ps and seed 1: SWEEP_EXEC_BASE + r * 10000 / 814
SWEEP_EXEC_BASE = 59.4


def commit_sweep(b, start):
    """Write slot_windows in the quiet end of the last long slot, after the decision on
    its last pulse (window 9), then pairs of short slots. Returns the slots."""
    decided = 10 * (start - SLOT * 8 + 8 * 9 + 7) + 7 + 28
    ring = b.ring
    while b.exec_window(ring + 1, SPINE_NODE)[1] + MARGIN < 10 * start + 1:
        ring += 1
    if b.exec_window(ring, SPINE_NODE)[0] - MARGIN <= decided or ring < b.ring:
        raise SpecError(f"{b.case.name}: no room to write slot_windows")
    b.ring = ring
    b.spine_write(0x210, SWEEP_WINDOWS)
    live = 1
    slots = []
    pairs = 2 + SWEEP_FREE
    b.stream(start - 4, 2 * SWEEP_PERIODS * pairs + SWEEP_PERIODS + 4)
    for pair in range(pairs):
        first_slot = start + SWEEP_PERIODS * (2 * pair + 1)
        register = 10 * first_slot + 1
        bank = 1 - live
        free = pair >= 2
        ring = b.ring
        if pair == 0:
            # well after the in_slot register: the first slot keeps the old bank
            while b.exec_window(ring, SPINE_NODE)[0] - MARGIN <= register:
                ring += 1
        elif pair == 1:
            # well before: the first slot takes the new bank
            while b.exec_window(ring + 1, SPINE_NODE)[1] + MARGIN < register:
                ring += 1
        else:
            ring = round((register - SWEEP_EXEC_BASE) * 814 / 10000)
        if ring < b.ring:
            raise SpecError(f"{b.case.name}: sweep commit {pair} cannot be sent in time")
        b.ring = ring
        b.commit(bank, free=free)
        slots += [(first_slot - SWEEP_PERIODS, live), (first_slot, bank)]
        live = bank

        # one peak between the thresholds, cut only where bank 1 is live
        slice_index = pair % b.case.slices
        later = first_slot + SWEEP_PERIODS + 8 + 4
        b.peak(later, slice_index, pair % 8, 6500, phase=0.4 * pair)
        if not free:
            b.peak(first_slot + 8 + 4, (slice_index + 3) % 8, (pair + 5) % 8, 6500, phase=0.9 * pair)
    slots.append((start + SWEEP_PERIODS * 2 * pairs, live))
    return slots


def build_backtoback(level):
    b = start_builder("backtoback", level, 13)
    b.description = ("Weights of bank 1 sent back to back to every slice, then again back to back to "
                     "slices 2 and 5 alone with their own array phases, then a slot with peaks in "
                     "every slice.")
    b.spine_write(0x210, SLOT)
    b.spine_write(0x201, MU_ONE)
    b.write(ALL_SLICES, 0x201, THRESHOLD)
    b.config(1, slot_windows=None, commit=False)
    for node in (2, 5):
        table = weight_table(1, slice_index=node)
        for k in range(8):
            for j in range(8):
                b.write(node, 64 + 8 * k + j, data_word(*table[k][j]))
        b.read(node, 0x302)
    b.commit(1)
    first = b.quiet_period(8)
    b.stream(first - 4, SLOT * 8 + 8)
    b.noise(first - 4, SLOT * 8 + 8, THRESHOLD / 3)
    b.slots(first, 2, bank=1)
    b.window_peaks(first, range(SLOT), slices=[2, 5])
    b.window_peaks(first, range(0, SLOT, 3), slices=[0, 7], low=1.1, high=1.4)
    b.wait_clk(10 * (first + SLOT * 8) + 400)
    status_reads(b, [2, 5], [0x301, 0x302])
    status_reads(b, [SPINE_NODE], [0x304])
    return b.finish()


def reset_case(name, level, seed, clk=True, ring=False):
    b = start_builder(name, level, seed)
    b.config(1)
    first = b.quiet_period(8)
    slot_cycle = 10 * SLOT * 8
    # assert where no output is due
    rst_assert = 10 * (first + 84) + (b.case.latency + 8) % 10
    rst_release = rst_assert + 730
    descriptions = {
        "reset_clk": "rst_n alone for 730 cycles in the middle of a cutting slot, with writes "
                     "dropped during the reset and counted, 16 periods of pass-through after the "
                     "release, then the bank re-armed without rewriting the weights and kernels.",
        "reset_ring": "ring_rst_n alone for 8 ring cycles while the stream is cut, with the "
                      "refused count read before and after (it is kept).",
        "reset_both": "rst_n in the middle of a cutting slot, a write dropped and counted, then "
                      "ring_rst_n inside the clk reset and released with it, 16 periods of "
                      "pass-through, then the bank re-armed.",
    }
    b.description = descriptions[name]

    # slot A with bank 1 and a refused write
    b.stream(first - 4, 80 if not clk else 96)
    b.noise(first - 4, 80 if not clk else 96, THRESHOLD / 2.6)
    b.window_peaks(first, range(10))
    b.wait_clk(10 * first + 150)
    b.write(b.node, 0x201, 5000)
    status_reads(b, [reader(b)], [0x301])

    if ring and not clk:
        b.case.ring_resets.append((b.ring + 24, b.ring + 32))
        b.toggles = {}
        b.ring += 44
        status_reads(b, [reader(b)], [0x301, 0x302])
        if level == "top":
            status_reads(b, [SPINE_NODE], [0x301, 0x300])
        b.write(b.node, 0x201, 5000)
        status_reads(b, [reader(b)], [0x301, 0x303])
        b.stream(first + 76, 2 * SLOT * 8 - 72)
        b.noise(first + 76, 2 * SLOT * 8 - 72, THRESHOLD / 2.6)
        b.window_peaks(first, range(10, 2 * SLOT))

        # ring resets after odd numbers of writes, while the lanes run
        last = odd_write_resets(b)
        slots = max(3, math.ceil((last / 10 + 40 - first) / (SLOT * 8)) + 1)
        tail = first + 2 * SLOT * 8
        b.stream(tail, (slots - 1) * SLOT * 8 - 2 * SLOT * 8)
        for w in range(0, (slots - 3) * SLOT, 4):
            b.peak(tail + 8 * w + (w * 3) % 8, (w // 2) % b.case.slices, w % 8, THRESHOLD * (1.3 + 0.05 * (w % 7)),
                   phase=0.37 * w)
        b.slots(first, slots, bank=1)
        b.wait_clk(10 * (first + (slots - 1) * SLOT * 8) + 400)
        if level == "top":
            status_reads(b, [SPINE_NODE], [0x304, 0x301])
        status_reads(b, [reader(b)], [0x301, 0x302])
        b.description += (f" Then {RING_ROUNDS} more ring resets of 4 to 6 ring cycles, each after an odd "
                          "number of writes to every node (the request and acknowledge toggles at 1), "
                          f"{RING_SPACING} ring cycles apart so that the ring edge moves across the clk "
                          "period, with the refused counts read between them.")
        return b.finish()

    b.case.rst = (rst_assert, rst_release)
    if ring:
        # a write dropped early in the clk reset, then the ring reset inside it
        b.wait_clk(rst_assert + 80)
        b.write(b.node, 0x201, 5000)
        status_reads(b, [reader(b)], [0x302])
        ring_assert = b.ring + 20
        b.case.ring_resets.append((ring_assert, max(ring_assert + 8, round(rst_release / 12.285))))
    else:
        # writes that reach the nodes during the reset are dropped
        b.wait_clk(rst_assert + 80)
        b.write(b.node, 0x201, 5000)
        if level == "top":
            b.write(SPINE_NODE, 0x201, MU_ONE)
        status_reads(b, [reader(b)], [0x303])

    # after the release
    b.wait_clk(rst_release + 150)
    if ring:
        b.ring = max(b.ring, b.case.ring_resets[-1][1] + 10)
    status_reads(b, [reader(b)], [0x302, 0x301, 0x303])
    if level == "top":
        status_reads(b, [SPINE_NODE], [0x302, 0x303])
    # keep the commit clear of the next in_slot
    start_clk = ring_to_clk_high(b.ring)
    grid = 10 * first + math.ceil((start_clk - 40 - 10 * first) / slot_cycle) * slot_cycle
    if grid <= ring_to_clk_high(b.ring + 4 * 5 + 21) + 80:
        b.wait_clk(grid + 80)
    b.config(1, memories=False)
    restart = (rst_release + 16 + 9) // 10
    next_slot = first + math.ceil((b.quiet_clk() + 40 - 10 * first) / slot_cycle) * SLOT * 8
    count = (next_slot - first) // (SLOT * 8) + 2
    # the slice bench's spine goes back to bank 0 until the new commit
    starts = [first + SLOT * 8 * index for index in range(count)]
    b.slots(first, count, banks=[1 if 10 * p < rst_assert or p >= next_slot else 0 for p in starts])

    # pass-through after the release, then the re-armed bank
    b.stream(restart, 16)
    b.noise(restart, 16, THRESHOLD / 2.6)
    for period in range(restart, restart + 16, 3):
        b.peak(period, period % b.case.slices, period % 8, 2.5 * THRESHOLD)
    resume = next_slot - 16
    end = next_slot + 10 * 8
    b.stream(resume, end - resume)
    b.noise(resume, end - resume, THRESHOLD / 2.6)
    b.window_peaks(next_slot - 16, range(2), low=1.5, high=2.5)
    b.window_peaks(next_slot, range(10))
    b.wait_clk(10 * end + 400)
    status_reads(b, [reader(b)], [0x301, 0x302])
    return b.finish()


RING_ROUNDS = 12
# 74 ring cycles are 909.1 clk cycles at 814 ps, so each round moves the ring edge
# by about a tenth of a clk period
RING_SPACING = 74


def odd_write_resets(b):
    """Ring resets alone, each after an odd number of refused writes to every node.
    Returns the last clk cycle that the rounds use."""
    nodes = [b.node] + ([SPINE_NODE] if b.level == "top" else [])
    positions = sorted({p for node in nodes for p in b.targets(node)})
    hops = 9 if b.level == "top" else 1
    start = b.ring + RING_SPACING
    for round_index in range(RING_ROUNDS):
        assert_at = start + RING_SPACING * round_index
        # one or three writes to a node since the last ring reset
        wanted = 1 if round_index % 2 == 0 else 3
        counts = {node: wanted - b.toggles.get(b.targets(node)[0], 0) % 2 for node in nodes}
        count = max(counts.values())
        packets = sum(counts.values())
        low = ring_to_clk_low(assert_at)
        lead = 4 * packets
        while True:
            last_sent = assert_at - lead + 4 * (packets - 1)
            high = max(b.exec_window(last_sent, node)[1] for node in nodes)
            if high + MARGIN < low and last_sent + 4 + hops + 2 < assert_at:
                break
            lead += 1
        if assert_at - lead < b.ring:
            raise SpecError(f"{b.case.name}: ring reset round {round_index} has no room for its writes")
        b.ring = assert_at - lead
        for repeat in range(count):
            for node in nodes:
                if repeat < counts[node]:
                    b.write(node, 0x201, 5000 + round_index)
        if sorted(b.toggles) != positions or any(toggles % 2 == 0 for toggles in b.toggles.values()):
            raise SpecError(f"{b.case.name}: even toggles before ring reset round {round_index}")
        release = assert_at + 4 + round_index % 3
        b.case.ring_resets.append((assert_at, release))
        b.toggles = {}
        b.ring = release + 9
        if round_index % 4 == 3:
            b.read(reader(b), 0x301)
            if b.level == "top":
                b.read(SPINE_NODE, 0x301)
    return ring_to_clk_high(b.ring)


# slices of each top_bit window in limits: the smaller candidate, then the larger
# Rows 0 to 3 (west slice first), halves 0 and 1 (lower row first), then the centre (south first).
TOP_BIT_PAIRS = [(0, 1), (2, 3), (4, 5), (6, 7), (1, 2), (4, 7), (3, 5)]
# below both samples' magnitudes (46,339.5 and 46,340.9), so that their pulses leave no candidate
TOP_BIT_THRESHOLD = 46000


def top_bit_slot(b, switch, slot_periods):
    """Bank 1 at A = TOP_BIT_THRESHOLD after the bank 0 slot from switch, with the pairs of TOP_BIT_PAIRS."""
    # write the threshold once bank 1's busy time has ended and make bank 1 live again
    b.wait_clk(10 * switch + BUSY_WINDOWS * WINDOW_CYCLES + 100)
    b.write(b.node, 0x201, TOP_BIT_THRESHOLD)
    b.commit(1)
    ready = b.quiet_clk()
    slots = 1
    while 10 * (switch + slots * slot_periods) < ready:
        slots += 1
    # strobes up to switch + slot_periods are in place; add the rest up to the new slot's end
    for extra in range(2, slots + 2):
        b.case.slot(switch + extra * slot_periods)
    start = switch + slots * slot_periods
    b.stream(start, slot_periods)
    # every second window, so that no pulse corrects the next pair
    for index, (smaller, larger) in enumerate(TOP_BIT_PAIRS):
        period = start + 8 * (2 * index + 1) + 4
        b.put(period, smaller, 2, (32767, 32767))
        b.put(period, larger, 5, (-32768, -32768))
        b.checks.append(("winner", (period, larger)))
    return start + slot_periods


def build_limits(level):
    b = start_builder("limits", level, 14)
    b.description = ("Zero background. A bank 0 slot at threshold 0xFFFF with full-scale samples, "
                     "then bank 1 with weights near full scale, a kernel peak of 1.99 and the largest "
                     "step size, so that b, beta, c and the sample path saturate; samples at s = A^2 "
                     "and A^2 + 1; ties in the sorter" + (" and between slices 3 and 6" if level == "top" else "")
                     + "; then bank 0 with A = 0, where the sorter's s >> 16 ranking keeps the "
                     "first eight samples of a window"
                     + ("; then bank 1 again at A = 46000, in a slot where every second window holds "
                        "two candidates of s >> 16 = 0x7FFE (32767 in I and Q) and 0x8000 (-32768 in both), "
                        "the larger on the second input of each row station, each half station and the "
                        "centre in turn, so that the top bit of the magnitude field decides the winner."
                        if level == "top" else "."))
    rng = np.random.default_rng(41)
    strong = [[(int(round(8110 * math.cos(a))), int(round(8110 * math.sin(a))))
               for a in rng.uniform(0, 2 * np.pi, 8)] for _ in range(8)]
    pulse = [(max(-8191, min(8191, 2 * i)), max(-8191, min(8191, 2 * q))) for i, q in kernel_table(1)]
    pulse[12] = (8151, 0)
    b.config(1, threshold=5000, mu=65535, weights=strong, kernel=pulse, commit=False)
    first = b.quiet_period(8)
    slot_periods = SLOT * 8
    s_count = b.case.slices

    # bank 0 slot at the reset threshold, commit bank 1 for the next slot
    zero = first
    b.wait_clk(10 * zero + 100)
    b.commit(1)
    one = zero + slot_periods
    b.stream(zero, slot_periods)
    for w in range(1, SLOT - 1, 2):
        for s in range(s_count):
            b.put(zero + 8 * w + 4, s, (w + s) % 8, (-32768, -32768))
            b.put(zero + 8 * w + 5, s, (w + s + 1) % 8, (32767, 32767))
    stream_end = one + 2 * slot_periods

    # bank 1 edge cases
    b.stream(one, 2 * slot_periods)
    g = [one + 8 * w for w in range(2 * SLOT)]
    for s in range(s_count):
        b.put(g[1] + 5, s, 2, (3000, 4000))
        b.put(g[2] + 5, s, 3, (1, 5000))
        b.put(g[4] + 4, s, 1, (-32768, -32768))
        for k in range(8):
            b.put(g[4] + 5, s, k, (32767 if k % 2 else -32768, -32768 if k % 3 else 32767))
            b.put(g[4] + 3, s, k, (-32768 if k % 2 else 32767, 32767))
        values = [(6000, 8000), (-8000, 6000), (10000, 0), (0, -10000), (-6000, -8000),
                  (8000, -6000), (6000, -8000), (-10000, 0), (0, 10000), (8000, 6000)]
        for index, value in enumerate(values):
            b.put(g[7] + 1 + index // 8 * 4, s, index % 8, value)
        b.put(g[10] + 6, s, 4, (9000, 0))
        b.put(g[10] + 7, s, 5, (9000, 1))
    if level == "top":
        # equal magnitude field in slices 3 and 6, slice 3 wins
        b.put(g[16 + 1] + 5, 3, 6, (12000, 0))
        b.put(g[16 + 1] + 4, 6, 1, (12000, 3))
        b.put(g[16 + 3] + 5, 3, 6, (12000, 0))
        b.put(g[16 + 3] + 4, 6, 1, (12020, 0))
    for w in (16 + 6, 16 + 9, 16 + 12):
        for s in range(s_count):
            b.put(g[w] + 4, s, (w + s) % 8, (20000, -20000))

    # full-scale samples in the first period at P1 after arming
    for w in (4, 16 + 6, 16 + 9, 16 + 12):
        for s in range(s_count):
            for k in range(8):
                b.put(g[w] + 15, s, k, (32767 if k % 2 else -32768, -32768 if k % 4 < 2 else 32767))

    # bank 0 with A = 0 after the busy time
    b.wait_clk(10 * one + 700)
    weights0 = weight_table(0)
    b.config(0, threshold=0, mu=MU_ONE, weights=weights0, slot_windows=None)
    switch_cycle = b.quiet_clk() + 40
    index = math.ceil((switch_cycle - 10 * one) / (10 * slot_periods))
    switch = one + index * slot_periods
    banks = [1] * index + [0, 0]
    if level == "slice":
        b.case.slot(zero, 0)
    else:
        b.case.slot(zero)
    b.slots(one, index + 2, banks=banks)
    b.stream(switch, slot_periods)
    # the sorter ranks by s >> 16, so the smallest sample is placed first in its window
    for s in range(s_count):
        b.put(switch + 8, s, 0, (1, 0))
    for w in range(4, SLOT - 1, 3):
        for s in range(s_count):
            b.put(switch + 8 * w + 4, s, (w + s) % 8, (256, 0) if w < 9 else (-256, 1))
    end = switch + slot_periods
    if level == "top":
        end = top_bit_slot(b, switch, slot_periods)
    b.wait_clk(10 * end + 400)
    status_reads(b, [reader(b)], [0x303, 0x301])
    return b.finish()


def build_peak_sign(level):
    b = start_builder("peak_sign", level, 15)
    b.description = ("Zero background and one isolated peak of 1.2A to 3A at a random phase on every "
                     "antenna, 13 periods apart, with weights of 1/sqrt(8), a unit kernel peak and "
                     "a step size of 1, so that every output peak falls to A within 1% of A.")
    windows = 128
    b.config(1, slot_windows=windows)
    first = b.quiet_period(8)
    antennas = [(s, k) for s in range(b.case.slices) for k in range(8)]
    if level == "slice":
        antennas = antennas * 3
    order = b.rng.permutation(len(antennas))
    start = first + 16
    peaks = []
    for index, position in enumerate(order):
        s, k = antennas[position]
        period = start + 13 * index
        magnitude = THRESHOLD * b.rng.uniform(1.2, 3.0)
        b.peak(period, s, k, magnitude)
        peaks.append((period, s, k))
    end = start + 13 * len(antennas) + 24
    if end > first + 8 * windows - 16:
        raise SpecError("peak_sign: slot too short")
    b.stream(first - 4, end - first + 4)
    b.slots(first, 1, bank=1)
    b.case.slot(first + 8 * windows, 1)
    b.checks.append(("peak_sign", peaks))
    b.wait_clk(10 * end + 400)
    if level == "top":
        status_reads(b, [SPINE_NODE], [0x304])
    return b.finish()


def build_tag_wrap(level):
    b = start_builder("tag_wrap", level, 16)
    b.description = ("Peaks in the last period of a window (offset 7) every second window, so each "
                     "lane takes a pulse every 32 periods, the length of the delay line and of the "
                     "window tag; some peaks at offset 0; noise at A/4.")
    b.config(1)
    first = b.quiet_period(8)
    count = 2 * SLOT * 8
    b.stream(first - 4, count + 8)
    b.noise(first - 4, count + 8, THRESHOLD / 4)
    b.slots(first, 3, bank=1)
    for slot in range(2):
        base = first + slot * SLOT * 8
        for w in range(1, SLOT - 2, 2):
            s = int(b.rng.integers(0, b.case.slices))
            b.peak(base + 8 * w + 7, s, int(b.rng.integers(0, 8)), THRESHOLD * b.rng.uniform(1.4, 2.0))
        for w in range(4, SLOT - 2, 4):
            s = int(b.rng.integers(0, b.case.slices))
            b.peak(base + 8 * w, s, int(b.rng.integers(0, 8)), THRESHOLD * b.rng.uniform(1.1, 1.3))
    b.wait_clk(10 * (first + count) + 400)
    return b.finish()


def build_kmiss(level):
    b = start_builder("kmiss", level, 17)
    b.description = ("A peak of 3A at offset 7 of a window, and in the next window eight samples of "
                     "1.02A to 1.1A at periods 3 to 6 and one of 0.5A at period 0 whose phase is "
                     "opposite to the first pulse's tap; the pulse raises it to about 1.4A, above "
                     "the kept eight, and the detector misses it. Repeated in three windows.")
    b.config(1)
    first = b.quiet_period(8)
    count = SLOT * 8
    b.stream(first - 4, count + 8)
    b.noise(first - 4, count + 8, THRESHOLD / 10)
    b.slots(first, 2 + KMISS_ORDER_SLOTS, bank=1)

    # picking order after the misses
    b.stream(first + count, KMISS_ORDER_SLOTS * SLOT * 8 + 8)
    rank_events(b, first + count, KMISS_ORDER_SLOTS)
    b.description += (" Then two slots of eight samples of equal s >> 16 in every second window, "
                      "so that the picking order alone decides the candidate.")
    probe = []
    for w in (2, 6, 10):
        g = first + 8 * w
        antenna = (w // 2) % 8
        b.peak(g + 7, 0, antenna, 3.0 * THRESHOLD, phase=0.3 * w)
        for index in range(8):
            b.peak(g + 8 + 3 + index // 3, 0, (antenna + 1 + index) % 8,
                   THRESHOLD * (1.02 + 0.01 * index))
        probe.append((g + 8, antenna, g + 7))
    b.checks.append(("kmiss", probe))
    b.wait_clk(10 * (first + count + KMISS_ORDER_SLOTS * SLOT * 8) + 400)
    return b, probe


def finish_kmiss(level):
    b, probe = build_kmiss(level)
    case = b.case
    # place the probe samples against the first pulse's taps
    trial = b.finish()
    result = run(trial, stats=True)
    for period, antenna, peak_period in probe:
        pulse = next(p for p in result.pulses if p["peak"] == peak_period)
        tap_i, tap_q = pulse["taps"][0]
        t = period - pulse["peak"] + 12
        d = complex(int(tap_i[t, antenna]), int(tap_q[t, antenna]))
        value = -0.5 * THRESHOLD * d / abs(d)
        case.x_i[period, 0, antenna] = int(round(value.real))
        case.x_q[period, 0, antenna] = int(round(value.imag))
    return case


def orthogonal_weights(magnitude=1 / math.sqrt(8)):
    # rows of a DFT, so a pulse lands on the winner's antenna alone
    table = []
    for k in range(8):
        row = []
        for j in range(8):
            value = magnitude * np.exp(2j * np.pi * k * j / 8)
            row.append((int(round(8192 * value.real)), int(round(8192 * value.imag))))
        table.append(row)
    return table


RERANK_TAIL = 0.6
RERANK_PAIRS = 8


def build_rerank(level):
    b = start_builder("rerank", level, 24)
    b.description = ("Zero background, weights with orthogonal rows and a kernel whose taps 13 to 19 "
                     "are 0.6. A peak of 5A at offset 7 of a window, and in the next window a sample "
                     "of 1.3A at offset 0 on antenna 0 followed by one to seven larger samples on the "
                     "peak's antenna that the pulse lowers below A. With no larger sample, antenna 0 "
                     "is the peak's antenna and the pulse's tap takes the sample to 1.3A. That sample "
                     "wins after the correction from each place of the kept eight in turn.")
    kernel = [(0, 0)] * 24
    kernel[12] = (4096, 0)
    for t in range(13, 20):
        kernel[t] = (int(round(4096 * RERANK_TAIL)), 0)
    b.config(1, weights=orthogonal_weights(), kernel=kernel)
    first = b.quiet_period(8)
    slots = RERANK_PAIRS // 4
    b.stream(first - 4, slots * SLOT * 8 + 8)
    b.slots(first, slots + 1, bank=1)
    pairs = []
    for pair in range(RERANK_PAIRS):
        g = first + (pair // 4) * SLOT * 8 + 8 * (1 + 4 * (pair % 4))
        antenna = 1 + (pair - 1) % 7 if pair else 0
        b.peak(g + 7, 0, antenna, 5.0 * THRESHOLD, phase=0.4 * pair)
        b.peak(g + 8, 0, 0, 1.3 * THRESHOLD, phase=1.1 * pair)
        pairs.append((g + 7, antenna, pair))
    b.wait_clk(10 * (first + slots * SLOT * 8) + 400)
    return b, pairs


def finish_rerank(level):
    b, pairs = build_rerank(level)
    case = b.case
    trial = b.finish()
    result = run(trial)

    # place the larger samples on the first pulse's taps, each left 0.25A off them
    for peak_period, antenna, count in pairs:
        pulse = next(p for p in result.pulses if p["peak"] == peak_period)
        tap_i, tap_q = pulse["taps"][0]
        if count == 0:
            # alone in the kept eight, the winner shares the peak's antenna and its tap
            winner = 1.3 * THRESHOLD * np.exp(1j * 2.0)
            case.x_i[peak_period + 1, 0, 0] = int(tap_i[13, 0]) + int(round(winner.real))
            case.x_q[peak_period + 1, 0, 0] = int(tap_q[13, 0]) + int(round(winner.imag))
        for index in range(count):
            period = peak_period + 1 + index
            t = period - peak_period + 12
            residue = 0.25 * THRESHOLD * np.exp(1j * (0.7 * index + count))
            case.x_i[period, 0, antenna] = int(tap_i[t, antenna]) + int(round(residue.real))
            case.x_q[period, 0, antenna] = int(tap_q[t, antenna]) + int(round(residue.imag))
        case.checks.append(("pulse", peak_period + 1))
    return case


LOW_THRESHOLD = 19
LOW_EVENTS = 8
LOW_PER_SLOT = 7


def full_scale_weights(seed):
    rng = np.random.default_rng(seed)
    return [[(int(round(8110 * math.cos(a))), int(round(8110 * math.sin(a))))
             for a in rng.uniform(0, 2 * np.pi, 8)] for _ in range(8)]


def low_beams(y_i, y_q, h, row):
    """Beam coefficients of many winners at once, for the scales h."""
    g = 65536 - h
    e_i = (y_i * g + 32768) >> 16
    e_q = (y_q * g + 32768) >> 16
    parts = []
    for w_i, w_q in row:
        parts.append(np.clip((w_i * e_i + w_q * e_q + 32768) >> 16, -2048, 2047))
        parts.append(np.clip((w_i * e_q - w_q * e_i + 32768) >> 16, -2048, 2047))
    return np.stack(parts)


def step_winners(threshold, row, direction):
    """Every winner below 128 whose beam coefficients change when h is one unit larger
    (direction 1) or smaller (-1)."""
    span = np.arange(-127, 128, dtype=np.int64)
    y_i, y_q = [a.ravel() for a in np.meshgrid(span, span)]
    s = y_i * y_i + y_q * y_q
    keep = (s > threshold * threshold) & (s < 1 << 14)
    y_i, y_q, s = y_i[keep], y_q[keep], s[keep]
    scales = {value: error_scale(value, threshold) for value in np.unique(s).tolist()}
    h = np.array([scales[value] for value in s.tolist()], dtype=np.int64)
    moved = np.clip(h + direction, 0, 65535)
    changed = (low_beams(y_i, y_q, h, row) != low_beams(y_i, y_q, moved, row)).any(axis=0)
    return list(zip(y_i[changed].tolist(), y_q[changed].tolist()))


def build_low_threshold(level):
    b = start_builder("low_threshold", level, 25)
    b.description = (f"Zero background, a threshold of {LOW_THRESHOLD} (binary {LOW_THRESHOLD:b}) and "
                     f"weights near full scale. Every slice in turn has {LOW_EVENTS} winners below 128 "
                     "at offset 0, where the "
                     "normalizing shift is 9 to 11 and the low bits of A r1 reach h. Each winner is "
                     "chosen so that h one unit larger (half of them) or one unit smaller (the other "
                     "half) would change a beam coefficient. Kernel taps 20 to 23 are zero, so the "
                     "windows between winners stay below the threshold.")
    weights = full_scale_weights(43)
    kernel = kernel_table(1)[:20] + [(0, 0)] * 4
    b.config(1, threshold=LOW_THRESHOLD, weights=weights, kernel=kernel)
    first = b.quiet_period(8)
    events = 8 * LOW_EVENTS
    slots = math.ceil(events / LOW_PER_SLOT)
    b.stream(first - 4, slots * SLOT * 8 + 8)
    b.slots(first, slots + 1, bank=1)

    # place one winner in every second window, the slices in turn
    choices = {}
    for event in range(events):
        slot, index = divmod(event, LOW_PER_SLOT)
        s = event % 8
        round_index = event // 8
        k = (round_index + 3 * s) % 8
        direction = 1 if round_index % 2 == 0 else -1
        if (k, direction) not in choices:
            choices[(k, direction)] = step_winners(LOW_THRESHOLD, weights[k], direction)
        pool = choices[(k, direction)]
        period = first + slot * SLOT * 8 + 8 * (2 + 2 * index)
        b.put(period, s, k, pool[int(b.rng.integers(0, len(pool)))])
        b.checks.append(("pulse", period))
    b.wait_clk(10 * (first + slots * SLOT * 8) + 400)
    status_reads(b, [SPINE_NODE], [0x304])
    return b.finish()


def build_lane_reuse(level):
    b = start_builder("lane_reuse", level, 18)
    b.description = ("Zero background. Large peaks in every window at offsets that meet the lane rule exactly "
                     "(gaps of 24 periods take the lane, 23 do not), with a refused winner beside a "
                     "smaller peak in another slice, then a slot with a peak in every window.")
    b.config(1)
    first = b.quiet_period(8)
    count = 2 * SLOT * 8
    b.stream(first - 4, count + 8)
    b.slots(first, 3, bank=1)
    offsets = {1: 7, 2: 0, 3: 3, 4: 7, 5: 0, 6: 6, 7: 6, 8: 0, 9: 0, 10: 7, 11: 0, 12: 4, 13: 2, 14: 4}
    for w, o in offsets.items():
        s = w % b.case.slices
        b.peak(first + 8 * w + o, s, w % 8, THRESHOLD * 2.0)
        if b.case.slices > 1:
            b.peak(first + 8 * w + (o + 3) % 8, (s + 3) % 8, (w + 2) % 8, THRESHOLD * 1.3)
    b.window_peaks(first + SLOT * 8, range(SLOT), low=1.3, high=2.0)
    b.wait_clk(10 * (first + count) + 400)
    status_reads(b, [SPINE_NODE] if level == "top" else [reader(b)], [0x304 if level == "top" else 0x303])
    return b.finish()


def build_slot_edge(level):
    b = start_builder("slot_edge", level, 19, periods=3600)
    b.description = ("Zero background. Peaks in the first two and last two windows of three slots at the offsets where "
                     "the slot rule changes (window 1 offsets 3 and 4, window 14 offsets 4 and 5), "
                     "with peaks in other slices in the refused windows.")
    b.config(1)
    first = b.quiet_period(8)
    count = 3 * SLOT * 8
    b.stream(first - 4, count + 8)
    b.slots(first, 4, bank=1)
    plans = [
        {0: 6, 1: 3, 14: 4, 15: 2},
        {0: 7, 1: 4, 13: 5, 14: 5, 15: 0},
        {0: 0, 1: 4, 6: 2, 14: 4, 15: 7},
    ]
    for slot, plan in enumerate(plans):
        base = first + slot * SLOT * 8
        for w, o in plan.items():
            s = (w + slot) % b.case.slices
            b.peak(base + 8 * w + o, s, (w + 3 * slot) % 8, THRESHOLD * 2.2)
            if b.case.slices > 1:
                b.peak(base + 8 * w + 4, (s + 5) % 8, w % 8, THRESHOLD * 1.2)
    if level == "top":
        # samples of equal rank in one slice at a time after the edge slots, with b_j near
        # a rounding step in the imaginary parts and then in either part
        b.stream(first + count, 2 * ORDER_SLOTS * SLOT * 8 + 8)
        b.slots(first + count + SLOT * 8, 2 * ORDER_SLOTS, bank=1)
        rank_events(b, first + count, ORDER_SLOTS, parts=(1,))
        rank_events(b, first + count + ORDER_SLOTS * SLOT * 8, ORDER_SLOTS, parts=(0, 1))
        count += 2 * ORDER_SLOTS * SLOT * 8
        b.description += (" Then slots in which one slice at a time holds eight samples of equal "
                          "s >> 16, so that the picking order alone decides the winner (pairs with "
                          "equal s and pairs whose later sample is larger).")
    b.wait_clk(10 * (first + count) + 400)
    status_reads(b, [SPINE_NODE], [0x304])
    return b.finish()


# picking order of the detector

ORDER_SLOTS = 9
KMISS_ORDER_SLOTS = 2
ORDER_SPLIT = 40000
ORDER_TRIALS = 2000


def point_in(rng, low, high):
    """A sample at a random phase with low <= I^2 + Q^2 <= high."""
    while True:
        phase = rng.uniform(0, 2 * np.pi)
        radius = math.sqrt((low + high) / 2)
        i_part = int(round(radius * math.cos(phase)))
        rest_low = low - i_part * i_part
        rest_high = high - i_part * i_part
        if rest_high < 0:
            continue
        q_low = math.isqrt(max(rest_low, 0) - 1) + 1 if rest_low > 0 else 0
        q_high = math.isqrt(rest_high)
        if q_low <= q_high:
            q_part = q_low if math.sin(phase) >= 0 else -q_low
            return (i_part, q_part)


def rounding_margin(y, weights_row, parts):
    """Distances of the chosen parts of b_j (0 real, 1 imaginary) from a rounding step,
    smallest first."""
    e = clipping_error(y, THRESHOLD)
    distances = []
    for w in weights_row:
        product = cmul((w[0], -w[1]), e)
        for part in parts:
            residue = (product[part] + 32768) & 0xFFFF
            distances.append(min(residue, 65536 - residue))
    return sorted(distances)


def rank_events(b, start, slots, parts=(1,)):
    """Every second window from 2 to 14 of each slot gives one slice eight samples at
    offset 0 in one bucket of s >> 16. Scenario p of pair m = p >> 1 puts the largest s
    on both samples of the pair (p even, the earlier must win) or on the later one alone,
    so the winner is always antenna p."""
    rng = np.random.default_rng(61)
    weights = weight_table(1)
    event = 0
    for slot in range(slots):
        for w in range(2, SLOT - 1, 2):
            s = event % b.case.slices
            scenario = (event // b.case.slices + s) % 8
            pair = scenario >> 1
            bucket = int(rng.integers(7000, 12000)) << 16
            values = [point_in(rng, bucket, bucket + ORDER_SPLIT) for _ in range(8)]

            # choose a winner whose b_j sit close to a rounding step, so that a low bit of
            # the projection's sums changes the pulse
            best = None
            for _ in range(ORDER_TRIALS):
                top = point_in(rng, bucket + ORDER_SPLIT + 1, bucket + 65535)
                winner = (-top[1], top[0]) if scenario % 2 == 0 else top
                margin = sum(rounding_margin(winner, weights[scenario], parts)[:4])
                if best is None or margin < best[0]:
                    best = (margin, top)
            top = best[1]
            values[2 * pair + 1] = top
            if scenario % 2 == 0:
                values[2 * pair] = (-top[1], top[0])
            period = start + slot * SLOT * 8 + 8 * w
            for k in range(8):
                b.put(period, s, k, values[k])
            event += 1


# rst_n while a lane applies P1 taps, and a broadcast before the first window

def tail_kernel():
    # taps 20 to 23 are the P1 taps of a pulse at offset 7
    kernel = kernel_table(1, peak=1.5)
    kernel[20:24] = [(3300, -2400), (-2900, 2700), (3800, 1500), (-2500, -3200)]
    return kernel


# window: offset, before the reset and after it
LANE_BEFORE = {2: 2, 3: 7}
LANE_AFTER = {1: 5, 5: 6, 9: 7, 13: 6}


def build_reset_lane(level):
    b = start_builder("reset_lane", level, 26)
    if level == "slice":
        rewritten = "the threshold is written again, a slot strobe makes bank 1 live"
    else:
        rewritten = "the threshold, step size and slot_windows are written again and bank 1 committed"
    b.description = ("Background at A/5 and bank 1 with kernel taps 20 to 23 of about 1.0. Peaks at "
                     "window 2 offset 2 (lane 0) and window 3 offset 7 (lane 1), then rst_n for 64 "
                     f"cycles from {10 + (b.case.latency + 8) % 10} cycles after the lane 1 pulse is "
                     "armed, while it still owes P1 taps 21 to 23. After the release "
                     f"{rewritten} without rewriting the weights and kernels, a few peaks pass uncut, "
                     "and the new slot has peaks 31 to 33 periods apart at "
                     "offsets 5 to 7, which go to lane 0 and apply P1 taps.")
    b.config(1, kernel=tail_kernel())
    first = b.quiet_period(8)
    slices = b.case.slices
    b.case.slot(first, 1)
    arm = first + 8 * 3 + 15
    count = arm + 7 - (first - 4)
    b.stream(first - 4, count)
    b.noise(first - 4, count, THRESHOLD / 5)

    # two pulses, the second armed on lane 1 just ahead of the reset
    for w, o in LANE_BEFORE.items():
        period = first + 8 * w + o
        b.peak(period, (3 * w) % slices, (2 * w) % 8, 1.5 * THRESHOLD, phase=0.9 * w)
        b.checks.append(("pulse", period))
    rst_assert = 10 * arm + 10 + (b.case.latency + 8) % 10
    rst_release = rst_assert + 64
    b.case.rst = (rst_assert, rst_release)

    # status after the release, then bank 1 again
    b.wait_clk(rst_release + 150)
    status_reads(b, [reader(b)], [0x303, 0x301])
    if level == "top":
        status_reads(b, [SPINE_NODE], [0x304, 0x303])
    b.config(1, memories=False)
    restart = (rst_release + 16 + 9) // 10
    start = b.quiet_period(8)
    b.case.slot(start, 1)
    b.case.slot(start + SLOT * 8, 1)

    # pass-through ahead of the new slot, then pulses with P1 taps
    count = start + SLOT * 8 + 8 - restart
    b.stream(restart, count)
    b.noise(restart, count, THRESHOLD / 5)
    for period in range(restart + 2, start - 4, 7):
        b.peak(period, period % slices, period % 8, 2.5 * THRESHOLD)
    for w, o in LANE_AFTER.items():
        period = start + 8 * w + o
        b.peak(period, (w + 1) % slices, (3 * w) % 8, 1.5 * THRESHOLD, phase=0.6 * w)
        b.checks.append(("pulse", period))
    b.wait_clk(10 * (start + SLOT * 8) + 400)
    if level == "top":
        status_reads(b, [SPINE_NODE], [0x304])
    status_reads(b, [reader(b)], [0x301, 0x302])
    return b, first, start


def finish_reset_lane(level):
    b, first, start = build_reset_lane(level)
    case = b.finish()
    result = run(case)

    # check the lanes that the case is built on
    pulses = {pulse["peak"]: pulse for pulse in result.pulses}
    held = pulses.get(first + 8 * 3 + LANE_BEFORE[3])
    if held is None or held["lane"] != 1 or not 10 * held["arm"] < case.rst[0] < 10 * (held["peak"] + 11):
        raise SpecError(f"{case.name}: no lane 1 pulse with P1 taps due at the reset")
    after = [pulses[p] for p in sorted(pulses) if p >= start]
    if not after or after[0]["lane"] != 0:
        raise SpecError(f"{case.name}: the first pulse after the reset is not on lane 0")
    return case


def build_early_broadcast(level):
    b = start_builder("early_broadcast", level, 27)
    b.description = ("Background at A/5 from 24 periods before the first slot strobe, with a peak of "
                     "2A at period s0 - 10. A valid broadcast (lane 0, offset 0, large beta) is on beam "
                     "in cycle 2 of period s0 + 3, the take cycle of periods s0 - 8 to s0 - 1, which "
                     "are no window, so the slice ignores it and those samples pass unchanged. The "
                     "first window has a winner of 1.3A at offset 1, which tap 21 of that pulse would "
                     "have moved. Later windows have pulses.")
    if level != "slice":
        raise SpecError("early_broadcast: the top drives no beam port")
    b.config(1, kernel=tail_kernel())
    first = b.quiet_period(8)
    s0 = first + 24
    count = 24 + SLOT * 8 + 8
    b.stream(first, count)
    b.noise(first, count, THRESHOLD / 5)
    b.case.slot(s0, 1)
    b.case.slot(s0 + SLOT * 8, 1)

    # a broadcast like a winner of about 2.1A on antenna 2
    betas = scale(projection((12000, 4000), THRESHOLD, weight_table(1)[2]), MU_ONE)
    b.case.stray_beams.append((10 * (s0 + 3) + 2, broadcast_word(1, 1, 1, 0, 0, betas)))
    b.peak(s0 - 10, 0, 2, 2.0 * THRESHOLD, phase=0.3)
    b.peak(s0 + 1, 0, 2, 1.3 * THRESHOLD, phase=1.9)
    for w, o in {2: 3, 5: 6, 9: 1, 12: 5}.items():
        period = s0 + 8 * w + o
        b.peak(period, 0, (5 * w) % 8, 1.5 * THRESHOLD, phase=0.7 * w)
        b.checks.append(("pulse", period))
    b.wait_clk(10 * (s0 + SLOT * 8) + 400)
    status_reads(b, [reader(b)], [0x303])
    return b.finish()


SLICE_RUNS = ["workload", "ring_banks", "reset_clk", "reset_ring", "reset_both", "limits",
              "peak_sign", "tag_wrap", "kmiss", "rerank", "reset_lane", "early_broadcast"]
TOP_RUNS = ["workload", "ring_banks", "backtoback", "reset_clk", "reset_ring", "reset_both",
            "limits", "peak_sign", "lane_reuse", "slot_edge", "low_threshold", "reset_lane"]


def build(name, level):
    if name == "workload":
        return build_workload(level)
    if name == "ring_banks":
        return build_ring_banks(level)
    if name == "backtoback":
        return build_backtoback(level)
    if name == "reset_clk":
        return reset_case(name, level, 21, clk=True, ring=False)
    if name == "reset_ring":
        return reset_case(name, level, 22, clk=False, ring=True)
    if name == "reset_both":
        return reset_case(name, level, 23, clk=True, ring=True)
    if name == "limits":
        return build_limits(level)
    if name == "peak_sign":
        return build_peak_sign(level)
    if name == "tag_wrap":
        return build_tag_wrap(level)
    if name == "kmiss":
        return finish_kmiss(level)
    if name == "rerank":
        return finish_rerank(level)
    if name == "low_threshold":
        return build_low_threshold(level)
    if name == "lane_reuse":
        return build_lane_reuse(level)
    if name == "slot_edge":
        return build_slot_edge(level)
    if name == "reset_lane":
        return finish_reset_lane(level)
    if name == "early_broadcast":
        return build_early_broadcast(level)
    raise ValueError(name)


# self-checks

def peak_errors(case, result):
    """Output magnitude minus A at every designed isolated peak."""
    peaks = dict(case.checks)["peak_sign"]
    errors = []
    for period, s, k in peaks:
        before = math.hypot(int(case.x_i[period, s, k]), int(case.x_q[period, s, k]))
        after = math.hypot(int(result.out_i[period, s, k]), int(result.out_q[period, s, k]))
        errors.append((before, after - THRESHOLD))
    return errors


PEAK_TOLERANCE = THRESHOLD // 100


def check_peak_sign(case, result):
    errors = peak_errors(case, result)
    worst = max(abs(e) for _, e in errors)
    return worst <= PEAK_TOLERANCE, worst, len(errors)


def pulse_sum(case, result):
    """Sum of every armed pulse's taps, on the same grid as the samples."""
    total_i = np.zeros_like(case.x_i)
    total_q = np.zeros_like(case.x_q)
    for pulse in result.pulses:
        for t in range(24):
            n = pulse["peak"] - 12 + t
            if 0 <= n < case.periods:
                for s in range(case.slices):
                    total_i[n, s, :] += pulse["taps"][s][0][t]
                    total_q[n, s, :] += pulse["taps"][s][1][t]
    return total_i, total_q


def check_pulse_sum(case, result):
    total_i, total_q = pulse_sum(case, result)
    mask = result.out_valid
    diff_i = (case.x_i - result.out_i)[mask]
    diff_q = (case.x_q - result.out_q)[mask]
    clean = (np.abs(case.x_i - total_i) < 32768) & (np.abs(case.x_q - total_q) < 32768)
    clean = clean[mask]
    bad = ((diff_i != total_i[mask]) | (diff_q != total_q[mask])) & clean
    return int(bad.sum()) == 0, int(bad.sum()), int(clean.size - clean.sum())


def selfcheck():
    failures = 0
    print("selfcheck: isolated peaks fall to A")
    for level in ("slice", "top"):
        case = build_peak_sign(level)
        ok, worst, count = check_peak_sign(case, run(case))
        print(f"  {level}: {count} peaks, worst | |out| - A | = {worst:.1f} (limit {PEAK_TOLERANCE})"
              f" {'PASS' if ok else 'FAIL'}")
        failures += not ok
        bad_ok, bad_worst, _ = check_peak_sign(case, run(case, sign=-1))
        print(f"  {level}: same check with the correction added, worst {bad_worst:.1f}, "
              f"{'caught' if not bad_ok else 'NOT CAUGHT'}")
        failures += bad_ok

    print("selfcheck: output minus input equals the sum of pulses")
    for level in ("slice", "top"):
        for name in ("workload", "tag_wrap" if level == "slice" else "lane_reuse"):
            case = build(name, level)
            ok, bad, saturated = check_pulse_sum(case, run(case))
            print(f"  {level} {name}: {bad} samples differ, {saturated} saturated samples left out "
                  f"{'PASS' if ok else 'FAIL'}")
            failures += not ok
        case = build("workload", level)
        bad_ok, bad, _ = check_pulse_sum(case, run(case, skip_p2=True))
        print(f"  {level} workload with the owed taps dropped: {bad} samples differ, "
              f"{'caught' if not bad_ok else 'NOT CAUGHT'}")
        failures += bad_ok
    print("selfcheck:", "PASS" if failures == 0 else f"FAIL ({failures})")
    return 1 if failures else 0


# workload statistics

def statistics_case(windows, per_slice, seed=7):
    periods = 8 * windows + 48
    case = Case("statistics", "top", periods)
    b = Builder("statistics", "top", 1)
    b.case = case
    b.rng = np.random.default_rng(seed)
    first = 8
    b.stream(first - 4, 8 * windows + 8)
    b.noise(first - 4, 8 * windows + 8, THRESHOLD / 2.6)
    b.window_peaks(first, range(windows))
    case.slot(first)
    setup = common_setup(1)
    setup["slot_windows"] = 7680
    setup["commit"] = 1
    if per_slice:
        setup["slice_weights"] = {1: [weight_table(1, s) for s in range(8)]}
    case.preload = setup
    return case, first


def magnitude_figures(i_values, q_values):
    magnitude = np.hypot(i_values.astype(float), q_values.astype(float))
    rms = math.sqrt(float(np.mean(magnitude ** 2)))
    return {
        "above": float(np.mean(magnitude > THRESHOLD)),
        "max": float(magnitude.max()) / THRESHOLD,
        "p999": float(np.quantile(magnitude, 0.999)) / THRESHOLD,
        "papr": 20 * math.log10(float(magnitude.max()) / rms),
    }


def statistics(windows):
    """Detector misses and peak reduction on the workload, two weight sets."""
    tables = []
    for per_slice in (False, True):
        case, first = statistics_case(windows, per_slice)
        label = "per-slice array phases" if per_slice else "same weights in every slice"
        print(f"statistics: top, {windows} windows, {label}, A = {THRESHOLD}, mu = 1.0, seed 7",
              flush=True)
        result = run(case, stats=True)
        valid = result.out_valid.copy()
        valid[:first] = False
        valid[first + 8 * windows:] = False
        before = magnitude_figures(case.x_i[valid], case.x_q[valid])
        after = magnitude_figures(result.out_i[valid], result.out_q[valid])
        cut_before = []
        cut_after = []
        for pulse in result.pulses:
            n = pulse["peak"]
            s = pulse["slice"]
            k = pulse["antenna"]
            cut_before.append(math.hypot(int(case.x_i[n, s, k]), int(case.x_q[n, s, k])) / THRESHOLD)
            cut_after.append(math.hypot(int(result.out_i[n, s, k]), int(result.out_q[n, s, k])) / THRESHOLD)
        periods = 8 * windows
        eligible = result.cut_windows
        figures = [
            ("slice_windows", result.slice_windows),
            ("slice_windows_with_candidate", eligible),
            ("kmiss", result.kmiss),
            ("kmiss_rate", result.kmiss / max(eligible, 1)),
            ("kmiss_rate_bound_95", 3.0 / max(eligible, 1) if result.kmiss == 0 else float("nan")),
            ("pulses", len(result.pulses)),
            ("pulses_per_kperiod", 1000 * len(result.pulses) / periods),
            ("refused_no_lane", result.refused_lane),
            ("refused_slot_edge", result.refused_straddle),
            ("cut_peak_in_over_A", float(np.mean(cut_before))),
            ("cut_peak_out_over_A", float(np.mean(cut_after))),
            ("above_A_in", before["above"]),
            ("above_A_out", after["above"]),
            ("max_over_A_in", before["max"]),
            ("max_over_A_out", after["max"]),
            ("p999_over_A_in", before["p999"]),
            ("p999_over_A_out", after["p999"]),
            ("papr_db_in", before["papr"]),
            ("papr_db_out", after["papr"]),
        ]
        tag = "per_slice" if per_slice else "common"
        for name, value in figures:
            text = f"{value:.5f}" if isinstance(value, float) else str(value)
            print(f"FIGURE {tag} {name} {text}")
        tables.append((label, figures))
    return tables

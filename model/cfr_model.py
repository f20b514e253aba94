#!/usr/bin/env python3
"""Peak canceller reference model"""

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import heapq
import math
import sys

import numpy as np

K_KEPT = 8
LANES = 2
DELAY = 32
LATENCY_SLICE = 10 * DELAY + 4
# one register stage beside the top's sample outputs
LATENCY_TOP = LATENCY_SLICE + 1
TAPS = 24
CANDIDATE_DELAY = 28
BEAM_DELAY = 35
SLOT_SYNC_DELAY = 3
BUSY_WINDOWS = 8
WINDOW_CYCLES = 80
RESET_WINDOWS = 7680

# ring timing assumptions, clk cycles per ring cycle
RATIO_LOW = 12.27
RATIO_HIGH = 12.30
MARGIN = 16
SPINE_NODE = 8
ALL_SLICES = 15


# integer arithmetic

def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return low if x < low else high if x > high else x


def sat_array(x, n):
    return np.clip(x, -(1 << (n - 1)), (1 << (n - 1)) - 1)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def error_scale(s, threshold):
    """Scale h of the clipping error for a winner with s = I^2 + Q^2."""
    z = 32 - s.bit_length()
    k = z >> 1
    m = s << (2 * k)
    i = m >> 25
    r0 = math.isqrt((1 << 36) // (2 * i + 1))
    q = (r0 * r0) >> 14
    u = (q * (m >> 16)) >> 16
    v = 3 * (1 << 14) - u
    r1 = (r0 * v) >> 15
    return min(65535, (threshold * r1 * (1 << k)) >> 14)


def clipping_error(y, threshold):
    """Clipping error e of winner y."""
    g = 65536 - error_scale(y[0] * y[0] + y[1] * y[1], threshold)
    return (rnd(y[0] * g, 16), rnd(y[1] * g, 16))


def projection(y, threshold, weights_row):
    """Beam coefficients of winner y at one antenna."""
    e = clipping_error(y, threshold)
    beams = []
    for w in weights_row:
        p = cmul((w[0], -w[1]), e)
        beams.append((sat(rnd(p[0], 16), 12), sat(rnd(p[1], 16), 12)))
    return beams


def scale(beams, mu):
    return [(sat(rnd(b[0] * mu, 15), 12), sat(rnd(b[1] * mu, 15), 12)) for b in beams]


def beam_multiply(weights, betas):
    """c[k] of one slice from its 8x8 weights and the broadcast betas."""
    coef = []
    for k in range(8):
        acc_i = 0
        acc_q = 0
        for j in range(8):
            p = cmul(weights[k][j], betas[j])
            acc_i += p[0]
            acc_q += p[1]
        coef.append((sat(rnd(acc_i, 10), 16), sat(rnd(acc_q, 10), 16)))
    return coef


def pulse_taps(coef, pattern):
    """Taps d[t, k] (I, Q) as int64 arrays of shape (24, 8)."""
    c = np.array(coef, dtype=np.int64)
    p = np.array(pattern, dtype=np.int64)
    tap_i = rnd(np.outer(p[:, 0], c[:, 0]) - np.outer(p[:, 1], c[:, 1]), 12)
    tap_q = rnd(np.outer(p[:, 0], c[:, 1]) + np.outer(p[:, 1], c[:, 0]), 12)
    return tap_i, tap_q


# bit layouts

def pack_pair(value, bits):
    mask = (1 << bits) - 1
    return ((value[0] & mask) << bits) | (value[1] & mask)


def candidate_word(valid, bank, tag, offset, magnitude, beams):
    word = 0
    for j, b in enumerate(beams):
        word |= pack_pair(b, 12) << (24 * j)
    word |= (magnitude & 0xFFFF) << 192
    word |= (offset & 7) << 208
    word |= (tag & 3) << 211
    word |= (bank & 1) << 213
    word |= (valid & 1) << 214
    return word


def broadcast_word(valid, bank, tag, offset, lane, betas):
    word = 0
    for j, b in enumerate(betas):
        word |= pack_pair(b, 12) << (24 * j)
    word |= (lane & 3) << 192
    word |= (offset & 7) << 194
    word |= (tag & 1) << 197
    word |= (bank & 1) << 198
    word |= (valid & 1) << 199
    return word


def data_word(i_part, q_part, bits=14):
    return pack_pair((i_part, q_part), bits)


def sample_word(value):
    return pack_pair(value, 16)


# ring timing

def ring_to_clk_low(ring_cycle):
    return math.floor(ring_cycle * RATIO_LOW)


def ring_to_clk_high(ring_cycle):
    return math.ceil((ring_cycle + 1) * RATIO_HIGH)


class SpecError(Exception):
    pass


class Case:
    """Everything a run needs: samples, slots, ring traffic and resets."""

    def __init__(self, name, level, periods, slice_id=0):
        self.name = name
        self.level = level
        self.slices = 8 if level == "top" else 1
        self.slice_id = slice_id
        self.periods = periods
        shape = (periods, self.slices, 8)
        self.x_i = np.zeros(shape, dtype=np.int64)
        self.x_q = np.zeros(shape, dtype=np.int64)
        self.valid = np.zeros(periods, dtype=bool)
        self.slots = []
        self.slice_banks = {}
        self.slice_mu = [0, 0]
        self.slice_slot_windows = RESET_WINDOWS
        self.packets = []
        self.latency = LATENCY_TOP if level == "top" else LATENCY_SLICE
        self.rst = None
        self.ring_resets = []
        self.free_commits = set()
        self.end_cycle = 10 * periods + self.latency + 40
        self.ring_end = None
        self.description = ""
        self.checks = []
        self.preload = None
        # slice only: broadcasts on beam before the first take cycle, which the slice ignores
        self.stray_beams = []

    def stream(self, start_period, count):
        self.valid[start_period:start_period + count] = True

    def slot(self, period, bank=None):
        self.slots.append(period)
        if bank is not None:
            self.slice_banks[period] = bank

    def send(self, ring_cycle, op, node, address=0, data=0):
        word0 = ((op & 3) << 14) | ((node & 15) << 10)
        words = [word0, address & 0xFFFF, (data >> 16) & 0xFFFF, data & 0xFFFF]
        self.packets.append((ring_cycle, words))
        return ring_cycle + 4


class SliceState:
    def __init__(self):
        self.weights = [None, None]
        self.kernel = [None, None]
        self.reset_clk()
        self.reset_ring()

    # the refused count is on the clk side, the dropped count on the ring side
    def reset_clk(self):
        self.threshold = [0xFFFF, 0xFFFF]
        self.live = 0
        self.busy_until = -1
        self.refused = 0

    def reset_ring(self):
        self.dropped = 0


class SpineState:
    def __init__(self):
        self.reset_clk()
        self.reset_ring()

    def reset_clk(self):
        self.mu = [0, 0]
        self.slot_windows = RESET_WINDOWS
        self.live = 0
        self.busy_until = -1
        self.pending = None
        self.pulse_count = 0
        self.lanes = [None] * LANES
        self.refused = 0

    def reset_ring(self):
        self.dropped = 0


class Result:
    def __init__(self):
        self.out_i = None
        self.out_q = None
        self.out_valid = None
        self.candidates = []
        self.broadcasts = []
        self.ring_out = []
        self.slot_sync = []
        self.pulses = []
        self.windows = 0
        self.slice_windows = 0
        self.cut_windows = 0
        self.kmiss = 0
        self.kmiss_windows = []
        self.refused_straddle = 0
        self.refused_lane = 0
        self.refused_writes = []
        self.dropped_writes = []
        self.stray_beams = []


class Simulator:
    """Period-level simulation of one case, mapped to cycles by the loop timing."""

    def __init__(self, case, stats=False):
        self.case = case
        self.stats = stats
        self.res = Result()
        self.slice_ids = list(range(8)) if case.level == "top" else [case.slice_id]
        self.nodes = ([SPINE_NODE] + self.slice_ids) if case.level == "top" else [case.slice_id]
        self.slice_state = {node: SliceState() for node in self.slice_ids}
        self.spine = SpineState()
        self.acc1 = [np.zeros_like(case.x_i) for _ in range(2)]
        self.acc2 = [np.zeros_like(case.x_i) for _ in range(2)]
        self.events = []
        self.sequence = 0
        self.marks = {node: [] for node in self.nodes}
        self.ring_checks = []
        self.prev_pulse = {}
        self.slot_bank = 0
        self.slot_periods = sorted(case.slots)
        self.sign = 1
        self.skip_p2 = False
        self.commit_side = "early"
        self.free_outcomes = []
        self.prepare_segments()
        self.preload()

    def preload(self):
        # model-only start state for the statistics and self-checks
        setup = self.case.preload
        if not setup:
            return
        for node in self.slice_ids:
            state = self.slice_state[node]
            for bank in (0, 1):
                if bank in setup.get("weights", {}):
                    state.weights[bank] = [list(row) for row in setup["weights"][bank]]
                if bank in setup.get("slice_weights", {}):
                    state.weights[bank] = [list(row) for row in setup["slice_weights"][bank][node]]
                if bank in setup.get("kernel", {}):
                    state.kernel[bank] = list(setup["kernel"][bank])
                if bank in setup.get("threshold", {}):
                    state.threshold[bank] = setup["threshold"][bank]
        for bank, mu in setup.get("mu", {}).items():
            self.spine.mu[bank] = mu
            self.case.slice_mu[bank] = mu
        if "slot_windows" in setup:
            self.spine.slot_windows = setup["slot_windows"]
            self.case.slice_slot_windows = setup["slot_windows"]
        if "commit" in setup:
            self.spine.pending = setup["commit"]

    # helpers

    def push(self, cycle, priority, kind, payload):
        self.sequence += 1
        heapq.heappush(self.events, (cycle, priority, self.sequence, kind, payload))

    def mark(self, node, cycle, kind, owner=None):
        self.marks[node].append((cycle, kind, owner))

    def in_reset(self, cycle):
        rst = self.case.rst
        return rst is not None and rst[0] <= cycle < rst[1]

    def state(self, node):
        return self.spine if node == SPINE_NODE else self.slice_state[node]

    def prepare_segments(self):
        case = self.case
        periods = case.periods
        cycles = 10 * np.arange(periods)
        self.accepted = case.valid.copy()
        self.output_ok = np.ones(periods, dtype=bool)
        self.segment_start = np.zeros(periods, dtype=np.int64)
        self.segment_end = np.full(periods, periods, dtype=np.int64)
        rst = case.rst
        if rst is None:
            return
        assert_cycle, release_cycle = rst
        latency = case.latency
        free = ((latency + 8) % 10, (latency + 9) % 10)
        if assert_cycle % 10 not in free:
            raise SpecError(f"{case.name}: reset asserted in cycle {assert_cycle}, where an output is due")
        if release_cycle - assert_cycle < 64:
            raise SpecError(f"{case.name}: reset shorter than 64 cycles")
        inside = (cycles + 9 >= assert_cycle) & (cycles < release_cycle + 16)
        self.accepted &= ~inside
        self.output_ok &= ~((cycles < assert_cycle) & (cycles + 7 + latency >= assert_cycle))
        after = cycles >= release_cycle
        self.segment_start[after] = (release_cycle + 9) // 10
        self.segment_end[~after] = (assert_cycle + 9) // 10

    # detector, projection and spine for one window

    def close_window(self, slot_period, w, bank, g):
        case = self.case
        res = self.res
        rst = case.rst
        close_cycle = 10 * (g + 7) + 7
        cand_cycle = close_cycle + CANDIDATE_DELAY
        beam_cycle = close_cycle + BEAM_DELAY
        lost = False
        if rst is not None and close_cycle < rst[0]:
            for event in (cand_cycle, beam_cycle):
                if abs(rst[0] - event) <= 3:
                    raise SpecError(f"{case.name}: reset within 3 cycles of a loop event at {event}")
            lost = rst[0] <= beam_cycle
        res.windows += 1
        prev = self.prev_pulse.get((slot_period, w - 1))
        candidates = []
        for s, node in enumerate(self.slice_ids):
            candidate = self.detect(s, node, g, bank, prev, w)
            candidates.append(candidate)
            if candidate is not None and not (rst is not None and close_cycle < rst[0] <= cand_cycle):
                res.candidates.append((cand_cycle, node, candidate["word"]))
                res.cut_windows += 1
        valid = [c for c in candidates if c is not None]
        if lost or not valid:
            return
        winner = max(valid, key=lambda c: (c["magnitude"], -c["slice"]))
        offset = winner["offset"]
        slot_windows = self.spine.slot_windows if case.level == "top" else case.slice_slot_windows
        if 8 * w + offset - 12 < 0 or 8 * w + offset + 11 > 8 * slot_windows - 1:
            res.refused_straddle += 1
            return
        lane = None
        for number in range(LANES):
            last = self.spine.lanes[number]
            if last is None or winner["peak"] - last >= 24:
                lane = number
                break
        if lane is None:
            res.refused_lane += 1
            return
        mu = self.spine.mu[bank] if case.level == "top" else case.slice_mu[bank]
        betas = scale(winner["beams"], mu)
        self.spine.lanes[lane] = winner["peak"]
        self.spine.pulse_count = (self.spine.pulse_count + 1) & 0xFF
        if case.level == "top":
            self.mark(SPINE_NODE, beam_cycle - 4, "pulses")
        res.broadcasts.append((beam_cycle, broadcast_word(1, bank, w & 1, offset, lane, betas)))
        taps = []
        for node in self.slice_ids:
            state = self.slice_state[node]
            weights = complete(state.weights[bank], f"{case.name}: weights of bank {bank}, slice {node}")
            kernel = complete(state.kernel[bank], f"{case.name}: kernel of bank {bank}, slice {node}")
            taps.append(pulse_taps(beam_multiply(weights, betas), kernel))
        pulse = {"peak": winner["peak"], "arm": g + 15, "taps": taps, "lane": lane, "bank": bank,
                 "slice": winner["slice"], "antenna": winner["antenna"], "cycle": beam_cycle,
                 "window": (slot_period, w), "betas": betas}
        res.pulses.append(pulse)
        self.prev_pulse[(slot_period, w)] = pulse
        self.apply(pulse, g)

    def apply(self, pulse, g):
        low = self.segment_start[g]
        high = self.segment_end[g]
        for t in range(TAPS):
            n = pulse["peak"] - 12 + t
            if n < low or n >= high:
                continue
            target = self.acc1 if n >= pulse["arm"] else self.acc2
            if self.skip_p2 and n < pulse["arm"]:
                continue
            for s in range(len(self.slice_ids)):
                tap_i, tap_q = pulse["taps"][s]
                target[0][n, s, :] += self.sign * tap_i[t]
                target[1][n, s, :] += self.sign * tap_q[t]

    def detect(self, s, node, g, bank, prev, w):
        case = self.case
        res = self.res
        rows = [n for n in range(g, min(g + 8, case.periods)) if self.accepted[n]]
        if not rows:
            return None
        res.slice_windows += 1
        y_i = sat_array(case.x_i[rows, s, :] - self.acc1[0][rows, s, :], 16)
        y_q = sat_array(case.x_q[rows, s, :] - self.acc1[1][rows, s, :], 16)
        entries = []
        for row, n in enumerate(rows):
            for k in range(8):
                yi = int(y_i[row, k])
                yq = int(y_q[row, k])
                entries.append((n, k, yi, yq, (yi * yi + yq * yq) >> 16))
        order = sorted(range(len(entries)), key=lambda e: -entries[e][4])
        kept = order[:K_KEPT]
        threshold = self.slice_state[node].threshold[bank]
        limit = threshold * threshold

        def corrected(entry):
            n, k, yi, yq, _ = entry
            if prev is not None:
                t = n - prev["peak"] + 12
                if 0 <= t < TAPS and prev["arm"] > n:
                    tap_i, tap_q = prev["taps"][s]
                    return (sat(yi - self.sign * int(tap_i[t, k]), 16),
                            sat(yq - self.sign * int(tap_q[t, k]), 16))
            return yi, yq

        def best_of(indices):
            best = None
            for index in sorted(indices):
                y = corrected(entries[index])
                value = y[0] * y[0] + y[1] * y[1]
                if best is None or value > best[0]:
                    best = (value, index, y)
            return best

        best = best_of(kept)
        if self.stats:
            overall = best_of(range(len(entries)))
            if overall[0] > limit and overall[1] not in kept:
                res.kmiss += 1
                res.kmiss_windows.append((node, g, entries[overall[1]][:2]))
        value, index, y = best
        if value <= limit:
            return None
        n, k = entries[index][:2]
        weights = complete(self.slice_state[node].weights[bank],
                           f"{case.name}: weights of bank {bank}, slice {node}")
        beams = projection(y, threshold, weights[k])
        return {"slice": node, "bank": bank, "offset": n - g, "magnitude": value >> 16,
                "beams": beams, "antenna": k, "peak": n,
                "word": candidate_word(1, bank, w & 3, n - g, value >> 16, beams)}

    # ring

    def register_value(self, node, address, cycle):
        state = self.state(node)
        if address == 0x300:
            return node
        if address == 0x301:
            return state.refused & 0xFF
        if address == 0x302:
            return state.dropped & 0xFF
        if address == 0x303:
            value = state.live | (int(cycle < state.busy_until) << 1) | (int(self.in_reset(cycle)) << 2)
            if node == SPINE_NODE and state.pending is not None:
                value |= 8
            return value
        if address == 0x304 and node == SPINE_NODE:
            return state.pulse_count
        return 0

    @staticmethod
    def bank_of(node, address):
        if node == SPINE_NODE:
            return address & 1 if address in (0x200, 0x201) else None
        if address < 0x080:
            return (address >> 6) & 1
        if 0x100 <= address <= 0x117 or 0x120 <= address <= 0x137:
            return (address >> 5) & 1
        if address in (0x200, 0x201):
            return address & 1
        return None

    def execute(self, node, op, address, data, cycle, number):
        state = self.state(node)
        if op == 2:
            self.spine.pending = data & 1
            self.mark(node, cycle, "pending", number)
            return
        bank = self.bank_of(node, address)
        if bank is not None and (bank == state.live or cycle < state.busy_until):
            state.refused += 1
            self.mark(node, cycle, "refused", number)
            self.res.refused_writes.append((number, node))
            return
        if node == SPINE_NODE:
            if bank is not None:
                state.mu[bank] = data & 0xFFFF
            elif address == 0x210:
                state.slot_windows = data & 0x1FFF
            return
        value = (sign_extend(data >> 14, 14), sign_extend(data, 14))
        if address < 0x080:
            if state.weights[bank] is None:
                state.weights[bank] = [[None] * 8 for _ in range(8)]
            state.weights[bank][(address >> 3) & 7][address & 7] = value
        elif bank is not None and address >= 0x100 and address < 0x200:
            if state.kernel[bank] is None:
                state.kernel[bank] = [None] * TAPS
            state.kernel[bank][address & 0x1F] = value
        elif bank is not None:
            state.threshold[bank] = data & 0xFFFF

    def packet(self, number, ring_cycle, words):
        case = self.case
        rst = case.rst
        record = [ring_cycle, list(words)]
        self.res.ring_out.append(record)
        op = words[0] >> 14
        node_field = (words[0] >> 10) & 15
        address = words[1]
        data = (words[2] << 16) | words[3]
        for position, node in enumerate(self.nodes):
            if op == 1 and node_field == node:
                read_ring = ring_cycle + 1 + position
                low = ring_to_clk_low(read_ring - 5)
                high = ring_to_clk_high(read_ring + 1)
                self.ring_checks.append(("read", node, low, high, number, address))
                self.push((low + high) // 2, 2, "read", (record, node, address))
                return
            if op == 0:
                names = node_field == node or (node_field == ALL_SLICES and node != SPINE_NODE)
            elif op == 2:
                names = node_field == node and node == SPINE_NODE
            else:
                names = False
            if not names:
                continue
            arrive = ring_cycle + 3 + position
            seen_low = ring_to_clk_low(arrive)
            seen_high = ring_to_clk_high(arrive)
            exec_low = seen_low
            exec_high = ring_to_clk_high(arrive + 8) + 8
            if rst is not None:
                seen_assert = rst[0] + math.ceil(4 * RATIO_HIGH)
                seen_release = rst[1] + math.ceil(6 * RATIO_HIGH) + 4
                if seen_low >= seen_assert + MARGIN and seen_high <= rst[1] - MARGIN:
                    self.state(node).dropped += 1
                    self.mark(node, seen_high, "dropped", number)
                    self.res.dropped_writes.append((number, node))
                    continue
                if not (exec_high < rst[0] - MARGIN or seen_low > seen_release + MARGIN):
                    raise SpecError(f"{case.name}: packet {number} too close to the clk reset")
            for ring_assert, ring_release in case.ring_resets:
                if exec_high + MARGIN >= ring_to_clk_low(ring_assert) and seen_low <= ring_to_clk_high(ring_release):
                    raise SpecError(f"{case.name}: packet {number} crosses to clk during a ring reset")
            if op == 2 and number in case.free_commits:
                self.free_commit(node, op, address, data, number, exec_low, exec_high)
                continue
            self.ring_checks.append(("commit" if op == 2 else "write", node, exec_low, exec_high, number,
                                     address))
            self.push((exec_low + exec_high) // 2, 2, "exec", (node, op, address, data, number))

    def free_commit(self, node, op, address, data, number, low, high):
        # A commit that may execute on either side of an in_slot register is
        # placed just before it (early) or in that cycle (late), and the
        # generator checks that both give the same vectors.
        near = [10 * period + 1 for period in self.slot_periods
                if low - MARGIN <= 10 * period + 1 <= high + MARGIN]
        if len(near) > 1:
            raise SpecError(f"{self.case.name}: free commit {number} spans two slot boundaries")
        if near:
            # the slot event stands at 10p for the register in 10p + 1
            cycle = near[0] - 2 if self.commit_side == "early" else near[0]
            self.free_outcomes.append((number, near[0]))
        else:
            cycle = (low + high) // 2
        self.mark(node, low, "pending", number)
        self.mark(node, high, "pending", number)
        self.push(cycle, 2, "exec", (node, op, address, data, number))

    def read(self, record, node, address, cycle):
        node_field = (record[1][0] >> 10) & 15
        record[1] = [(3 << 14) | (node_field << 10), address, 0, self.register_value(node, address, cycle)]

    # slots

    def slot(self, index, period, cycle):
        case = self.case
        rst = case.rst
        if rst is not None and rst[0] - 100 <= cycle <= rst[1] + 100:
            if rst[0] + MARGIN <= cycle <= rst[1] - MARGIN:
                return
            raise SpecError(f"{case.name}: in_slot at {cycle} too close to a reset edge")
        if case.level == "top":
            spine = self.spine
            if spine.pending is not None:
                if spine.pending != spine.live:
                    spine.busy_until = cycle + 1 + BUSY_WINDOWS * WINDOW_CYCLES
                    self.mark(SPINE_NODE, spine.busy_until, "status")
                spine.live = spine.pending
                spine.pending = None
                self.mark(SPINE_NODE, cycle + 1, "status")
            bank = spine.live
        else:
            bank = case.slice_banks.get(period, self.slot_bank)
        self.slot_bank = bank
        strobe = cycle + SLOT_SYNC_DELAY
        self.res.slot_sync.append((strobe, bank))
        for node in self.slice_ids:
            state = self.slice_state[node]
            if state.live != bank:
                state.busy_until = strobe + BUSY_WINDOWS * WINDOW_CYCLES
                self.mark(node, state.busy_until, "status")
                self.mark(node, strobe, "status")
            state.live = bank
        end = self.slot_periods[index + 1] if index + 1 < len(self.slot_periods) else case.periods
        w = 0
        while period + 8 * w + 8 <= end:
            g = period + 8 * w
            close = 10 * (g + 7) + 7
            if rst is not None and cycle < rst[0] <= close:
                break
            self.push(close, 4, "window", (period, w, bank, g))
            w += 1

    # main loop

    def run(self):
        case = self.case
        res = self.res
        for index, period in enumerate(self.slot_periods):
            self.push(10 * period, 1, "slot", (index, period))
        if case.rst is not None:
            self.push(case.rst[0], 0, "rst_assert", None)
            for node in self.nodes:
                self.mark(node, case.rst[0], "status")
                self.mark(node, case.rst[1] + 3, "status")
                self.mark(node, case.rst[0], "refused")
        for ring_assert, ring_release in case.ring_resets:
            low = ring_to_clk_low(ring_assert)
            high = ring_to_clk_high(ring_release + 4)
            self.push(low, 0, "ring_rst", None)
            for node in self.nodes:
                self.mark(node, low, "dropped")
                self.mark(node, high, "dropped")
        for number, (ring_cycle, words) in enumerate(case.packets):
            self.push(ring_to_clk_low(ring_cycle), 3, "packet", (number, ring_cycle, list(words)))

        while self.events:
            cycle, _, _, kind, payload = heapq.heappop(self.events)
            if kind == "rst_assert":
                for state in self.slice_state.values():
                    state.reset_clk()
                self.spine.reset_clk()
                self.slot_bank = 0
            elif kind == "ring_rst":
                for node in self.nodes:
                    self.state(node).reset_ring()
            elif kind == "slot":
                self.slot(payload[0], payload[1], cycle)
            elif kind == "window":
                self.close_window(*payload)
            elif kind == "packet":
                self.packet(*payload)
            elif kind == "exec":
                node, op, address, data, number = payload
                self.execute(node, op, address, data, cycle, number)
            elif kind == "read":
                self.read(*payload, cycle)

        y1_i = sat_array(case.x_i - self.acc1[0], 16)
        y1_q = sat_array(case.x_q - self.acc1[1], 16)
        res.y1_i = y1_i
        res.y1_q = y1_q
        res.out_i = sat_array(y1_i - self.acc2[0], 16)
        res.out_q = sat_array(y1_q - self.acc2[1], 16)
        res.accepted = self.accepted
        res.out_valid = self.accepted & self.output_ok
        res.hops = 9 if case.level == "top" else 1
        if case.level == "top":
            res.mu_end = list(self.spine.mu)
            res.slot_windows_end = self.spine.slot_windows
        else:
            res.mu_end = list(case.slice_mu)
            res.slot_windows_end = case.slice_slot_windows
        self.prove_margins()
        self.check_stray_beams()
        return res

    def check_stray_beams(self):
        case = self.case
        if not case.stray_beams:
            return
        if case.level != "slice" or not self.slot_periods:
            raise SpecError(f"{case.name}: stray broadcasts need a slice case with a slot")
        # the first window after the first slot strobe has the first take cycle
        first_take = 10 * (self.slot_periods[0] + 7) + 7 + BEAM_DELAY
        for cycle, _ in case.stray_beams:
            if cycle >= first_take:
                raise SpecError(f"{case.name}: stray broadcast at {cycle}, not before the first take cycle "
                                f"{first_take}")
        self.res.stray_beams = list(case.stray_beams)

    def prove_margins(self):
        case = self.case
        in_slot_register = [10 * period + 1 for period in self.slot_periods]
        relevant = {0x301: ("refused",), 0x302: ("dropped",),
                    0x303: ("status", "pending"), 0x304: ("pulses", "status")}
        for kind, node, low, high, number, address in self.ring_checks:
            if kind == "commit":
                times = [(c, "in_slot") for c in in_slot_register]
            elif kind == "write":
                times = [(c, what) for c, what, owner in self.marks[node] if what == "status"]
            else:
                kinds = relevant.get(address, ())
                times = [(c, what) for c, what, owner in self.marks[node]
                         if owner != number and what in kinds]
            for cycle, what in times:
                if low - MARGIN <= cycle <= high + MARGIN:
                    raise SpecError(f"{case.name}: packet {number} ({kind} at node {node}, clk {low} to "
                                    f"{high}) meets a {what} change at cycle {cycle}")
        for assert_ring, release_ring in case.ring_resets:
            if release_ring - assert_ring < 4:
                raise SpecError(f"{case.name}: ring reset shorter than 4 ring cycles")
            for number, (ring_cycle, _) in enumerate(case.packets):
                last = ring_cycle + 4 + len(self.nodes)
                if not (last + 2 < assert_ring or ring_cycle > release_ring + 8):
                    raise SpecError(f"{case.name}: packet {number} meets the ring reset at {assert_ring}")


def complete(table, what):
    if table is None:
        raise SpecError(f"{what} never written")
    for row in table:
        if row is None or (isinstance(row, list) and any(v is None for v in row)):
            raise SpecError(f"{what} partly written")
    return table


def run(case, stats=False, sign=1, skip_p2=False, commit_side="early"):
    simulator = Simulator(case, stats)
    simulator.sign = sign
    simulator.skip_p2 = skip_p2
    simulator.commit_side = commit_side
    result = simulator.run()
    result.free_outcomes = simulator.free_outcomes
    return result


def commit_gap(ring_cycle, position, margin=MARGIN, relative=False):
    """Fewest ring cycles from the last word of a write, sent with word 0 in ring_cycle to
    the node at ring position, to word 0 of a commit to the spine, for which the model
    proves that the write executes first. relative counts the ratio's spread over the
    interval alone instead of from edge 0."""
    base = 0 if relative else ring_cycle
    write_high = ring_to_clk_high(base + 3 + position + 8) + 8
    gap = 0
    while ring_to_clk_low(base + 3 + gap + 3) <= write_high + margin:
        gap += 1
    return gap


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def main():
    parser = argparse.ArgumentParser(description="peak canceller reference model")
    parser.add_argument("--stats", action="store_true", help="workload statistics")
    parser.add_argument("--selfcheck", action="store_true", help="model self-checks")
    parser.add_argument("--windows", type=int, default=2000)
    args = parser.parse_args()
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import cases
    status = 0
    if args.selfcheck or not args.stats:
        status |= cases.selfcheck()
    if args.stats:
        cases.statistics(args.windows)
    return status


if __name__ == "__main__":
    sys.exit(main())

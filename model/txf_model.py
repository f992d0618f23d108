"""Bit-exact reference model of the transmit filter."""

import numpy as np

TAPS = 48
PHASES = 4
DRAIN_SLOTS = 52
MAX_BURST = 1024
NUM_SETS = 20
NUM_ZONES = 20
NUM_COEF_SLOTS = 21
WORDS_PER_SET = 12
HB1_COEF = (10090, -2546, 837, -206, 17)
HB2_COEF = (9562, -1447, 77)
FARROW_RECIP = 103564
LMS_DELAY = 8
CAPTURE_PAIRS = 1024
IDENTITY_ZONE = (16384, 0, 0, 16384, 0, 0)

# TX_CTRL write window in core_clk edges after the APB setup edge: releases from the first
# number on see the new value, releases up to the second still see the old one
TX_CTRL_SEEN = 5
TX_CTRL_UNSEEN = 3


def slot_cycles(lanes):
    return 192 // lanes


def burst_samples(length, lanes):
    return (length + DRAIN_SLOTS) * slot_cycles(lanes)


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def sat_int(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Clamps:
    """Counts of values that a saturation changed, by stage."""

    def __init__(self):
        self.counts = {}

    def apply(self, name, value, bits):
        clamped = sat(value, bits)
        self.counts[name] = self.counts.get(name, 0) + int(np.count_nonzero(clamped != value))
        return clamped


# Mask filter and gain

def mask_filter(sym_i, sym_q, coef_i, coef_q, slots, lanes, clamps=None):
    """Phase sums y[j][p] for slots 0 .. slots-1 of a burst, lane by lane."""
    clamps = clamps or Clamps()
    taps_per_lane = TAPS // lanes
    length = len(sym_i)
    padded_i = np.zeros(slots + TAPS, dtype=np.int64)
    padded_q = np.zeros(slots + TAPS, dtype=np.int64)
    padded_i[TAPS:TAPS + length] = sym_i
    padded_q[TAPS:TAPS + length] = sym_q
    slot = np.arange(slots)

    # tap k of slot j holds s[j - k]
    x_i = np.stack([padded_i[TAPS + slot - k] for k in range(TAPS)], axis=1)
    x_q = np.stack([padded_q[TAPS + slot - k] for k in range(TAPS)], axis=1)
    h_i = np.asarray(coef_i, dtype=np.int64)
    h_q = np.asarray(coef_q, dtype=np.int64)
    prod_i = (x_i[:, None, :] * h_i[None] - x_q[:, None, :] * h_q[None]) >> 6
    prod_q = (x_i[:, None, :] * h_q[None] + x_q[:, None, :] * h_i[None]) >> 6

    cascade_i = cascade_q = None
    for lane in range(lanes):
        part_i = np.zeros((slots, PHASES), dtype=np.int64)
        part_q = np.zeros((slots, PHASES), dtype=np.int64)
        for k in range(lane * taps_per_lane, (lane + 1) * taps_per_lane):
            part_i = clamps.apply("lane", part_i + prod_i[:, :, k], 24)
            part_q = clamps.apply("lane", part_q + prod_q[:, :, k], 24)
        if lane == 0:
            cascade_i, cascade_q = part_i, part_q
        else:
            cascade_i = clamps.apply("cascade", cascade_i + part_i, 24)
            cascade_q = clamps.apply("cascade", cascade_q + part_q, 24)
    return cascade_i, cascade_q


def gain_stage(y_i, y_q, gain, clamps=None):
    clamps = clamps or Clamps()
    a_i = clamps.apply("gain", (y_i.reshape(-1) * gain) >> 16, 16)
    a_q = clamps.apply("gain", (y_q.reshape(-1) * gain) >> 16, 16)
    return a_i, a_q


# Resampler

def farrow_point(x_m1, x_0, x_1, x_2, t):
    """Cubic Lagrange value at t/12 past x_0, exact integers."""
    b3 = -x_m1 + 3 * x_0 - 3 * x_1 + x_2
    b2 = 3 * x_m1 - 6 * x_0 + 3 * x_1
    b1 = -2 * x_m1 - 3 * x_0 + 6 * x_1 - x_2
    b0 = 6 * x_0
    h2 = 12 * b2 + t * b3
    h1 = 144 * b1 + t * h2
    h0 = 1728 * b0 + t * h1
    return (h0 * FARROW_RECIP + (1 << 29)) >> 30


def farrow(a, count, lanes, clamps=None):
    clamps = clamps or Clamps()
    m = np.arange(count, dtype=np.int64)
    n = (m * lanes) // 12
    t = (m * lanes) % 12
    padded = np.zeros(len(a) + 4 + count, dtype=np.int64)
    padded[1:1 + len(a)] = a
    points = [padded[n + 1 + offset] for offset in (-1, 0, 1, 2)]
    return clamps.apply("farrow", farrow_point(*points, t), 16)


def halfband(u, coefs, clamps=None, name="halfband"):
    clamps = clamps or Clamps()
    unique = len(coefs)
    count = len(u)
    padded = np.zeros(count + 2 * unique, dtype=np.int64)
    padded[2 * unique:] = u

    # u[n - U + j] sits at padded[n + U + j]
    index = np.arange(count)
    total = np.zeros(count, dtype=np.int64)
    for i, coef in enumerate(coefs):
        total += coef * (padded[index + unique - i] + padded[index + unique + 1 + i])
    z = np.zeros(2 * count, dtype=np.int64)
    z[0::2] = padded[index + unique]
    z[1::2] = clamps.apply(name, total >> 14, 16)
    return z


# Corrector

def correct(d_i, d_q, entry, clamps=None):
    clamps = clamps or Clamps()
    m00, m01, m10, m11, dc_i, dc_q = entry
    o_i = clamps.apply("corrector", ((m00 * d_i + m01 * d_q) >> 16) + dc_i, 14)
    o_q = clamps.apply("corrector", ((m10 * d_i + m11 * d_q) >> 16) + dc_q, 14)
    return o_i, o_q


class BurstResult:
    """Per-stage sequences of one burst, indexed from its release."""

    def __init__(self, **stages):
        self.__dict__.update(stages)


def run_chain(sym_i, sym_q, coef_i, coef_q, gain, entry, lanes=8):
    length = len(sym_i)
    slots = length + DRAIN_SLOTS
    samples = burst_samples(length, lanes)
    clamps = Clamps()

    y_i, y_q = mask_filter(np.asarray(sym_i, dtype=np.int64), np.asarray(sym_q, dtype=np.int64),
                           coef_i, coef_q, slots, lanes, clamps)
    a_i, a_q = gain_stage(y_i, y_q, gain, clamps)
    f_i = farrow(a_i, samples // 4, lanes, clamps)
    f_q = farrow(a_q, samples // 4, lanes, clamps)
    g_i = halfband(f_i, HB1_COEF, clamps, "hb1")
    g_q = halfband(f_q, HB1_COEF, clamps, "hb1")
    d_i = halfband(g_i, HB2_COEF, clamps, "hb2")
    d_q = halfband(g_q, HB2_COEF, clamps, "hb2")
    o_i, o_q = correct(d_i, d_q, entry, clamps)
    return BurstResult(y_i=y_i.reshape(-1), y_q=y_q.reshape(-1), a_i=a_i, a_q=a_q, f_i=f_i, f_q=f_q,
                       g_i=g_i, g_q=g_q, d_i=d_i, d_q=d_q, dac_i=o_i, dac_q=o_q, clamps=clamps.counts)


# Coefficient layout

def coef_location(phase, tap, lanes):
    """(macro, word, position) of h[phase][tap]."""
    taps_per_lane = TAPS // lanes
    lanes_per_macro = lanes // 4
    lane = tap // taps_per_lane
    op = phase * taps_per_lane + tap % taps_per_lane
    index = op * lanes_per_macro + lane % lanes_per_macro
    return lane // lanes_per_macro, index // 4, index % 4


def pack_coef(coef_i, coef_q):
    return (int(coef_i) & 0xFFFF) | (int(coef_q) & 0xFFFF) << 16


def set_to_words(coef_i, coef_q, lanes=8):
    """COEF_DATA values of a set as [macro][word][position]."""
    words = np.zeros((4, WORDS_PER_SET, 4), dtype=np.int64)
    for phase in range(PHASES):
        for tap in range(TAPS):
            macro, word, position = coef_location(phase, tap, lanes)
            words[macro, word, position] = pack_coef(coef_i[phase][tap], coef_q[phase][tap])
    return words


def words_to_set(words, lanes=8):
    coef_i = np.zeros((PHASES, TAPS), dtype=np.int64)
    coef_q = np.zeros((PHASES, TAPS), dtype=np.int64)
    for phase in range(PHASES):
        for tap in range(TAPS):
            value = int(words[coef_location(phase, tap, lanes)])
            coef_i[phase, tap] = signed(value, 16)
            coef_q[phase, tap] = signed(value >> 16, 16)
    return coef_i, coef_q


def polyphase(taps_i, taps_q):
    """h[p][k] = h_full[4k + p] for a 192-tap filter."""
    return (np.asarray(taps_i, dtype=np.int64).reshape(TAPS, PHASES).T.copy(),
            np.asarray(taps_q, dtype=np.int64).reshape(TAPS, PHASES).T.copy())


# Zone entries and register values

def zone_to_regs(entry):
    m00, m01, m10, m11, dc_i, dc_q = (int(v) & 0xFFFF for v in entry)
    return m00 | m01 << 16, m10 | m11 << 16, dc_i | dc_q << 16


def regs_to_zone(m0, m1, dc):
    return (signed(m0, 16), signed(m0 >> 16, 16), signed(m1, 16), signed(m1 >> 16, 16),
            signed(dc, 16), signed(dc >> 16, 16))


# Descriptor and beats

def pack_descriptor(start, length, coef_set, zone, gain):
    return ((start & 0xFFFFFFFF) | (length & 0x7FF) << 32 | (coef_set & 0x1F) << 43
            | (zone & 0x1F) << 48 | (gain & 0x7FF) << 53)


def unpack_descriptor(value):
    return dict(start=value & 0xFFFFFFFF, length=value >> 32 & 0x7FF, coef_set=value >> 43 & 0x1F,
                zone=value >> 48 & 0x1F, gain=value >> 53 & 0x7FF)


def pack_beats(sym_i, sym_q, filler=None):
    """Beats of a burst; filler supplies the unused bits and the ignored half beat."""
    count = (len(sym_i) + 1) // 2
    beats = []
    for b in range(count):
        noise = int(filler[b]) if filler is not None else 0
        value = noise & 0xF000F000F000F000
        for half in range(2):
            j = 2 * b + half
            if j < len(sym_i):
                value |= ((int(sym_i[j]) & 0xFFF) | (int(sym_q[j]) & 0xFFF) << 16) << (32 * half)
            else:
                value |= noise & 0x0FFF0FFF00000000
        beats.append(value)
    return beats


def unpack_beats(beats, length):
    sym_i, sym_q = [], []
    for j in range(length):
        half = beats[j // 2] >> (32 * (j % 2))
        sym_i.append(signed(half, 12))
        sym_q.append(signed(half >> 16, 12))
    return np.array(sym_i, dtype=np.int64), np.array(sym_q, dtype=np.int64)


# Coefficient store

class CoefStore:
    """Map, spare slot, holding word and commit of the coefficient store."""

    def __init__(self, lanes=8):
        self.lanes = lanes
        self.memory = np.zeros((4, NUM_COEF_SLOTS * WORDS_PER_SET, 4), dtype=np.int64)
        self.reset()

    def reset(self):
        self.slot_of = list(range(NUM_SETS))
        self.spare = NUM_SETS
        self.valid = [False] * NUM_SETS
        self.holding = [0, 0, 0, 0]
        self.pending = None

    def write_data(self, position, value):
        if self.pending is not None:
            return False
        self.holding[position] = value & 0xFFFFFFFF
        return True

    def write_word(self, macro, word):
        if self.pending is not None or word > 11:
            return False
        self.memory[macro, WORDS_PER_SET * self.spare + word] = self.holding
        return True

    def commit(self, coef_set):
        if self.pending is not None or coef_set >= NUM_SETS:
            return False
        self.pending = coef_set
        return True

    def try_apply(self, sets_in_use):
        """Apply a pending commit unless a released or draining burst uses its set."""
        if self.pending is None or self.pending in sets_in_use:
            return False
        coef_set = self.pending
        self.slot_of[coef_set], self.spare = self.spare, self.slot_of[coef_set]
        self.valid[coef_set] = True
        self.pending = None
        return True

    def load(self, coef_set, words):
        """APB sequence of a whole set; the commit still has to apply."""
        for macro in range(4):
            for word in range(WORDS_PER_SET):
                for position in range(4):
                    self.write_data(position, int(words[macro, word, position]))
                self.write_word(macro, word)
        return self.commit(coef_set)

    def coefficients(self, coef_set):
        base = WORDS_PER_SET * self.slot_of[coef_set]
        return words_to_set(self.memory[:, base:base + WORDS_PER_SET, :], self.lanes)


# Zone table

class ZoneTable:
    """Zone entries with the APB and LMS staging copies and their arbiter."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = [IDENTITY_ZONE] * NUM_ZONES
        self.apb_copy = None
        self.lms_copy = None

    def apb_commit(self, zone, entry):
        if self.apb_copy is not None or zone >= NUM_ZONES:
            return False
        self.apb_copy = (zone, tuple(entry))
        return True

    def lms_commit(self, zone, entry):
        if self.lms_copy is not None:
            return False
        self.lms_copy = (zone, tuple(entry))
        return True

    def step(self, in_burst, zone, first):
        """One cycle with the given sample entering the corrector; returns the copies applied."""
        applied = []
        for source in ("apb", "lms"):
            copy = getattr(self, source + "_copy")
            if copy is None:
                continue
            if in_burst and copy[0] == zone and not first:
                continue
            if applied:
                break
            self.entries[copy[0]] = copy[1]
            setattr(self, source + "_copy", None)
            applied.append(source)
        return applied


# LMS engine

def loopback(dac_i, dac_q, matrix, offset):
    h00, h01, h10, h11 = matrix
    lb_i = sat(((h00 * dac_i + h01 * dac_q) >> 14) + offset[0], 14)
    lb_q = sat(((h10 * dac_i + h11 * dac_q) >> 14) + offset[1], 14)
    return lb_i, lb_q


def adapt(ref_i, ref_q, lb_i, lb_q, entry, shift, passes):
    """Delayed LMS over the captured pairs; returns the new zone entry."""
    m00, m01, m10, m11, dc_i, dc_q = entry
    weights = [m00 << 8, m01 << 8, m10 << 8, m11 << 8, dc_i << 10, dc_q << 10]
    rounding = 1 << (shift - 1)
    pairs = len(ref_i)
    ref_i = [int(v) for v in ref_i]
    ref_q = [int(v) for v in ref_q]
    lb_i = [int(v) for v in lb_i]
    lb_q = [int(v) for v in lb_q]
    updates = []

    for k in range(pairs * passes + LMS_DELAY):
        if k >= LMS_DELAY:
            late = updates[k - LMS_DELAY]
            weights = [sat_int(w + u, 24) for w, u in zip(weights, late)]
        if k >= pairs * passes:
            continue
        x_i, x_q = lb_i[k % pairs], lb_q[k % pairs]
        w00, w01, w10, w11, b_i, b_q = weights
        y_i = (w00 * x_i + w01 * x_q + b_i * 4096) >> 22
        y_q = (w10 * x_i + w11 * x_q + b_q * 4096) >> 22
        e_i = sat_int(ref_i[k % pairs] - y_i, 16)
        e_q = sat_int(ref_q[k % pairs] - y_q, 16)
        updates.append(((e_i * x_i + rounding) >> shift, (e_i * x_q + rounding) >> shift,
                        (e_q * x_i + rounding) >> shift, (e_q * x_q + rounding) >> shift,
                        (e_i * 4096 + rounding) >> shift, (e_q * 4096 + rounding) >> shift))

    w00, w01, w10, w11, b_i, b_q = weights
    return (w00 >> 8, w01 >> 8, w10 >> 8, w11 >> 8, sat_int(b_i >> 10, 16), sat_int(b_q >> 10, 16))


def capture_pairs(dac_i, dac_q, burst_start, delay, lb_i, lb_q, lb_phase, dac_burst, dac_first=None):
    """Pairs of one capture on a session timeline; None if a reference falls after the burst.

    lb_* and dac_* are indexed by cycle, lb_valid is high in cycles of parity lb_phase. The
    burst ends where dac_burst falls or, with dac_first given, at the first sample of a burst
    that follows it back to back.
    """
    first = burst_start + delay
    if first % 2 != lb_phase:
        first += 1
    cycles = first + 2 * np.arange(CAPTURE_PAIRS)
    refs = cycles - delay
    ended = ~dac_burst[burst_start + 1:]
    if dac_first is not None:
        ended = ended | dac_first[burst_start + 1:]
    end = burst_start + 1 + (int(np.argmax(ended)) if np.any(ended) else len(ended))
    if refs[-1] >= end:
        return None
    return dac_i[refs], dac_q[refs], lb_i[cycles], lb_q[cycles]


# Session: scheduler, stores and DAC timeline

class Burst:
    def __init__(self, start, length, coef_set, zone, gain, sym_i, sym_q, beats=None,
                 desc_time=None, stream_time=None):
        self.start = start
        self.length = length
        self.coef_set = coef_set
        self.zone = zone
        self.gain = gain
        self.sym_i = np.asarray(sym_i, dtype=np.int64)
        self.sym_q = np.asarray(sym_q, dtype=np.int64)
        self.beats = beats if beats is not None else (len(self.sym_i) + 1) // 2
        self.desc_time = desc_time
        self.stream_time = stream_time
        self.outcome = None
        self.release = None
        self.entry = None
        self.result = None
        self.coefs = None


class Session:
    """Cycle model of one run with the release-to-DAC latency taken as zero.

    Cycle t of the timeline is sample t - R of the burst released at R, both at the
    corrector input and at the DAC. Events are callables run at the start of their cycle.
    """

    def __init__(self, lanes=8):
        self.lanes = lanes
        self.coef = CoefStore(lanes)
        self.zones = ZoneTable()
        self.inhibit = False
        self.log = []

    def fields_valid(self, burst):
        return (1 <= burst.length <= MAX_BURST and burst.coef_set < NUM_SETS and burst.zone < NUM_ZONES
                and self.coef.valid[burst.coef_set])

    def run(self, bursts, events=None, end=None):
        events = events or {}
        span = slot_cycles(self.lanes)
        if end is None:
            end = max([b.start + burst_samples(b.length, self.lanes) for b in bursts] + list(events)) + 1
        self.dac_i = np.zeros(end, dtype=np.int64)
        self.dac_q = np.zeros(end, dtype=np.int64)
        self.dac_burst = np.zeros(end, dtype=bool)
        self.dac_first = np.zeros(end, dtype=bool)
        self.dac_zone = np.zeros(end, dtype=np.int64)
        queue = list(bursts)
        head = None
        playing = []
        drain_end = None

        for t in range(end):
            for action in events.get(t, []):
                action(self, t)

            # head of the descriptor queue
            if head is None and queue and (queue[0].desc_time is None or queue[0].desc_time <= t):
                head = queue.pop(0)
                if signed(head.start - t, 32) < 0:
                    head.outcome = "late"
                elif not self.fields_valid(head):
                    head.outcome = "rejected"
                if head.outcome:
                    self.log.append((t, head.outcome, head))
                    head = None
            if head is not None and head.beats != (head.length + 1) // 2:
                if head.stream_time is None or head.stream_time <= t:
                    head.outcome = "rejected"
                    self.log.append((t, head.outcome, head))
                    head = None

            # release at the start edge
            released = None
            if head is not None and head.start == t:
                arrived = head.stream_time is None or head.stream_time <= t
                drained = drain_end is None or drain_end <= t
                if arrived and drained and not self.inhibit:
                    released = head
                    head.outcome = "transmitted"
                    head.release = t
                    drain_end = t + burst_samples(head.length, self.lanes)
                else:
                    head.outcome = "late"
                self.log.append((t, head.outcome, head))
                head = None

            # coefficient commit
            playing = [b for b in playing if b.release + burst_samples(b.length, self.lanes) > t]
            self.coef.try_apply({b.coef_set for b in playing})
            if released is not None:
                released.coefs = self.coef.coefficients(released.coef_set)
                playing.append(released)

            # zone copies against the sample entering the corrector
            current = playing[-1] if playing else None
            in_burst = current is not None
            first = in_burst and current.release == t
            self.zones.step(in_burst, current.zone if in_burst else 0, first)
            if first:
                current.entry = self.zones.entries[current.zone]
                current.result = run_chain(current.sym_i, current.sym_q, *current.coefs,
                                           current.gain, current.entry, self.lanes)
            if in_burst:
                m = t - current.release
                self.dac_i[t] = current.result.dac_i[m]
                self.dac_q[t] = current.result.dac_q[m]
                self.dac_burst[t] = True
                self.dac_first[t] = first
                self.dac_zone[t] = current.zone
        return bursts


class Capture:
    """LMS capture and adaptation as session events, with a loopback model."""

    def __init__(self, zone, shift, passes, delay, path_delay, matrix, offset, lb_phase,
                 adapt_cycles=None):
        self.zone = zone
        self.shift = shift
        self.passes = passes
        self.delay = delay
        self.path_delay = path_delay
        self.matrix = matrix
        self.offset = offset
        self.lb_phase = lb_phase
        self.adapt_cycles = adapt_cycles or CAPTURE_PAIRS * passes + 64
        self.outcome = None
        self.pairs = None
        self.result = None
        self.variant = None

    def arm(self, session, t):
        self.armed = t

    def finish(self, session):
        """Evaluate the capture on a finished session; returns the cycle after its last pair."""
        rises = [t for t in np.flatnonzero(session.dac_first)
                 if t > self.armed and session.dac_zone[t] == self.zone]
        if not rises:
            self.outcome = "none"
            return None
        start = int(rises[0])
        delayed_i = np.zeros_like(session.dac_i)
        delayed_q = np.zeros_like(session.dac_q)
        delayed_i[self.path_delay:] = session.dac_i[:len(session.dac_i) - self.path_delay]
        delayed_q[self.path_delay:] = session.dac_q[:len(session.dac_q) - self.path_delay]
        lb_i, lb_q = loopback(delayed_i, delayed_q, self.matrix, self.offset)
        self.variant = 0 if (start + self.delay) % 2 == self.lb_phase else 1
        pairs = capture_pairs(session.dac_i, session.dac_q, start, self.delay, lb_i, lb_q,
                              self.lb_phase, session.dac_burst, session.dac_first)
        if pairs is None:
            self.outcome = "failed"
            return None
        self.pairs = pairs
        self.outcome = "done"
        capture_end = start + self.delay + 2 * CAPTURE_PAIRS + 1
        return capture_end


def tx_ctrl_write(value):
    """Event that writes TX_CTRL, placed at the first release edge that sees the new value."""
    def write(session, t):
        session.inhibit = bool(value & 1)
    return write


def run_with_capture(make_session, bursts_factory, events, capture):
    """Run a session twice: once to find the capture, once with the LMS copy in place."""
    session = make_session()
    events_first = {t: list(v) for t, v in events.items()}
    bursts = bursts_factory()
    session.run(bursts, events_first)
    capture_end = capture.finish(session)
    if capture.outcome != "done":
        return session, bursts

    def stage_copy(session_again, t):
        capture.start_entry = session_again.zones.entries[capture.zone]
        capture.result = adapt(*capture.pairs[:2], *capture.pairs[2:], capture.start_entry,
                               capture.shift, capture.passes)

    def lms_copy(session_again, t):
        session_again.zones.lms_commit(capture.zone, capture.result)

    events_second = {t: list(v) for t, v in events.items()}
    events_second.setdefault(capture_end, []).append(stage_copy)
    events_second.setdefault(capture_end + capture.adapt_cycles, []).append(lms_copy)
    session = make_session()
    bursts = bursts_factory()
    session.run(bursts, events_second)
    return session, bursts


# Stage dump of a vector burst, for unit tests

def read_hex(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def dump_stages(burst_file, out_dir, lanes=8):
    """Writes a, f, g, d and dac of a vectors/burst_NN.hex file as {Q[15:0], I[15:0]} lines."""
    import pathlib

    burst_file = pathlib.Path(burst_file)
    vectors = burst_file.parent
    values = read_hex(burst_file)
    length, gain, table, zone = values[:4]
    symbols = values[4:4 + length]
    sym_i = [signed(v, 12) for v in symbols]
    sym_q = [signed(v >> 12, 12) for v in symbols]
    table_name = ("coef_a", "coef_b", "coef_sat", "coef_a1")[table]
    zone_name = ("zone_identity", "zone_a", "zone_b", "zone_sat")[zone]
    coefs = read_hex(vectors / (table_name + ".hex"))
    coef_i = np.array([signed(v, 16) for v in coefs], dtype=np.int64).reshape(PHASES, TAPS)
    coef_q = np.array([signed(v >> 16, 16) for v in coefs], dtype=np.int64).reshape(PHASES, TAPS)
    entry = tuple(signed(v, 16) for v in read_hex(vectors / (zone_name + ".hex")))
    result = run_chain(sym_i, sym_q, coef_i, coef_q, gain, entry, lanes)

    out_dir = pathlib.Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    for stage in ("a", "f", "g", "d", "dac"):
        seq_i = getattr(result, stage + "_i")
        seq_q = getattr(result, stage + "_q")
        lines = ["// generated by model/txf_model.py from %s" % burst_file.name]
        lines += ["%08x" % ((int(i) & 0xFFFF) | (int(q) & 0xFFFF) << 16) for i, q in zip(seq_i, seq_q)]
        (out_dir / (stage + ".hex")).write_text("\n".join(lines) + "\n")
    return result


if __name__ == "__main__":
    import sys

    if len(sys.argv) != 3:
        sys.exit("usage: txf_model.py tests/cases/vectors/burst_NN.hex OUT_DIR")
    dump_stages(sys.argv[1], sys.argv[2])

#!/usr/bin/env python3
"""Self-check of the reference model against properties of the interface specification."""

import os
import pathlib
import sys
import traceback

os.environ.setdefault("OMP_NUM_THREADS", "2")
import numpy as np  # noqa: E402

REPO = pathlib.Path(__file__).resolve().parents[2]
# TXF_MODEL points at another copy of the model, to see this check fail on a broken one
sys.path.insert(0, os.environ.get("TXF_MODEL", str(REPO / "model")))
import txf_model as model  # noqa: E402
import gen_cases  # noqa: E402

RNG = np.random.default_rng(7)


def sat(v, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, v))


# Scalar chain written straight from the specification's formulas

def scalar_chain(sym, coefs, gain, entry, lanes):
    coef_i, coef_q = coefs
    n_sym = len(sym)
    slots = n_sym + model.DRAIN_SLOTS
    per_lane = 48 // lanes
    s = lambda j: sym[j] if 0 <= j < n_sym else (0, 0)  # noqa: E731

    a = []
    for j in range(slots):
        for p in range(4):
            c = (0, 0)
            for lane in range(lanes):
                part = (0, 0)
                for k in range(lane * per_lane, lane * per_lane + per_lane):
                    x_i, x_q = s(j - k)
                    h_i, h_q = int(coef_i[p][k]), int(coef_q[p][k])
                    p_i = (x_i * h_i - x_q * h_q) >> 6
                    p_q = (x_i * h_q + x_q * h_i) >> 6
                    part = (sat(part[0] + p_i, 24), sat(part[1] + p_q, 24))
                c = part if lane == 0 else (sat(c[0] + part[0], 24), sat(c[1] + part[1], 24))
            a.append((sat((c[0] * gain) >> 16, 16), sat((c[1] * gain) >> 16, 16)))

    at = lambda seq, i: seq[i] if 0 <= i < len(seq) else (0, 0)  # noqa: E731
    samples = slots * (192 // lanes)
    f = []
    for m in range(samples // 4):
        n, t = m * lanes // 12, m * lanes % 12
        out = []
        for part in range(2):
            xm1, x0, x1, x2 = (at(a, n + d)[part] for d in (-1, 0, 1, 2))
            b3 = -xm1 + 3 * x0 - 3 * x1 + x2
            b2 = 3 * xm1 - 6 * x0 + 3 * x1
            b1 = -2 * xm1 - 3 * x0 + 6 * x1 - x2
            h0 = 1728 * 6 * x0 + t * (144 * b1 + t * (12 * b2 + t * b3))
            out.append(sat((h0 * 103564 + (1 << 29)) >> 30, 16))
        f.append(tuple(out))

    def halfband(u, c):
        z = []
        big_u = len(c)
        for n in range(len(u)):
            z.append(at(u, n - big_u))
            z.append(tuple(sat(sum(c[i] * (at(u, n - big_u - i)[part] + at(u, n - big_u + 1 + i)[part])
                                   for i in range(big_u)) >> 14, 16) for part in range(2)))
        return z

    g = halfband(f, (10090, -2546, 837, -206, 17))
    d = halfband(g, (9562, -1447, 77))
    m00, m01, m10, m11, dc_i, dc_q = entry
    o = [(sat(((m00 * x[0] + m01 * x[1]) >> 16) + dc_i, 14), sat(((m10 * x[0] + m11 * x[1]) >> 16) + dc_q, 14))
         for x in d]
    return a, f, g, d, o


def pairs(result, stage):
    return list(zip(getattr(result, stage + "_i").tolist(), getattr(result, stage + "_q").tolist()))


# Checks

def check_scalar_match():
    """Vectorized model equals the scalar reading, with saturation everywhere, at 4, 8 and 12 lanes."""
    for lanes in (4, 8, 12):
        coef_i = RNG.choice([-32768, 32767, 30000, -1234], (4, 48))
        coef_q = RNG.choice([-32768, 32767, -30000, 777], (4, 48))
        sym = [tuple(int(v) for v in RNG.choice([-2048, 2047, 1500, -900], 2)) for _ in range(60)]
        entry = (20000, -3000, 2500, 15000, 700, -900)
        result = model.run_chain([x[0] for x in sym], [x[1] for x in sym], coef_i, coef_q, 2047, entry, lanes)
        a, f, g, d, o = scalar_chain(sym, (coef_i, coef_q), 2047, entry, lanes)
        assert pairs(result, "a") == a, lanes
        assert pairs(result, "f") == f, lanes
        assert pairs(result, "g") == g, lanes
        assert pairs(result, "d") == d, lanes
        assert pairs(result, "dac") == o, lanes
        # at 12 lanes four taps of 12-bit symbols cannot reach the 24-bit limit
        stages = ("lane", "cascade", "gain", "corrector") if lanes < 12 else ("cascade", "gain", "corrector")
        assert all(result.clamps.get(k, 0) > 0 for k in stages), (lanes, result.clamps)


def check_lane_order():
    """Saturation in lane sums and then in the cascade, so the lane split shows."""
    coef_i = np.zeros((4, 48), dtype=np.int64)
    coef_q = np.zeros((4, 48), dtype=np.int64)
    coef_i[0, :6] = coef_q[0, :6] = 32767
    coef_i[0, 6:12] = coef_q[0, 6:12] = -32768
    sym_i = np.full(12, 2047, dtype=np.int64)
    sym_q = np.full(12, -2048, dtype=np.int64)
    y = {lanes: model.mask_filter(sym_i, sym_q, coef_i, coef_q, 12, lanes)[0][11, 0] for lanes in (4, 8, 12)}

    # products are +2096576 on taps 0-5 and -2096640 on taps 6-11
    assert y[8] == 8388607 - 8388608, y
    assert y[4] == 8388607 - 6 * 2096640, y
    assert y[12] == 4 * 2096576 + (2 * 2096576 - 2 * 2096640) - 4 * 2096640, y


def check_farrow_zero_phase():
    x0 = np.arange(-32768, 32768, dtype=np.int64)
    neighbours = RNG.integers(-32768, 32768, (3, len(x0)))
    out = model.farrow_point(neighbours[0], x0, neighbours[1], neighbours[2], np.zeros_like(x0))
    assert np.array_equal(model.sat(out, 16), x0)


def check_farrow_cubic():
    """A cubic through the four points is reproduced to within rounding."""
    for t in range(12):
        coeffs = RNG.integers(-40, 40, 4)
        poly = lambda x: ((coeffs[0] * x + coeffs[1]) * x + coeffs[2]) * x + coeffs[3]  # noqa: E731
        points = [int(poly(v)) for v in (-1, 0, 1, 2)]
        exact = poly(t / 12)
        assert abs(int(model.farrow_point(*points, t)) - exact) <= 0.5 + 1e-3, (t, exact)


def check_halfband_dc():
    for coefs in (model.HB1_COEF, model.HB2_COEF):
        assert 2 * sum(coefs) == 16384
        for level in (-32768, -12345, 1, 32767):
            z = model.halfband(np.full(40, level, dtype=np.int64), coefs)
            assert np.all(z[4 * len(coefs):] == level), (coefs, level)


def check_convolution():
    """At small amplitudes the phase sums are the convolution of the symbols with the set."""
    words = read_sets()
    for coef_set in (0, 11, 19):
        coef_i, coef_q = model.words_to_set(words[coef_set])
        full = np.zeros(192, dtype=complex)
        for p in range(4):
            full[p::4] = coef_i[p] + 1j * coef_q[p]
        length = 30
        sym = (RNG.integers(-2, 3, length) + 1j * RNG.integers(-2, 3, length)) * 64
        result = model.run_chain(sym.real.astype(np.int64), sym.imag.astype(np.int64), coef_i, coef_q,
                                 1024, model.IDENTITY_ZONE)
        upsampled = np.zeros(4 * length, dtype=complex)
        upsampled[::4] = sym / 64
        expected = np.convolve(upsampled, full)
        got = result.y_i + 1j * result.y_q
        assert np.array_equal(got[:len(expected)], expected), coef_set
        assert np.all(got[len(expected):] == 0)

        # single symbol: a is the set itself, interleaved by phase
        impulse = model.run_chain([64], [0], coef_i, coef_q, 1024, model.IDENTITY_ZONE)
        assert np.array_equal(impulse.y_i[:192], full.real) and np.array_equal(impulse.y_q[:192], full.imag)


def check_lengths_and_drain():
    for lanes in (4, 8, 12):
        slot = 192 // lanes
        for length in (1, 2, 7, 64):
            sym_i = RNG.integers(-2048, 2048, length)
            sym_q = RNG.integers(-2048, 2048, length)
            coef_i = RNG.integers(-9000, 9000, (4, 48))
            coef_q = RNG.integers(-9000, 9000, (4, 48))
            result = model.run_chain(sym_i, sym_q, coef_i, coef_q, 1024, model.IDENTITY_ZONE, lanes)
            total = (length + 52) * slot
            assert len(result.a_i) == 4 * (length + 52)
            assert len(result.f_i) == total // 4
            assert len(result.g_i) == total // 2
            assert len(result.d_i) == total and len(result.dac_i) == total

            # D slots hold the whole response: zeros appended after the burst add nothing
            longer = model.run_chain(np.r_[sym_i, np.zeros(10, np.int64)], np.r_[sym_q, np.zeros(10, np.int64)],
                                     coef_i, coef_q, 1024, model.IDENTITY_ZONE, lanes)
            assert np.array_equal(longer.d_i[:total], result.d_i)
            assert not np.any(longer.d_i[total:]) and not np.any(longer.d_q[total:])
            nonzero = np.flatnonzero(result.d_i | result.d_q)
            assert nonzero[-1] < total - slot, (lanes, length, nonzero[-1], total)


def check_layout():
    for lanes in (4, 8, 12):
        seen = set()
        for p in range(4):
            for k in range(48):
                seen.add(model.coef_location(p, k, lanes))
        assert len(seen) == 192 and all(w < 12 and c < 4 for _, w, c in seen)
    assert model.coef_location(0, 0, 8) == (0, 0, 0)
    assert model.coef_location(0, 6, 8) == (0, 0, 1)
    assert model.coef_location(1, 0, 8) == (0, 3, 0)
    assert model.coef_location(3, 47, 8) == (3, 11, 3)
    assert model.coef_location(0, 12, 8) == (1, 0, 0)
    coef_i = RNG.integers(-32768, 32768, (4, 48))
    coef_q = RNG.integers(-32768, 32768, (4, 48))
    back = model.words_to_set(model.set_to_words(coef_i, coef_q))
    assert np.array_equal(back[0], coef_i) and np.array_equal(back[1], coef_q)


def check_beats():
    sym_i = RNG.integers(-2048, 2048, 7)
    sym_q = RNG.integers(-2048, 2048, 7)
    filler = [int(v) << 32 | int(w) for v, w in RNG.integers(0, 1 << 32, (4, 2))]
    beats = model.pack_beats(sym_i, sym_q, filler)
    assert len(beats) == 4
    back_i, back_q = model.unpack_beats(beats, 7)
    assert np.array_equal(back_i, sym_i) and np.array_equal(back_q, sym_q)
    assert beats[0] & 0xFFF == sym_i[0] & 0xFFF and beats[0] >> 48 & 0xFFF == sym_q[1] & 0xFFF
    descriptor = model.pack_descriptor(0xDEADBEEF, 1024, 19, 7, 2047)
    assert model.unpack_descriptor(descriptor) == dict(start=0xDEADBEEF, length=1024, coef_set=19, zone=7, gain=2047)


def check_coef_store():
    store = model.CoefStore()
    words = model.set_to_words(RNG.integers(-100, 100, (4, 48)), RNG.integers(-100, 100, (4, 48)))
    assert store.load(5, words)
    assert not store.write_data(0, 1) and not store.commit(6)
    assert not store.try_apply({5}) and not store.valid[5]
    assert store.try_apply({4})
    assert store.valid[5] and store.slot_of[5] == 20 and store.spare == 5
    assert np.array_equal(model.set_to_words(*store.coefficients(5)), words)

    # a rewrite goes to the spare and shows only after the commit
    other = model.set_to_words(RNG.integers(-100, 100, (4, 48)), RNG.integers(-100, 100, (4, 48)))
    for macro in range(4):
        for word in range(12):
            for position in range(4):
                store.write_data(position, int(other[macro, word, position]))
            store.write_word(macro, word)
    assert np.array_equal(model.set_to_words(*store.coefficients(5)), words)
    assert not store.write_word(0, 12)
    store.commit(5)
    store.try_apply(set())
    assert np.array_equal(model.set_to_words(*store.coefficients(5)), other) and store.spare == 20


def check_zone_table():
    table = model.ZoneTable()
    entry = (1, 2, 3, 4, 5, 6)
    table.apb_commit(3, entry)
    assert not table.apb_commit(3, entry)
    assert table.step(True, 3, False) == [] and table.entries[3] == model.IDENTITY_ZONE
    assert table.step(True, 3, True) == ["apb"] and table.entries[3] == entry

    table.apb_commit(4, entry)
    table.lms_commit(5, (9, 9, 9, 9, 9, 9))
    assert table.step(False, 0, False) == ["apb"]
    assert table.step(True, 5, False) == []
    assert table.step(True, 4, False) == ["lms"] and table.entries[5] == (9,) * 6


def check_scheduler():
    span = model.burst_samples(4, 8)
    session = model.Session()
    words = model.set_to_words(*model.polyphase(np.eye(1, 192, 96, dtype=np.int64)[0] * 16384,
                                                np.zeros(192, np.int64)))
    session.coef.load(0, words)
    session.coef.try_apply(set())
    sym = ([100, -200, 300, 400], [0, 50, 0, -60])
    bursts = [model.Burst(10, 4, 0, 0, 1024, *sym),
              model.Burst(10 + span - 1, 4, 0, 0, 1024, *sym),
              model.Burst(10 + span, 4, 0, 0, 1024, *sym),
              model.Burst(20 + 2 * span, 4, 1, 0, 1024, *sym),
              model.Burst(30 + 2 * span, 4, 0, 20, 1024, *sym),
              model.Burst(40 + 2 * span, 4, 0, 0, 1024, *sym, beats=3),
              model.Burst(50 + 2 * span, 4, 0, 0, 1024, *sym, stream_time=51 + 2 * span),
              model.Burst(60 + 3 * span, 4, 0, 0, 1024, *sym, desc_time=61 + 3 * span),
              model.Burst(70 + 3 * span, 4, 0, 0, 1024, *sym)]
    session.run(bursts)
    outcomes = [b.outcome for b in bursts]
    assert outcomes == ["transmitted", "late", "transmitted", "rejected", "rejected", "rejected", "late",
                        "late", "transmitted"], outcomes
    assert np.count_nonzero(session.dac_burst) == 3 * span
    assert not session.dac_burst[10 + 2 * span] and session.dac_burst[10 + 2 * span - 1]
    assert np.array_equal(session.dac_i[10:10 + span], bursts[0].result.dac_i)


def check_inhibit():
    span = model.burst_samples(4, 8)
    session = model.Session()
    words = model.set_to_words(*model.polyphase(np.eye(1, 192, 96, dtype=np.int64)[0] * 16384,
                                                np.zeros(192, np.int64)))
    session.coef.load(0, words)
    session.coef.try_apply(set())
    sym = ([100, -200, 300, 400], [0, 50, 0, -60])
    second = 100 + span
    third = second + 100
    bursts = [model.Burst(10, 4, 0, 0, 1024, *sym),
              model.Burst(100, 4, 0, 0, 1024, *sym),
              model.Burst(second, 4, 0, 0, 1024, *sym),
              model.Burst(third, 4, 0, 0, 1024, *sym, desc_time=third - 10),
              model.Burst(third + span, 4, 0, 0, 1024, *sym),
              model.Burst(third + 2 * span, 4, 0, 0, 1024, *sym)]
    events = {5: [model.tx_ctrl_write(1)],
              100: [model.tx_ctrl_write(0)],
              102: [model.tx_ctrl_write(1)],
              third - 20: [model.tx_ctrl_write(0xFFFFFFFE)],
              third + span + 1: [model.tx_ctrl_write(1)]}
    session.run(bursts, events)
    outcomes = [b.outcome for b in bursts]

    # a set before a start drops the head, a clear at the start edge lets it go, and so does
    # a set one edge after the start
    assert outcomes == ["late", "transmitted", "late", "transmitted", "transmitted", "late"], outcomes
    assert session.inhibit

    # the burst released before the set plays out whole and exact
    assert np.count_nonzero(session.dac_burst[100:second]) == span
    assert np.array_equal(session.dac_i[100:second], bursts[1].result.dac_i)
    assert [entry[1] for entry in session.log].count("late") == 3


def reference_lms(ref, lb, entry, shift, passes):
    """Delayed LMS with an explicit table of the weights used by every sample."""
    weights = {0: [entry[0] << 8, entry[1] << 8, entry[2] << 8, entry[3] << 8, entry[4] << 10, entry[5] << 10]}
    count = len(ref) * passes
    updates = []
    half = 1 << (shift - 1)
    for k in range(count + 8):
        if k > 0:
            weights[k] = weights[k - 1] if k < 8 else [sat(w + u, 24) for w, u in zip(weights[k - 1], updates[k - 8])]
        if k >= count:
            continue
        (r_i, r_q), (x_i, x_q) = ref[k % len(ref)], lb[k % len(ref)]
        w = weights[k]
        e_i = sat(r_i - ((w[0] * x_i + w[1] * x_q + w[4] * 4096) >> 22), 16)
        e_q = sat(r_q - ((w[2] * x_i + w[3] * x_q + w[5] * 4096) >> 22), 16)
        updates.append([(e_i * x_i + half) >> shift, (e_i * x_q + half) >> shift, (e_q * x_i + half) >> shift,
                        (e_q * x_q + half) >> shift, (e_i * 4096 + half) >> shift, (e_q * 4096 + half) >> shift])
    w = weights[count + 7]
    return (w[0] >> 8, w[1] >> 8, w[2] >> 8, w[3] >> 8, sat(w[4] >> 10, 16), sat(w[5] >> 10, 16))


def check_lms():
    ref_i = RNG.integers(-6000, 6001, 1024)
    ref_q = RNG.integers(-6000, 6001, 1024)
    matrix = (15892, 655, -492, 16712)
    offset = (37, -22)
    lb_i, lb_q = model.loopback(ref_i, ref_q, matrix, offset)
    start = (16000, 100, -200, 17000, 10, -5)
    result = model.adapt(ref_i, ref_q, lb_i, lb_q, start, 9, 3)

    h = np.array(matrix, dtype=float).reshape(2, 2) / 16384
    inverse = np.linalg.inv(h)
    expected = np.r_[np.round(inverse.ravel() * 16384), -inverse @ (np.array(offset) - 0.5)]
    error = np.abs(np.array(result, dtype=float) - expected)
    assert np.all(error[:4] <= 8) and np.all(error[4:] <= 2), (result, expected)

    small = 200
    assert model.adapt(ref_i[:small], ref_q[:small], lb_i[:small], lb_q[:small], start, 7, 2) == \
        reference_lms(list(zip(ref_i[:small], ref_q[:small])), list(zip(lb_i[:small], lb_q[:small])), start, 7, 2)

    # matching pairs at the start weights never move them
    ident_i = RNG.integers(-3000, 3000, 64)
    assert model.adapt(ident_i, -ident_i, ident_i, -ident_i, model.IDENTITY_ZONE, 4, 2) == model.IDENTITY_ZONE


def check_capture():
    span = model.burst_samples(64, 8)
    dac_burst = np.zeros(span + 4000, dtype=bool)
    dac_burst[100:100 + span] = True
    values = np.arange(len(dac_burst))
    for delay, phase, first_ref in ((6, 0, 100), (6, 1, 101), (9, 1, 100), (9, 0, 101)):
        got = model.capture_pairs(values, values, 100, delay, values + 100000, values, phase, dac_burst)
        assert got[0][0] == first_ref and got[2][0] == first_ref + delay + 100000, (delay, phase)
        assert got[0][1] - got[0][0] == 2
    short = np.zeros(3000, dtype=bool)
    short[100:100 + model.burst_samples(16, 8)] = True
    assert model.capture_pairs(values, values, 100, 6, values, values, 0, short) is None


def read_values(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/"), path
    return [int(line, 16) for line in lines[1:] if line]


def check_case_files():
    """Walk every scenario file as the README describes and recompute its transmitted bursts."""
    cases = REPO / "tests" / "cases"
    words = read_sets()
    zones = read_values(cases / "common" / "zones.hex")
    files = sorted((cases / "scenarios").glob("*.hex"))
    names = {path.stem for path in files}
    assert len(files) == len(gen_cases.SCENARIOS) and "sustained" in names, files
    for path in files:
        v = read_values(path)
        assert v[0] == 0x5458434600000001 and v[4] == 8 and v[7] == len(v), path
        sets = {s: words[s] for s in range(20) if v[2] >> s & 1}
        entries = {z: model.regs_to_zone(*zones[3 * z:3 * z + 3]) for z in range(20)} if v[3] else {}
        at = 16
        adapted = False
        for _ in range(v[1]):
            header = v[at:at + 16]
            desc = model.unpack_descriptor(header[0])
            count, variants, action, action_count = header[3], header[4], header[5], header[6]
            actions = v[at + 16:at + 16 + action_count]
            beats = v[at + 16 + action_count:at + 16 + action_count + header[2]]
            samples = v[at + 16 + action_count + header[2]:at + 16 + action_count + header[2] + count]
            at += 16 + action_count + header[2] + count * variants
            if header[1] == 0:
                assert count == model.burst_samples(desc["length"], 8) and len(beats) == (desc["length"] + 1) // 2
                sym_i, sym_q = model.unpack_beats(beats, desc["length"])
                coefs = model.words_to_set(sets[desc["coef_set"]])
                entry = entries.get(desc["zone"], model.IDENTITY_ZONE)
                if adapted:
                    entry = model.regs_to_zone(*header[9:12])
                assert model.zone_to_regs(entry) == tuple(header[9:12]), (path, desc)
                result = model.run_chain(sym_i, sym_q, *coefs, desc["gain"], entry)
                packed = [(int(i) & 0x3FFF) | (int(q) & 0x3FFF) << 14 for i, q in zip(result.dac_i, result.dac_q)]
                assert packed == samples, (path, desc)
            else:
                assert count == 0
            if action == 1:
                sets[desc["coef_set"]] = np.array(actions, dtype=np.int64).reshape(4, 12, 4)
            if action == 2:
                entries[actions[0]] = model.regs_to_zone(*actions[1:4])
            # bursts after an arm may carry the adapted entry, which only the LMS section gives
            adapted = adapted or action == 3
        assert at == (v[6] or len(v)), path


def read_sets():
    path = REPO / "tests" / "cases" / "common" / "coef_sets.hex"
    values = [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]
    return np.array(values, dtype=np.int64).reshape(20, 4, 12, 4)


CHECKS = [check_scalar_match, check_lane_order, check_farrow_zero_phase, check_farrow_cubic, check_halfband_dc,
          check_convolution, check_lengths_and_drain, check_layout, check_beats, check_coef_store,
          check_zone_table, check_scheduler, check_inhibit, check_lms, check_capture, check_case_files]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print("pass", check.__name__)
        except Exception:
            failed += 1
            print("FAIL", check.__name__)
            traceback.print_exc()
    print("%d of %d checks failed" % (failed, len(CHECKS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

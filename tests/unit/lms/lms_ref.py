#!/usr/bin/env python3
"""Reference for the LMS engine's unit test, written from the specification.

Builds a cycle timeline of DAC samples and loopback samples, finds the
capture as the specification defines it, runs the delayed LMS and writes
the stimulus and the expected results as $readmemh files for the testbench.
"""

import argparse
import os
import random

PAIRS = 1024
DELAY = 8


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def to_bits(value, bits):
    return value & ((1 << bits) - 1)


# Loopback of the test: a 2x2 imbalance and an offset on the DAC output
def loopback(dac_i, dac_q, matrix, offset):
    h00, h01, h10, h11 = matrix
    lb_i = sat(((h00 * dac_i + h01 * dac_q) >> 14) + offset[0], 14)
    lb_q = sat(((h10 * dac_i + h11 * dac_q) >> 14) + offset[1], 14)
    return lb_i, lb_q


def capture(timeline, arm_cycle, zone, delta):
    """Pairs of the capture, or None when a reference comes after the end of its burst.

    The burst ends where dac_burst falls or where the next burst's first
    sample follows it back to back. A cycle's loopback is the value at the
    pins in that cycle, sampled at the edge that ends it, and its DAC
    sample is the one driven from the edge that starts it.
    """
    c0 = None
    for n in range(arm_cycle + 1, len(timeline)):
        t = timeline[n]
        if t["burst"] and t["first"] and t["zone"] == zone:
            c0 = n
            break
    if c0 is None:
        raise ValueError("no burst of the zone after arming")
    end = c0 + 1
    while timeline[end]["burst"] and not timeline[end]["first"]:
        end += 1
    pairs = []
    n = c0 + delta
    while len(pairs) < PAIRS:
        if timeline[n]["lb_valid"]:
            ref = timeline[n - delta]
            if n - delta >= end:
                return c0, None
            pairs.append((ref["i"], ref["q"], timeline[n]["lb_i"], timeline[n]["lb_q"]))
        n += 1
    return c0, pairs


def adapt(pairs, entry, shift, passes, stats=None):
    """Delayed LMS; returns the weights used by every sample and the new entry."""
    m00, m01, m10, m11, dc_i, dc_q = entry
    weights = [m00 << 8, m01 << 8, m10 << 8, m11 << 8, dc_i << 10, dc_q << 10]
    rounding = 1 << (shift - 1)
    total = PAIRS * passes
    updates = []
    trace = []
    for k in range(total + DELAY):
        if k >= DELAY:
            weights = [sat(w + u, 24) for w, u in zip(weights, updates[k - DELAY])]
        if k >= total:
            continue
        trace.append(list(weights))
        r_i, r_q, x_i, x_q = pairs[k % PAIRS]
        w00, w01, w10, w11, b_i, b_q = weights
        y_i = (w00 * x_i + w01 * x_q + b_i * 4096) >> 22
        y_q = (w10 * x_i + w11 * x_q + b_q * 4096) >> 22
        e_i = sat(r_i - y_i, 16)
        e_q = sat(r_q - y_q, 16)
        if stats is not None:
            stats["error_clamps"] += (e_i != r_i - y_i) + (e_q != r_q - y_q)
            stats["weight_rails"] += sum(abs(w) >= (1 << 23) - 1 for w in weights)
        updates.append([(e_i * x_i + rounding) >> shift, (e_i * x_q + rounding) >> shift,
                        (e_q * x_i + rounding) >> shift, (e_q * x_q + rounding) >> shift,
                        (e_i * 4096 + rounding) >> shift, (e_q * 4096 + rounding) >> shift])
    w00, w01, w10, w11, b_i, b_q = weights
    result = [w00 >> 8, w01 >> 8, w10 >> 8, w11 >> 8, sat(b_i >> 10, 16), sat(b_q >> 10, 16)]
    return trace, result


CASES = {
    # variant 0: lb_valid high at the pins in cycle C0 + delta, 1: low
    "even": dict(delta=6, path=6, variant=0, shift=9, passes=2, length=3000, zone=7),
    "even_v1": dict(delta=6, path=6, variant=1, shift=9, passes=1, length=3000, zone=7),
    "odd": dict(delta=9, path=9, variant=1, shift=11, passes=1, length=3000, zone=3),
    "odd_v0": dict(delta=9, path=9, variant=0, shift=11, passes=2, length=3000, zone=3),
    "zero": dict(delta=0, path=0, variant=0, shift=10, passes=1, length=2100, zone=19),
    "long": dict(delta=1023, path=1023, variant=1, shift=10, passes=1, length=3200, zone=0),
    "short": dict(delta=6, path=6, variant=0, shift=9, passes=1, length=2000, zone=7),
    "converge": dict(delta=4, path=4, variant=0, shift=9, passes=4, length=2200, zone=12),
    "offset_start": dict(delta=5, path=5, variant=1, shift=6, passes=1, length=2200, zone=5,
                         entry=(30000, -1200, 900, 20000, 20000, -32768)),
    "back_to_back": dict(delta=8, path=8, variant=0, shift=9, passes=1, length=1400, zone=9,
                         next_zone=4, next_length=2000),
    "arm_mid_burst": dict(delta=7, path=7, variant=0, shift=9, passes=1, length=2200, zone=1),
    # a step far too large: errors and weights run into their saturation
    "saturate": dict(delta=3, path=3, variant=1, shift=1, passes=1, length=2200, zone=2,
                     entry=(-32768, 32767, 32767, -32768, -32768, 32767)),
    # back-to-back bursts after and before the captured one
    "back_to_back_zone": dict(delta=2, path=2, variant=0, shift=10, passes=1, length=1992, zone=13,
                              next_zone=6, next_length=3648),
    "back_to_back_same": dict(delta=2, path=2, variant=0, shift=10, passes=1, length=1993, zone=13,
                              next_zone=13, next_length=3648),
    "back_to_back_fits": dict(delta=8, path=8, variant=0, shift=9, passes=1, length=2047, zone=9,
                              next_zone=9, next_length=600),
    "back_to_back_start": dict(delta=5, path=5, variant=1, shift=9, passes=1, length=2200, zone=11,
                               before_zone=4, before_length=30),
}


def build(name, seed):
    cfg = CASES[name]
    rng = random.Random(seed * 1000 + sum(ord(c) for c in name))
    matrix = (17400, -900, 1300, 15100)
    offset = (37, -22)
    entry = cfg.get("entry", (16384, 0, 0, 16384, 0, 0))
    # arming inside the first burst, which is of zone 1, leaves it uncaptured
    arm_cycle = 20 if cfg["zone"] != 1 else 100
    start = 200 + rng.randrange(0, 7)
    bursts = [(60, 1, 100), (start, cfg["zone"], cfg["length"])]
    if "before_zone" in cfg:
        bursts.insert(1, (start - cfg["before_length"], cfg["before_zone"], cfg["before_length"]))
    if "next_zone" in cfg:
        bursts.append((start + cfg["length"], cfg["next_zone"], cfg["next_length"]))
    # a burst of another zone and then a later burst of the zone after the capture
    end_of_bursts = max(b[0] + b[2] for b in bursts)
    bursts.append((end_of_bursts + 40, cfg["zone"], 300))
    cycles = end_of_bursts + 2000
    phase = (start + cfg["delta"] + cfg["variant"]) % 2

    timeline = []
    for n in range(cycles):
        timeline.append(dict(burst=0, first=0, zone=rng.randrange(0, 32), i=0, q=0))
    for b_start, zone, length in bursts:
        for m in range(length):
            t = timeline[b_start + m]
            t.update(burst=1, first=int(m == 0), zone=zone)
            amp = 7000 if rng.random() < 0.98 else 8191
            t["i"] = rng.randint(-amp, amp)
            t["q"] = rng.randint(-amp, amp)
    for n in range(cycles):
        src = timeline[n - cfg["path"]] if n >= cfg["path"] else dict(i=0, q=0)
        lb_i, lb_q = loopback(src["i"], src["q"], matrix, offset)
        timeline[n].update(lb_i=lb_i, lb_q=lb_q, lb_valid=int(n % 2 == phase))
        if not timeline[n]["burst"]:
            timeline[n]["first"] = rng.randrange(0, 2)

    c0, pairs = capture(timeline, arm_cycle, cfg["zone"], cfg["delta"])
    if pairs is None:
        trace, result, outcome = [], list(entry), 2
    else:
        stats = dict(error_clamps=0, weight_rails=0)
        trace, result = adapt(pairs, entry, cfg["shift"], cfg["passes"], stats)
        outcome = 1
    return dict(cfg=cfg, timeline=timeline, arm_cycle=arm_cycle, c0=c0, pairs=pairs, trace=trace,
                result=result, outcome=outcome, entry=entry, matrix=matrix, offset=offset,
                stats=stats if pairs is not None else None)


def write(case, out):
    os.makedirs(out, exist_ok=True)
    cfg = case["cfg"]
    with open(os.path.join(out, "stim.hex"), "w") as f:
        for t in case["timeline"]:
            word = (to_bits(t["i"], 14) | to_bits(t["q"], 14) << 14 | t["burst"] << 28 | t["first"] << 29
                    | t["zone"] << 30 | to_bits(t["lb_i"], 14) << 35 | to_bits(t["lb_q"], 14) << 49
                    | t["lb_valid"] << 63)
            f.write("%016x\n" % word)
    ctrl = cfg["zone"] | cfg["shift"] << 8 | cfg["passes"] << 16
    params = [len(case["timeline"]), case["arm_cycle"], ctrl, cfg["delta"], case["outcome"],
              len(case["trace"]), case["c0"]]
    params += [to_bits(v, 16) for v in case["entry"]]
    params += [to_bits(v, 16) for v in case["result"]]
    with open(os.path.join(out, "params.hex"), "w") as f:
        for v in params:
            f.write("%08x\n" % v)
    with open(os.path.join(out, "pairs.hex"), "w") as f:
        pairs = case["pairs"] or []
        for p in pairs:
            f.write("%08x\n" % (to_bits(p[0], 14) | to_bits(p[1], 14) << 16))
        for p in pairs:
            f.write("%08x\n" % (to_bits(p[2], 14) | to_bits(p[3], 14) << 16))
    with open(os.path.join(out, "trace.hex"), "w") as f:
        for w in case["trace"]:
            word = 0
            for idx, v in enumerate(w):
                word |= to_bits(v, 26) << (26 * idx)
            f.write("%040x\n" % word)


def converged(case):
    """Distance of the adapted entry from the loopback's inverse, in LSBs."""
    h00, h01, h10, h11 = [v / 16384 for v in case["matrix"]]
    det = h00 * h11 - h01 * h10
    inv = [h11 / det, -h01 / det, -h10 / det, h00 / det]
    c_i, c_q = case["offset"]
    dc = [-(inv[0] * c_i + inv[1] * c_q), -(inv[2] * c_i + inv[3] * c_q)]
    want = [v * 16384 for v in inv] + dc
    return [round(r - w, 1) for r, w in zip(case["result"], want)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        case = build(name, args.seed)
        write(case, os.path.join(args.out, name))
        note = ""
        if name == "converge":
            error = converged(case)
            note = " distance from the inverse %s" % error
            if max(abs(v) for v in error[:4]) > 40 or max(abs(v) for v in error[4:]) > 2:
                raise SystemExit("converge: the reference did not converge" + note)
        if name == "saturate":
            stats = case["stats"]
            note = " %d error clamps, %d weights on a rail" % (stats["error_clamps"], stats["weight_rails"])
            if stats["error_clamps"] == 0 or stats["weight_rails"] == 0:
                raise SystemExit("saturate: the case reaches no saturation" + note)
        print("%s: C0 %s, outcome %d, result %s%s" % (name, case["c0"], case["outcome"], case["result"], note))


if __name__ == "__main__":
    main()

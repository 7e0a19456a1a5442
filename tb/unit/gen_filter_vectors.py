#!/usr/bin/env python3
"""Vectors for the filter unit testbench (tb/unit/filter_tb.sv).

The reference below is written from H.265 sections 8.7.2.5.3 to 8.7.2.5.7 at a
bit depth of 10. Run it from the repository root. It rewrites
tests/cases/unit_filter/ with a fixed seed, so the committed files are
reproduced exactly.
"""

import argparse
import random
from pathlib import Path

MAX_SAMPLE = 1023

# H.265 table 8-12, beta' for Q = 0 to 51 and tC' for Q = 0 to 53
BETA_PRIME = [0] * 16 + [
    6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 20, 22, 24, 26, 28,
    30, 32, 34, 36, 38, 40, 42, 44, 46, 48, 50, 52, 54, 56, 58, 60, 62, 64]
TC_PRIME = [0] * 18 + [
    1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4,
    5, 5, 6, 6, 7, 8, 9, 10, 11, 13, 14, 16, 18, 20, 22, 24]

# H.265 table 8-10, QpC for qPi = 30 to 43
QPC_MIDDLE = [29, 30, 31, 32, 33, 33, 34, 34, 35, 35, 36, 36, 37, 37]

# decision classes written into each luma record
OFF = 0
WEAK = 1
STRONG = 2

# coverage: how often each decision or clip was taken, and how often a value
# landed just below or at its threshold
events = {}


def count(name, happened=True):
    if happened:
        events[name] = events.get(name, 0) + 1


def edge(name, value, limit, step=1):
    """Count a comparison value < limit that lands within step of the limit."""
    if limit - step <= value < limit:
        count(name + ", just below")
    elif limit <= value < limit + step:
        count(name + ", at")


def clip3(low, high, value):
    return max(low, min(high, value))


def clip1(value):
    return clip3(0, MAX_SAMPLE, value)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def chroma_qp(qpi):
    if qpi < 30:
        return qpi
    if qpi > 43:
        return qpi - 6
    return QPC_MIDDLE[qpi - 30]


def edge_params(bs, qp_p, qp_q, beta_offset, tc_offset, chroma, chroma_qp_offset):
    """Return beta, tc and filter_on as dbf_edge_params gives them.

    Strength 3 counts as 2. For strength 0 the thresholds are those of
    strength 1 and filter_on is low.
    """
    qpl = (qp_p + qp_q + 1) >> 1
    beta_index = clip3(0, 51, qpl + 2 * beta_offset)
    beta = BETA_PRIME[beta_index] * 4
    if chroma:
        tc_index = clip3(0, 53, chroma_qp(qpl + chroma_qp_offset) + 2 + 2 * tc_offset)
        filter_on = bs >= 2
    else:
        tc_index = clip3(0, 53, qpl + (2 if bs >= 2 else 0) + 2 * tc_offset)
        filter_on = bs != 0
    return beta, TC_PRIME[tc_index] * 4, int(filter_on)


def luma_segment(p, q, beta, tc, filter_on):
    """Filter one luma segment. p[l][k] and q[l][k] are lists of 4 lines of 4.

    Returns the new p and q and (class, dEp, dEq).
    """
    p_out = [list(line) for line in p]
    q_out = [list(line) for line in q]
    if not filter_on:
        return p_out, q_out, (OFF, 0, 0)

    dp = [abs(p[l][2] - 2 * p[l][1] + p[l][0]) for l in (0, 3)]
    dq = [abs(q[l][2] - 2 * q[l][1] + q[l][0]) for l in (0, 3)]
    dpq = [dp[0] + dq[0], dp[1] + dq[1]]
    d = dpq[0] + dpq[1]
    edge("d < beta", d, beta)
    if d >= beta:
        return p_out, q_out, (OFF, 0, 0)

    def sample_decision(line, two_dpq):
        reach = abs(p[line][3] - p[line][0]) + abs(q[line][0] - q[line][3])
        gap = abs(p[line][0] - q[line][0])
        edge("2 dpq < beta >> 2", two_dpq, beta >> 2, 2)
        edge("reach < beta >> 3", reach, beta >> 3)
        edge("gap < (5 tc + 1) >> 1", gap, (5 * tc + 1) >> 1)
        return two_dpq < (beta >> 2) and reach < (beta >> 3) and gap < ((5 * tc + 1) >> 1)

    strong = sample_decision(0, 2 * dpq[0]) and sample_decision(3, 2 * dpq[1])
    side_limit = (beta + (beta >> 1)) >> 3
    edge("dp < side limit", dp[0] + dp[1], side_limit)
    edge("dq < side limit", dq[0] + dq[1], side_limit)
    side_p = int(dp[0] + dp[1] < side_limit)
    side_q = int(dq[0] + dq[1] < side_limit)

    for l in range(4):
        p0, p1, p2, p3 = p[l]
        q0, q1, q2, q3 = q[l]
        if strong:
            averages = [
                ((p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3, p0, p_out[l], 0),
                ((p2 + p1 + p0 + q0 + 2) >> 2, p1, p_out[l], 1),
                ((2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3, p2, p_out[l], 2),
                ((p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3, q0, q_out[l], 0),
                ((p0 + q0 + q1 + q2 + 2) >> 2, q1, q_out[l], 1),
                ((p0 + q0 + q1 + 3 * q2 + 2 * q3 + 4) >> 3, q2, q_out[l], 2),
            ]
            for index, (average, old, out, k) in enumerate(averages):
                edge(f"strong {index} rise <= 2 tc", average - old, 2 * tc + 1)
                edge(f"strong {index} fall <= 2 tc", old - average, 2 * tc + 1)
                out[k] = clip3(old - 2 * tc, old + 2 * tc, average)
            continue

        delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >> 4
        edge("delta < 10 tc", delta, tc * 10)
        edge("-delta < 10 tc", -delta, tc * 10)
        if abs(delta) >= tc * 10:
            continue
        edge("delta <= tc", delta, tc + 1)
        edge("-delta <= tc", -delta, tc + 1)
        regime = "high" if delta > tc else "low" if delta < -tc else "mid"
        delta = clip3(-tc, tc, delta)
        edge("p0 + delta >= 0", -(p0 + delta), 1)
        edge("p0 + delta <= 1023", p0 + delta, MAX_SAMPLE + 1)
        edge("q0 - delta >= 0", -(q0 - delta), 1)
        edge("q0 - delta <= 1023", q0 - delta, MAX_SAMPLE + 1)
        p_out[l][0] = clip1(p0 + delta)
        q_out[l][0] = clip1(q0 - delta)
        half = tc >> 1
        if side_p:
            delta_p = (((p2 + p0 + 1) >> 1) - p1 + delta) >> 1
            edge(f"delta p <= tc / 2, delta {regime}", delta_p, half + 1)
            edge(f"-delta p <= tc / 2, delta {regime}", -delta_p, half + 1)
            delta_p = clip3(-half, half, delta_p)
            edge("p1 + delta p >= 0", -(p1 + delta_p), 1)
            edge("p1 + delta p <= 1023", p1 + delta_p, MAX_SAMPLE + 1)
            p_out[l][1] = clip1(p1 + delta_p)
        if side_q:
            delta_q = (((q2 + q0 + 1) >> 1) - q1 - delta) >> 1
            edge(f"delta q <= tc / 2, delta {regime}", delta_q, half + 1)
            edge(f"-delta q <= tc / 2, delta {regime}", -delta_q, half + 1)
            delta_q = clip3(-half, half, delta_q)
            edge("q1 + delta q >= 0", -(q1 + delta_q), 1)
            edge("q1 + delta q <= 1023", q1 + delta_q, MAX_SAMPLE + 1)
            q_out[l][1] = clip1(q1 + delta_q)

    return p_out, q_out, (STRONG if strong else WEAK, side_p, side_q)


def chroma_segment(p, q, tc, filter_on):
    """Filter one chroma segment. p[l][k] and q[l][k] are lists of 4 lines of 2."""
    p_out = [list(line) for line in p]
    q_out = [list(line) for line in q]
    if not filter_on:
        return p_out, q_out
    for l in range(4):
        p0, p1 = p[l]
        q0, q1 = q[l]
        delta = (((q0 - p0) << 2) + p1 - q1 + 4) >> 3
        edge("chroma delta <= tc", delta, tc + 1)
        edge("chroma -delta <= tc", -delta, tc + 1)
        delta = clip3(-tc, tc, delta)
        edge("chroma p0 + delta >= 0", -(p0 + delta), 1)
        edge("chroma p0 + delta <= 1023", p0 + delta, MAX_SAMPLE + 1)
        edge("chroma q0 - delta >= 0", -(q0 - delta), 1)
        edge("chroma q0 - delta <= 1023", q0 - delta, MAX_SAMPLE + 1)
        p_out[l][0] = clip1(p0 + delta)
        q_out[l][0] = clip1(q0 - delta)
    return p_out, q_out


def pack_samples(side):
    value = 0
    for l, line in enumerate(side):
        for k, sample in enumerate(line):
            value |= sample << (10 * (len(line) * l + k))
    return value


def pack_params(bs, qp_p, qp_q, beta_offset, tc_offset):
    return (bs | (qp_p & 0x7F) << 2 | (qp_q & 0x7F) << 9
            | (beta_offset & 0xF) << 16 | (tc_offset & 0xF) << 20)


def in_range(*samples):
    return all(0 <= sample <= MAX_SAMPLE for sample in samples)


# random content, one luma or chroma side of four lines at a time

def flat_side(rng, width, level, noise):
    return [[clip1(level + rng.randint(-noise, noise)) for _ in range(width)] for _ in range(4)]


def ramp_side(width, level, slope, toward_edge):
    return [[clip1(level + slope * (k if toward_edge else -k)) for k in range(width)] for _ in range(4)]


def random_side(rng, width):
    return [[rng.randint(0, MAX_SAMPLE) for _ in range(width)] for _ in range(4)]


def step_pair(rng, width):
    """Two smooth sides with a step between them, the usual deblocking case."""
    level = rng.randint(0, MAX_SAMPLE)
    step = rng.choice([1, 2, 4, 8, 16, 32, 64, 128, 300]) * rng.choice([-1, 1])
    noise = rng.choice([0, 0, 1, 2, 4, 8, 20])
    return flat_side(rng, width, level, noise), flat_side(rng, width, level + step, noise)


def ramp_pair(rng, width):
    level = rng.randint(100, 900)
    slope = rng.choice([0, 1, 2, 3, 5, 8, 12])
    step = rng.randint(-40, 40)
    return ramp_side(width, level, slope, True), ramp_side(width, level + step, slope, False)


def extreme_pair(rng, width):
    """Sides at the ends of the range, where Clip1 and the strong clip act."""
    low, high = rng.choice([(0, MAX_SAMPLE), (MAX_SAMPLE, 0), (0, 40), (MAX_SAMPLE, MAX_SAMPLE - 40)])
    return flat_side(rng, width, low, 3), flat_side(rng, width, high, 3)


def mixed_pair(rng, width):
    """Smooth lines 0 and 3, which decide, and wild lines 1 and 2, which only follow."""
    p, q = step_pair(rng, width) if rng.random() < 0.5 else ramp_pair(rng, width)
    for l in (1, 2):
        for side in (p, q):
            side[l] = [rng.choice([rng.randint(0, 30), rng.randint(993, MAX_SAMPLE),
                                   rng.randint(0, MAX_SAMPLE)]) for _ in range(width)]
    return p, q


def segment_content(rng, width):
    kind = rng.random()
    if kind < 0.3:
        return step_pair(rng, width)
    if kind < 0.5:
        return ramp_pair(rng, width)
    if kind < 0.6:
        return extreme_pair(rng, width)
    if kind < 0.8:
        return mixed_pair(rng, width)
    return random_side(rng, width), random_side(rng, width)


# directed luma content: lines 0 and 3 decide, lines 1 and 2 are free

def split(rng, total, parts):
    """Random signed parts whose absolute values add up to total."""
    cuts = sorted(rng.randint(0, total) for _ in range(parts - 1))
    sizes = [b - a for a, b in zip([0] + cuts, cuts + [total])]
    return [size * rng.choice([-1, 1]) for size in sizes]


def deciding_line(p0, q0, curve_p, curve_q, reach_p, reach_q):
    """A line with the given second differences and p3 - p0, q3 - q0."""
    p = [p0, p0, p0 + curve_p, p0 + reach_p]
    q = [q0, q0, q0 + curve_q, q0 + reach_q]
    return p, q


def deciding_lines(rng, beta, tc, kind, above):
    """Lines 0 and 3 for one decision, placed just below or at one threshold.

    kind is strong or weak for a plain decision, or names the threshold.
    """
    gap_limit = (5 * tc + 1) >> 1
    side_limit = (beta + (beta >> 1)) >> 3
    curves = [[0, 0], [0, 0]]
    reaches = [[0, 0], [0, 0]]
    gaps = [rng.randint(0, gap_limit - 1), rng.randint(0, gap_limit - 1)]
    if kind == "weak":
        gaps = [gap_limit + rng.randint(0, 40), rng.randint(0, 60)]
    elif kind == "d":
        parts = split(rng, beta - 1 + above, 4)
        curves = [parts[:2], parts[2:]]
    elif kind == "smooth":
        line = rng.randint(0, 1)
        target = ((beta >> 2) + 1) // 2 - 1 + above
        curves[line] = split(rng, target, 2)
    elif kind == "reach":
        line = rng.randint(0, 1)
        reaches[line] = split(rng, (beta >> 3) - 1 + above, 2)
    elif kind == "gap":
        gaps[rng.randint(0, 1)] = gap_limit - 1 + above
    elif kind in ("side p", "side q"):
        side = 0 if kind == "side p" else 1
        parts = split(rng, side_limit - 1 + above, 2)
        curves[0][side] = parts[0]
        curves[1][side] = parts[1]
        gaps = [gap_limit + rng.randint(0, 40), rng.randint(0, 60)]
    lines = []
    for i in range(2):
        base = rng.randint(300, 700)
        sign = rng.choice([-1, 1])
        lines.append(deciding_line(base, base + sign * gaps[i], curves[i][0], curves[i][1],
                                   reaches[i][0], reaches[i][1]))
    return lines


def delta_line(rng, delta, p0=None, q0=None, p1=None, q1=None):
    """p0, p1, q0, q1 of a line whose weak-filter delta is exactly delta."""
    for _ in range(2000):
        total = 16 * delta + rng.randint(0, 15)
        if (total - 8) % 3:
            continue
        third = (total - 8) // 3
        low = max(-MAX_SAMPLE, -((MAX_SAMPLE - third) // 3))
        high = min(MAX_SAMPLE, (third + MAX_SAMPLE) // 3)
        if low > high:
            continue
        step0 = rng.randint(low, high)
        step1 = 3 * step0 - third
        if q0 is not None and p0 is None:
            line_p0 = q0 - step0
        else:
            line_p0 = p0 if p0 is not None else rng.randint(max(0, -step0), min(MAX_SAMPLE, MAX_SAMPLE - step0))
        if q1 is not None:
            line_p1 = q1 - step1
        else:
            line_p1 = p1 if p1 is not None else rng.randint(max(0, -step1), min(MAX_SAMPLE, MAX_SAMPLE - step1))
        line_q0 = line_p0 + step0
        line_q1 = line_p1 + step1
        if in_range(line_p0, line_p1, line_q0, line_q1):
            return line_p0, line_p1, line_q0, line_q1
    return None


def third_sample(rng, zero, one, term):
    """p2 such that ((p2 + p0 + 1) >> 1) - p1 equals term, or None."""
    value = 2 * (term + one) - zero - 1 + rng.randint(0, 1)
    return value if in_range(value) else None


def weak_lines(rng, tc, kind, above):
    """Lines 1 and 2 for the weak filter, placed at one threshold."""
    half = tc >> 1
    lines = []
    while len(lines) < 2:
        delta = rng.randint(-tc, tc)
        if kind == "delta 10 tc":
            delta = rng.choice([-1, 1]) * (10 * tc - 1 + above)
        elif kind == "delta tc":
            delta = rng.choice([-1, 1]) * (tc + above)
        elif kind == "delta p high":
            delta = tc + rng.randint(1, 9 * tc - 1)
        elif kind == "delta p low":
            delta = -tc - rng.randint(1, 9 * tc - 1)
        fixed = {}
        clip_kind = rng.choice(["p0", "q0", "p1", "q1"])
        clipped = clip3(-tc, tc, delta)
        edge_value = rng.choice([-1, 0, MAX_SAMPLE, MAX_SAMPLE + 1])
        if kind == "clip1" and clip_kind == "p0":
            fixed["p0"] = edge_value - clipped
        elif kind == "clip1" and clip_kind == "q0":
            fixed["q0"] = edge_value + clipped
        found = delta_line(rng, delta, **fixed)
        if found is None:
            continue
        p0, p1, q0, q1 = found
        target_p = rng.randint(-half - 2, half + 2)
        target_q = rng.randint(-half - 2, half + 2)
        if kind.startswith("delta p"):
            target_p = rng.choice([-1, 1]) * (half + above)
            target_q = rng.choice([-1, 1]) * (half + above)
        # the term is twice the second-sample offset, before its own halving
        p2 = third_sample(rng, p0, p1, 2 * target_p + rng.randint(0, 1) - clipped)
        q2 = third_sample(rng, q0, q1, 2 * target_q + rng.randint(0, 1) + clipped)
        if not kind.startswith("delta p"):
            p2 = rng.randint(0, MAX_SAMPLE) if p2 is None else p2
            q2 = rng.randint(0, MAX_SAMPLE) if q2 is None else q2
        if p2 is None or q2 is None:
            continue
        p = [p0, p1, p2, rng.randint(0, MAX_SAMPLE)]
        q = [q0, q1, q2, rng.randint(0, MAX_SAMPLE)]
        if kind == "clip1" and clip_kind in ("p1", "q1"):
            p, q = clip1_second(rng, tc, clip_kind, edge_value) or (None, None)
            if p is None:
                continue
        lines.append((p, q))
    return lines


def clip1_second(rng, tc, which, edge_value):
    """A line whose weak p1 or q1 lands at edge_value before Clip1."""
    half = tc >> 1
    for _ in range(200):
        offset = rng.randint(-half, half)
        delta = rng.randint(-tc, tc)
        # the neighbours sit near the second sample, as in a smooth block
        second = edge_value - offset
        first = clip1(second + rng.randint(-tc, tc))
        if which == "p1":
            found = delta_line(rng, delta, p0=first, p1=second)
        else:
            found = delta_line(rng, delta, q0=first, q1=second)
        if found is None:
            continue
        p0, p1, q0, q1 = found
        if which == "p1":
            p2 = third_sample(rng, p0, p1, 2 * offset + rng.randint(0, 1) - delta)
            q2 = rng.randint(0, MAX_SAMPLE)
        else:
            q2 = third_sample(rng, q0, q1, 2 * offset + rng.randint(0, 1) + delta)
            p2 = rng.randint(0, MAX_SAMPLE)
        if p2 is None or q2 is None:
            continue
        return [p0, p1, p2, rng.randint(0, MAX_SAMPLE)], [q0, q1, q2, rng.randint(0, MAX_SAMPLE)]
    return None


def strong_lines(rng, tc, above):
    """Lines 1 and 2 for the strong filter, one new value moved by about 2 tc."""
    lines = []
    while len(lines) < 2:
        p = [rng.randint(0, MAX_SAMPLE) for _ in range(4)]
        q = [rng.randint(0, MAX_SAMPLE) for _ in range(4)]
        p0, p1, p2, p3 = p
        q0, q1, q2, q3 = q
        move = rng.choice([-1, 1]) * (2 * tc + above)
        index = rng.randint(0, 5)
        # solve for one sample that enters the average with weight 1
        if index == 0:
            q[1] = 8 * (p0 + move) + rng.randint(0, 7) - (p2 + 2 * p1 + 2 * p0 + 2 * q0 + 4)
        elif index == 1:
            q[0] = 4 * (p1 + move) + rng.randint(0, 3) - (p2 + p1 + p0 + 2)
        elif index == 2:
            q[0] = 8 * (p2 + move) + rng.randint(0, 7) - (2 * p3 + 3 * p2 + p1 + p0 + 4)
        elif index == 3:
            p[1] = 8 * (q0 + move) + rng.randint(0, 7) - (2 * p0 + 2 * q0 + 2 * q1 + q2 + 4)
        elif index == 4:
            p[0] = 4 * (q1 + move) + rng.randint(0, 3) - (q0 + q1 + q2 + 2)
        else:
            p[0] = 8 * (q2 + move) + rng.randint(0, 7) - (q0 + q1 + 3 * q2 + 2 * q3 + 4)
        if in_range(*p, *q):
            lines.append((p, q))
    return lines


def directed_luma(rng, kind, above):
    """One segment placed at one threshold of the decisions or filters."""
    while True:
        qp = rng.randint(20, 51)
        bs = rng.choice([1, 2])
        beta_offset = rng.randint(-3, 6)
        tc_offset = rng.randint(-3, 6)
        beta, tc, _ = edge_params(bs, qp, qp, beta_offset, tc_offset, 0, 0)
        # a delta of 10 tc needs steps of up to 9.4 tc between the sides
        if beta >= 24 and tc >= 4 and (kind != "delta 10 tc" or tc <= 64):
            break
    if kind in ("d", "smooth", "reach", "gap", "side p", "side q"):
        deciding = deciding_lines(rng, beta, tc, kind, above)
        middle = [(p_line, q_line) for p_line, q_line in zip(*step_pair(rng, 4))][1:3]
    elif kind == "strong clip":
        deciding = deciding_lines(rng, beta, tc, "strong", 0)
        middle = strong_lines(rng, tc, above)
    else:
        deciding = deciding_lines(rng, beta, tc, "weak", 0)
        middle = weak_lines(rng, tc, kind, above)
    lines = [deciding[0], middle[0], middle[1], deciding[1]]
    p = [[clip1(sample) for sample in line[0]] for line in lines]
    q = [[clip1(sample) for sample in line[1]] for line in lines]
    return (bs, qp, qp, beta_offset, tc_offset), p, q


def directed_chroma(rng, kind, above):
    while True:
        qp = rng.randint(20, 51)
        chroma_qp_offset = rng.randint(-12, 12)
        tc_offset = rng.randint(-3, 6)
        _, tc, _ = edge_params(2, qp, qp, 0, tc_offset, 1, chroma_qp_offset)
        if tc >= 4:
            break
    p = []
    q = []
    while len(p) < 4:
        delta = rng.randint(-tc, tc)
        if kind == "delta tc":
            delta = rng.choice([-1, 1]) * (tc + above)
        total = 8 * delta + rng.randint(0, 7) - 4
        step0 = total // 4 + rng.randint(-30, 30)
        inner = total - 4 * step0
        p0 = rng.randint(0, MAX_SAMPLE)
        if kind == "clip1":
            edge_value = rng.choice([-1, 0, MAX_SAMPLE, MAX_SAMPLE + 1])
            clipped = clip3(-tc, tc, delta)
            p0 = edge_value - clipped if rng.random() < 0.5 else edge_value + clipped - step0
        q0 = p0 + step0
        p1 = rng.randint(0, MAX_SAMPLE)
        q1 = p1 - inner
        if in_range(p0, p1, q0, q1):
            p.append([p0, p1])
            q.append([q0, q1])
    return (2, qp, qp, 0, tc_offset), chroma_qp_offset, p, q


# the strong clip and Clip1 cases spread over many samples, so they come more often
LUMA_KINDS = ["d", "smooth", "reach", "gap", "side p", "side q", "strong clip", "strong clip",
              "strong clip", "delta 10 tc", "delta tc", "delta p", "delta p high",
              "delta p low", "clip1", "clip1"]
CHROMA_KINDS = ["delta tc", "clip1"]


def params_records(rng):
    records = []

    def add(bs, qp_p, qp_q, beta_offset, tc_offset, chroma, chroma_qp_offset):
        beta, tc, filter_on = edge_params(bs, qp_p, qp_q, beta_offset, tc_offset,
                                          chroma, chroma_qp_offset)
        word = (pack_params(bs, qp_p, qp_q, beta_offset, tc_offset)
                | chroma << 24 | (chroma_qp_offset & 0x1F) << 25
                | beta << 32 | tc << 41 | filter_on << 48)
        records.append(word)

    # every legal qPL with every offset at the table ends
    for qp in range(-12, 52):
        for offset in range(-6, 7):
            for bs in range(4):
                add(bs, qp, qp + (bs & 1), offset, -offset, 0, 0)
    # chroma mapping over every qPi with every chroma offset
    for qp in range(-12, 52):
        for chroma_qp_offset in range(-12, 13):
            add(2, qp, qp, 0, rng.randint(-6, 6), 1, chroma_qp_offset)
    # whole encodable range, including values outside the legal one
    for _ in range(4000):
        add(rng.randint(0, 3), signed(rng.getrandbits(7), 7), signed(rng.getrandbits(7), 7),
            signed(rng.getrandbits(4), 4), signed(rng.getrandbits(4), 4),
            rng.randint(0, 1), signed(rng.getrandbits(5), 5))
    return records


def luma_record(params, p, q, counts):
    beta, tc, filter_on = edge_params(*params, 0, 0)
    p_out, q_out, (decision, side_p, side_q) = luma_segment(p, q, beta, tc, filter_on)
    key = (decision, side_p, side_q)
    counts[key] = counts.get(key, 0) + 1
    return (pack_samples(p) | pack_samples(q) << 160
            | pack_samples(p_out) << 320 | pack_samples(q_out) << 480
            | pack_params(*params) << 640
            | (decision | side_p << 2 | side_q << 3) << 664)


def luma_records(rng, count_random, count_directed):
    records = []
    counts = {}
    for index in range(count_random):
        bs = rng.choice([0, 1, 2, 2, 2, 3])
        qp_p = rng.randint(-12, 51)
        qp_q = clip3(-12, 51, qp_p + rng.randint(-6, 6))
        beta_offset = rng.randint(-6, 6)
        tc_offset = rng.randint(-6, 6)
        if index % 4 == 0:
            qp_p = qp_q = rng.randint(30, 51)
            beta_offset = rng.randint(0, 6)
        p, q = segment_content(rng, 4)
        records.append(luma_record((bs, qp_p, qp_q, beta_offset, tc_offset), p, q, counts))
    for index in range(count_directed):
        kind = LUMA_KINDS[index % len(LUMA_KINDS)]
        params, p, q = directed_luma(rng, kind, index // len(LUMA_KINDS) % 2)
        records.append(luma_record(params, p, q, counts))
    return records, counts


def chroma_record(params, chroma_qp_offset, p, q):
    _, tc, filter_on = edge_params(*params, 1, chroma_qp_offset)
    p_out, q_out = chroma_segment(p, q, tc, filter_on)
    return (pack_samples(p) | pack_samples(q) << 80
            | pack_samples(p_out) << 160 | pack_samples(q_out) << 240
            | pack_params(*params) << 320
            | (chroma_qp_offset & 0x1F) << 344)


def chroma_records(rng, count_random, count_directed):
    records = []
    for _ in range(count_random):
        bs = rng.choice([0, 1, 2, 2, 2, 3])
        qp_p = rng.randint(-12, 51)
        qp_q = clip3(-12, 51, qp_p + rng.randint(-6, 6))
        params = (bs, qp_p, qp_q, rng.randint(-6, 6), rng.randint(-6, 6))
        p, q = segment_content(rng, 2)
        records.append(chroma_record(params, rng.randint(-12, 12), p, q))
    for index in range(count_directed):
        kind = CHROMA_KINDS[index % len(CHROMA_KINDS)]
        params, chroma_qp_offset, p, q = directed_chroma(rng, kind, index // len(CHROMA_KINDS) % 2)
        records.append(chroma_record(params, chroma_qp_offset, p, q))
    return records


def write_hex(path, records, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as out:
        out.write("// generated by tb/unit/gen_filter_vectors.py\n")
        for word in records:
            out.write(f"{word:0{digits}x}\n")


def self_check():
    """Hand-worked segments, so that the reference is not only checked by itself."""
    # QpY 37 both sides, offsets 0: beta' 36, tC' 4 (bS 2 gives Q = 39 and tC' 5)
    assert edge_params(2, 37, 37, 0, 0, 0, 0) == (144, 20, 1)
    assert edge_params(1, 37, 37, 0, 0, 0, 0) == (144, 16, 1)
    # chroma: qPi 37 maps to 34, Q = 36 gives tC' 4
    assert edge_params(2, 37, 37, 0, 0, 1, 0) == (144, 16, 1)
    assert edge_params(1, 37, 37, 0, 0, 1, 0)[2] == 0
    # qPi above 43 is qPi - 6: 51 + 12 = 63 gives QpC 57, Q clipped to 53, tC' 24
    assert edge_params(2, 51, 51, 0, 0, 1, 12) == (256, 96, 1)
    # flat sides with a step of 8 at beta 144 and tc 20: strong filter
    p = [[500] * 4 for _ in range(4)]
    q = [[508] * 4 for _ in range(4)]
    p_out, q_out, decision = luma_segment(p, q, 144, 20, 1)
    assert decision == (STRONG, 1, 1)
    # p0' = (500 + 1000 + 1000 + 1016 + 508 + 4) >> 3 = 503
    assert [p_out[0][0], p_out[0][1], p_out[0][2]] == [503, 502, 501]
    assert [q_out[0][0], q_out[0][1], q_out[0][2]] == [505, 506, 507]
    # a step of 60 at tc 20 fails the (5 tc + 1) >> 1 = 50 test: weak filter,
    # delta = (540 - 180 + 8) >> 4 = 23, clipped to 20
    q = [[560] * 4 for _ in range(4)]
    p_out, q_out, decision = luma_segment(p, q, 144, 20, 1)
    assert decision == (WEAK, 1, 1)
    # p1: ((500 + 500 + 1) >> 1) - 500 + 20 = 20, >> 1 = 10, within tc >> 1 = 10
    assert p_out[1] == [520, 510, 500, 500] and q_out[1] == [540, 550, 560, 560]
    # chroma: step of 60, delta = (240 - 60 + 4) >> 3 = 23, clipped to tc 16
    p_out, q_out = chroma_segment([[500, 500]] * 4, [[560, 560]] * 4, 16, 1)
    assert p_out[2] == [516, 500] and q_out[2] == [544, 560]
    events.clear()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/unit_filter")
    parser.add_argument("--seed", type=int, default=20)
    args = parser.parse_args()

    self_check()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    params = params_records(rng)
    luma, counts = luma_records(rng, 3000, 3200)
    chroma = chroma_records(rng, 1500, 400)
    write_hex(out / "params.hex", params, 52)
    write_hex(out / "luma.hex", luma, 672)
    write_hex(out / "chroma.hex", chroma, 352)

    for key in sorted(counts):
        print(f"luma class {key[0]} dEp {key[1]} dEq {key[2]}: {counts[key]}")
    for name in sorted(events):
        print(f"{events[name]:6d}  {name}")
    print(f"records: params {len(params)}, luma {len(luma)}, chroma {len(chroma)}")

    # every class and both sides of every threshold must be in the vectors
    needed = [(OFF, 0, 0), (WEAK, 0, 0), (WEAK, 1, 0), (WEAK, 0, 1), (WEAK, 1, 1), (STRONG, 1, 1)]
    missing = [str(key) for key in needed if counts.get(key, 0) < 20]
    thresholds = {name.rsplit(", ", 1)[0] for name in events}
    for name in sorted(thresholds):
        for side in ("just below", "at"):
            if events.get(f"{name}, {side}", 0) < 10:
                missing.append(f"{name}, {side}")
    if missing:
        raise SystemExit("too few vectors: " + "; ".join(missing))


if __name__ == "__main__":
    main()

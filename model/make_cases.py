#!/usr/bin/env python3
# =============================================================================
# make_cases.py : generates the testbench cases under tests/cases
# =============================================================================

import argparse
import json
import math
import os
import random
import sys
import textwrap

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bps_model as bps

MAX_CASE_BEATS = 5000


# -----------------------------------------------------------------------------
# Stream builder
# -----------------------------------------------------------------------------

class Segment:
    def __init__(self):
        self.beats = []
        self.read_tag = 0xA000

    def packet(self, words):
        self.beats += [(word, index == len(words) - 1) for index, word in enumerate(words)]

    def vector(self, tag, first, last, beams):
        self.beats += bps.vector_packet(tag, first, last, beams)

    def user(self, tag, vectors, between=None):
        for index, beams in enumerate(vectors):
            if index and between:
                between(index)
            self.vector(tag, index == 0, index == len(vectors) - 1, beams)

    def write(self, address, value, tag=0):
        self.packet([bps.write_header(tag, address, value)])

    def read(self, address, tag=None):
        if tag is None:
            tag = self.read_tag
            self.read_tag = (self.read_tag + 1) & 0xFFFF
        self.packet([bps.read_header(tag, address)])

    def read_all(self):
        for address in sorted(bps.REGISTER_NAMES):
            self.read(address)


# -----------------------------------------------------------------------------
# Beam generators
# -----------------------------------------------------------------------------

def clip16(value):
    return max(-32768, min(32767, value))


def spread(rng, level):
    if level <= 0:
        return 0
    return sum(rng.randint(-level, level) for _ in range(3)) // 2


def zero_beams():
    return [(0, 0)] * bps.BEAMS


def channel_user(rng, count, level):
    """A few propagation paths, each leaking into its neighbour beams."""
    paths = []
    for _ in range(rng.randint(1, 3)):
        centre = rng.randrange(bps.BEAMS)
        gain = rng.randint(max(1, level // 4), max(1, level))
        beams = [(centre + offset) % bps.BEAMS for offset in (-1, 0, 1)]
        weights = [(rng.randint(-24, 24), rng.randint(-24, 24)), (64, 0), (rng.randint(-24, 24), rng.randint(-24, 24))]
        paths.append((gain, beams, weights))
    floor = max(1, level // 32)

    vectors = []
    for _ in range(count):
        sums = [[spread(rng, floor), spread(rng, floor)] for _ in range(bps.BEAMS)]
        for gain, beams, weights in paths:
            real = spread(rng, gain)
            imag = spread(rng, gain)
            for beam, (weight_real, weight_imag) in zip(beams, weights):
                sums[beam][0] += (real * weight_real - imag * weight_imag) >> 6
                sums[beam][1] += (real * weight_imag + imag * weight_real) >> 6
        vectors.append([(clip16(real), clip16(imag)) for real, imag in sums])
    return vectors


def level_for_shift(rng, shift):
    bits = rng.randint(max(3, (shift + 10) // 2), 15)
    return rng.randint(1 << (bits - 1), (1 << bits) - 1)


def full_scale_beams(rng):
    choices = (-32768, -32767, 32767)
    return [(rng.choice(choices), rng.choice(choices)) for _ in range(bps.BEAMS)]


def four_squares(total, limit=32767):
    """Four integers of magnitude <= limit whose squares sum to total."""
    if total & (total - 1) == 0 and total > 1:
        bits = total.bit_length() - 1
        if bits % 2 == 0 and 1 << (bits // 2) <= limit:
            return 1 << (bits // 2), 0, 0, 0
        if bits % 2 == 0:
            return (1 << (bits // 2 - 1),) * 4
        return 1 << (bits // 2), 1 << (bits // 2), 0, 0
    for a in range(min(limit, math.isqrt(total)), -1, -1):
        rest_a = total - a * a
        if 3 * limit * limit < rest_a:
            break
        if not three_squares_exist(rest_a):
            continue
        for b in range(min(limit, math.isqrt(rest_a)), -1, -1):
            rest_b = rest_a - b * b
            if 2 * limit * limit < rest_b:
                break
            for c in range(min(limit, math.isqrt(rest_b)), -1, -1):
                if 2 * c * c < rest_b:
                    break
                d = math.isqrt(rest_b - c * c)
                if d * d == rest_b - c * c:
                    return a, b, c, d
    raise ValueError(f"no four squares for {total}")


def three_squares_exist(value):
    while value and value % 4 == 0:
        value //= 4
    return value % 8 != 7


def power_pair_vectors(beam, total, other_beam, other_total):
    """Two vectors at s = 0 giving exact powers to two beams."""
    a, b, c, d = four_squares(total)
    e, f, g, h = four_squares(other_total)
    first = zero_beams()
    second = zero_beams()
    first[beam] = (a, -b)
    second[beam] = (c, d)
    first[other_beam] = (h, g)
    second[other_beam] = (-f, e)
    return [first, second]


def correlation_excess(i, j, imaginary):
    """At s = 2, powers of 65535 and a correlation part of 65536 (e = 0)."""
    vectors = []
    for a, b in ((511, 0), (31, 7), (2, 0)):
        vector = zero_beams()
        vector[i] = (a, b)
        vector[j] = (b, -a) if imaginary else (a, b)
        vectors.append(vector)

    # rounding half up adds one to the part, and to only one power, twice
    extra = (((-1, 0), (-1, 2)), ((-2, -1), (0, 1))) if imaginary else (((-1, 0), (-2, -1)), ((-2, -1), (-1, 0)))
    for first, second in extra:
        vector = zero_beams()
        vector[i] = first
        vector[j] = second
        vectors.append(vector)
    return vectors


def best_pairs(vectors, shift, noise):
    covariance = bps.Covariance(shift)
    for beams in vectors:
        covariance.add_vector(beams)
    _, metrics = bps.pair_metrics(covariance, noise)
    best = max(metrics)
    return [k for k, metric in enumerate(metrics) if metric == best]


def tie_shared_beam(a, b, c, strong, weak):
    """Pairs (a, b) and (a, c) tie: b and c share a vector, a has its own."""
    first = zero_beams()
    second = zero_beams()
    first[a] = strong
    second[b] = weak
    second[c] = (-weak[1], weak[0])
    return [first, second]


def tie_disjoint(i1, j1, i2, j2, value, extra_i, extra_j):
    """Pairs (i1, j1) and (i2, j2) tie under the swap i1<->i2, j1<->j2."""
    vectors = []
    for beams in ((i1, j2), (i2, j1)):
        vector = zero_beams()
        for beam in beams:
            vector[beam] = value
        vectors.append(vector)
    for beams, extra in (((i1, i2), extra_i), ((j1, j2), extra_j)):
        vector = zero_beams()
        for beam in beams:
            vector[beam] = extra
        vectors.append(vector)
    return vectors


def strongest_pair(rng, i, j):
    """One vector whose two strongest beams are i and j; with a large noise
    term the metric follows the sum of the two powers."""
    vector = [(rng.randint(-700, 700), rng.randint(-700, 700)) for _ in range(bps.BEAMS)]
    vector[i] = (rng.randint(1800, 2000), rng.randint(-300, 300))
    vector[j] = (rng.randint(-300, 300), -rng.randint(1800, 2000))
    return vector


def two_squares(total, limit=65535):
    """x >= y >= 0 with x^2 + y^2 = total and x <= limit, or None."""
    if total < 0 or total % 4 == 3:
        return None
    for x in range(min(limit, math.isqrt(total)), -1, -1):
        rest = total - x * x
        if rest > x * x:
            return None
        y = math.isqrt(rest)
        if y * y == rest:
            return x, y
    return None


def hub_contender(rng, noise, hub_amplitude, target, power_range, square_range):
    """Beam values that put the metric of pair (hub, j) exactly on target.

    The hub holds (A, 0) in one vector and (1, 0) in another, so the
    correlation is A q + t for the beam's conj(q) and conj(t) in those
    vectors. A third vector tops the beam's power up to P, and the metric is
    (n + A^2 + 1)(n + P) - |A q + t|^2 at e = 0.
    """
    loading = noise + hub_amplitude ** 2 + 1
    low = max(power_range[0], -(-(target + square_range[0]) // loading) - noise)
    high = min(power_range[1], (target + square_range[1]) // loading - noise)
    powers = list(range(low, high + 1))
    rng.shuffle(powers)
    for power in powers[:400]:
        square = loading * (noise + power) - target
        if not square_range[0] <= square <= square_range[1]:
            continue
        found = two_squares(square)
        if found is None:
            continue
        real, imag = found if rng.random() < 0.5 else found[::-1]
        real *= rng.choice((-1, 1))
        imag *= rng.choice((-1, 1))
        coarse = ((real + hub_amplitude // 2) // hub_amplitude, (imag + hub_amplitude // 2) // hub_amplitude)
        fine = (real - hub_amplitude * coarse[0], imag - hub_amplitude * coarse[1])
        top = power - sum(part * part for part in coarse + fine)
        filler = two_squares(top, 32767) if top >= 0 else None
        if filler is None:
            continue
        return {"coarse": (coarse[0], -coarse[1]), "fine": (fine[0], -fine[1]), "top": filler}
    return None


def near_tie_user(rng, decisive_bit, mode, high_fill):
    """One hub beam and up to seven partners whose metrics lie within 2^18 of
    the best.

    The best pair (hub, j) and the runner-up agree in metric bits 18 to 34
    and in bit 0, and bit decisive_bit is the highest bit in which they
    differ, by a difference of two. high_fill sets the best metric's low
    bits above decisive_bit. The other partners sit on the low bits'
    extremes (all ones, all zeros) and just below bit 18's boundary. Every
    partner but one has a lower pair index than the best, so a compare that
    lost a low bit would take it on the tie rule. At three lanes the
    runner-up is the lane below the best in its cycle (mode 0), the last lane
    of the cycle before (mode 1), or in an earlier row (mode 2).
    """
    for _ in range(1000):
        noise = rng.choice((rng.randrange(0, 256), rng.randrange(256, 0x4000), rng.randrange(0x4000, 0x10000), 0xFFFF))
        hub_amplitude = rng.randint(200, 255)
        hub_power = hub_amplitude ** 2 + 1
        power_range = (8000, hub_power - 8000)
        square_range = (1 << 20, min((1 << 32) - 1, 7000 * (noise + power_range[0])))

        # hub and beam of the best pair
        if mode == 2:
            hub = rng.randint(3, 20)
        else:
            hub = rng.randint(0, 20)
        columns = [j for j in range(max(hub + 2, 7), bps.BEAMS)
                   if mode == 2 or (bps.PAIRS.index((hub, j)) % 3 == 0) == (mode == 1)]
        if not columns:
            continue
        best_beam = rng.choice(columns)
        if mode == 2:
            runner_beam = rng.randrange(hub)
        else:
            runner_beam = best_beam - 1
        below = [j for j in range(best_beam) if j not in (hub, runner_beam)]
        above = list(range(best_beam + 1, bps.BEAMS))
        if len(below) < 4:
            continue

        # metric targets
        power = rng.randint(power_range[0] + 2000, power_range[1] - 2000)
        square = rng.randint(square_range[0], square_range[1])
        window = ((noise + hub_power) * (noise + power) - square) >> 18
        mask = (1 << 18) - 1
        low = 1 << decisive_bit | rng.randrange(2)
        low |= high_fill & mask & ~((2 << decisive_bit) - 1)
        best = window << 18 | low
        targets = {best_beam: best, runner_beam: best - 2}
        others = [window << 18 | (low & 1), (window << 18) - 1, best - (1 << 18) + 2]
        if decisive_bit > 1:
            others.append(best - (1 << decisive_bit))
        others = [value for value in others if value < best - 2 and value > best - (1 << 18)]
        for beam, value in zip(rng.sample(below, len(others)), others):
            targets[beam] = value
        if above:
            targets[rng.choice(above)] = best - (2 << rng.randrange(17))

        # beam values
        vectors = [zero_beams() for _ in range(3)]
        vectors[0][hub] = (hub_amplitude, 0)
        vectors[1][hub] = (1, 0)
        for beam, target in targets.items():
            found = hub_contender(rng, noise, hub_amplitude, target, power_range, square_range)
            if found is None:
                break
            vectors[0][beam] = found["coarse"]
            vectors[1][beam] = found["fine"]
            vectors[2][beam] = found["top"]
        else:
            covariance = bps.Covariance(0)
            for beams in vectors:
                covariance.add_vector(beams)
            exponent, metrics = bps.pair_metrics(covariance, noise)
            order = sorted(range(len(metrics)), key=lambda k: -metrics[k])
            best_index = bps.PAIRS.index(tuple(sorted((hub, best_beam))))
            runner_index = bps.PAIRS.index(tuple(sorted((hub, runner_beam))))
            if (exponent == 0 and order[:2] == [best_index, runner_index]
                    and metrics[best_index] == best and metrics[runner_index] == best - 2
                    and all(metrics[bps.PAIRS.index(tuple(sorted((hub, beam))))] == target
                            for beam, target in targets.items())):
                return noise, vectors
    raise SystemExit(f"lowbits: no user found for bit {decisive_bit}")


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_workload(rng):
    segment = Segment()
    shift = 0
    vectors = 0
    tag = rng.randrange(0x10000)
    while vectors < 40:
        if vectors and rng.random() < 0.3:
            if rng.random() < 0.5:
                shift = rng.randrange(16)
                segment.write(bps.ADDR_SHIFT, shift, tag=rng.randrange(0x10000))
            else:
                segment.write(bps.ADDR_NOISE, rng.randrange(1 << rng.randint(1, 16)), tag=rng.randrange(0x10000))
        count = min(rng.randint(1, 4), 40 - vectors)
        segment.user(tag, channel_user(rng, count, level_for_shift(rng, shift)))
        vectors += count
        tag = (tag + rng.randint(1, 99)) & 0xFFFF
    return [segment]


def case_backpressure(rng):
    segment = Segment()
    shift = 0
    vectors = 0
    tag = 0x2000
    while vectors < 20:
        if rng.random() < 0.5:
            shift = rng.randrange(12)
            segment.write(bps.ADDR_SHIFT, shift)
        if rng.random() < 0.5:
            segment.write(bps.ADDR_NOISE, rng.randrange(4096))
        for _ in range(rng.randint(0, 3)):
            segment.read(rng.randrange(6))
        count = min(rng.randint(1, 3), 20 - vectors)

        def between(index):
            for _ in range(rng.randint(0, 2)):
                segment.read(rng.randrange(6))

        segment.user(tag, channel_user(rng, count, level_for_shift(rng, shift)), between)
        vectors += count
        tag += 1
        segment.read(bps.ADDR_VECTOR_COUNT)
    segment.read_all()
    return [segment]


def case_config(rng):
    segment = Segment()

    # reset values
    segment.read_all()

    # only the register's width is written
    segment.write(bps.ADDR_SHIFT, 0xFFFF_FFF3)
    segment.write(bps.ADDR_NOISE, 0x1234_0100)
    segment.read(bps.ADDR_SHIFT)
    segment.read(bps.ADDR_NOISE)

    # ten buffered users with writes between them
    for index in range(10):
        segment.user(0x3000 + index, channel_user(rng, 1, rng.randint(2000, 30000)))
        if index % 2:
            segment.write(bps.ADDR_SHIFT, rng.randrange(16))
        else:
            segment.write(bps.ADDR_NOISE, rng.randrange(0x10000))
    segment.read(bps.ADDR_SHIFT)
    segment.read(bps.ADDR_NOISE)

    # writes while a user is open apply to the next user
    def mid_user(index):
        segment.write(bps.ADDR_SHIFT, 2 * index)
        segment.write(bps.ADDR_NOISE, 0x0400 * index)
        segment.read(bps.ADDR_SHIFT)
        segment.read(bps.ADDR_NOISE)

    segment.write(bps.ADDR_SHIFT, 9)
    segment.write(bps.ADDR_NOISE, 0)
    segment.user(0x3100, channel_user(rng, 3, 20000), mid_user)
    segment.user(0x3101, channel_user(rng, 2, 20000), mid_user)
    segment.user(0x3102, channel_user(rng, 1, 20000))

    # read-only and unknown addresses
    for address in (bps.ADDR_ID, bps.ADDR_VECTOR_COUNT, bps.ADDR_USER_COUNT, bps.ADDR_ERROR_COUNT, 0x06, 0x80, 0xFF):
        segment.write(address, 0xFFFF_FFFF)
    segment.read_all()
    for address in (0x06, 0x10, 0x7F, 0xFF):
        segment.read(address)

    # fields outside a packet's own are ignored
    segment.packet([bps.read_header(0x3200, bps.ADDR_NOISE) | 0xDEAD_BEEF << 32 | 3 << 20])
    segment.packet([bps.write_header(0x3201, bps.ADDR_NOISE, 0x0000_0155) | 3 << 20 | 0x5A << 64])
    segment.user(0x3103, channel_user(rng, 2, 15000))
    segment.read_all()
    return [segment]


def case_malformed(rng):
    segment = Segment()
    loud = channel_user(rng, 12, 32767)

    segment.write(bps.ADDR_SHIFT, 4)
    segment.write(bps.ADDR_NOISE, 300)
    segment.user(0x4000, channel_user(rng, 2, 8000))

    # E1: unknown types, one beat and several
    segment.packet([0x0 | 0x4001 << 4])
    segment.packet([0xF | 0x4002 << 4])
    segment.packet([0x4 | 0x4003 << 4, bps.read_header(0x4004, bps.ADDR_ID), bps.read_header(0x4005, bps.ADDR_ID)])
    segment.read(bps.ADDR_ERROR_COUNT)

    # malformed packets inside an open user
    good = channel_user(rng, 3, 8000)
    segment.vector(0x4010, True, False, good[0])
    segment.packet([bps.vector_header(0x4010, False, False)])
    segment.packet([bps.vector_header(0x4010, False, True)] + bps.data_beats(loud[0])[:1])
    segment.packet([bps.vector_header(0x4010, False, False)] + bps.data_beats(loud[1])[:7])
    segment.vector(0x4010, False, False, good[1])
    segment.vector(0x4011, False, False, loud[2])
    segment.vector(0x4011, False, True, loud[3])
    segment.vector(0x4012, True, False, loud[4])
    segment.vector(0x4012, True, True, loud[5])
    segment.read(bps.ADDR_ERROR_COUNT)
    segment.read(bps.ADDR_VECTOR_COUNT)
    segment.read(bps.ADDR_USER_COUNT)
    segment.vector(0x4010, False, True, good[2])

    # E5: no user open
    segment.vector(0x4010, False, True, loud[6])
    segment.vector(0x4020, False, False, loud[7])

    # E3: extra data beats, some that look like headers
    segment.packet([bps.vector_header(0x4030, True, True)] + bps.data_beats(loud[8]) + [0])
    segment.packet([bps.vector_header(0x4031, True, True)] + bps.data_beats(loud[9])
                   + [bps.read_header(0x4032, bps.ADDR_ID), bps.vector_header(0x4033, True, True), 0x55])
    segment.read(bps.ADDR_ERROR_COUNT)

    # E4: configuration packets longer than one beat
    segment.packet([bps.write_header(0x4040, bps.ADDR_SHIFT, 11), 0])
    segment.packet([bps.read_header(0x4041, bps.ADDR_ID), 0, bps.read_header(0x4042, bps.ADDR_ID)])
    segment.read(bps.ADDR_SHIFT)

    # E8: read-only and unknown addresses
    segment.write(bps.ADDR_ID, 0)
    segment.write(bps.ADDR_VECTOR_COUNT, 0)
    segment.write(0x40, 7)
    segment.read(bps.ADDR_ID)
    segment.read(bps.ADDR_VECTOR_COUNT)

    # a short first vector opens no user
    segment.packet([bps.vector_header(0x4050, True, False)] + bps.data_beats(loud[10])[:7])
    segment.vector(0x4050, False, True, loud[11])

    # unknown address read
    segment.read(0x2A)

    # closing user
    segment.user(0x4060, channel_user(rng, 2, 8000))
    segment.read(bps.ADDR_ERROR_COUNT)
    segment.read(bps.ADDR_VECTOR_COUNT)
    segment.read(bps.ADDR_USER_COUNT)
    return [segment]


def case_saturation(rng):
    segment = Segment()
    negative = [(-32768, -32768)] * bps.BEAMS

    # one vector at the extreme, without and with noise
    segment.user(0x5000, [negative])
    segment.write(bps.ADDR_NOISE, 0xFFFF)
    segment.user(0x5001, [negative])
    segment.write(bps.ADDR_NOISE, 0)

    # many full-scale vectors
    segment.user(0x5002, [full_scale_beams(rng) for _ in range(12)])

    # mixed signs: real parts saturate negative, imaginary parts both ways
    mixed = [((32767, 32767) if beam % 2 else (-32768, -32768)) for beam in range(bps.BEAMS)]
    quadrature = [((32767, -32768) if beam % 3 else (-32768, -32768)) for beam in range(bps.BEAMS)]
    segment.user(0x5003, [mixed, quadrature, mixed, quadrature, mixed])

    # a large part of a pair after its sum has saturated
    back = [list(negative) for _ in range(3)]
    back[2][0] = (32767, 32767)
    back[2][5] = (0, 32767)
    segment.user(0x5004, back)

    # saturation with a shift
    segment.write(bps.ADDR_SHIFT, 1)
    segment.user(0x5005, [full_scale_beams(rng) for _ in range(6)])
    segment.write(bps.ADDR_SHIFT, 0)
    segment.write(bps.ADDR_NOISE, 0x8000)
    segment.user(0x5006, [full_scale_beams(rng) for _ in range(2)])

    # correlation parts that reach 2^16 at e = 0 and saturate to 17 bits
    segment.write(bps.ADDR_SHIFT, 2)
    segment.write(bps.ADDR_NOISE, 1000)
    for tag, i, j, imaginary in ((0x5007, 4, 9, False), (0x5008, 12, 30, True)):
        covariance = bps.Covariance(2)
        for beams in correlation_excess(i, j, imaginary):
            covariance.add_vector(beams)
        k = bps.PAIRS.index((i, j))
        part = covariance.imag[k] if imaginary else covariance.real[k]
        assert (max(covariance.power), part) == (0xFFFF, 0x10000)
        segment.user(tag, correlation_excess(i, j, imaginary))
    return [segment]


def case_exponent(rng):
    segment = Segment()

    # exponent boundaries: largest power 2^(16+e) - 1, then 2^(16+e)
    tag = 0x6000
    for exponent in (0, 1, 7, 14):
        for total in ((1 << (16 + exponent)) - 1, 1 << (16 + exponent)):
            other = total * 5 // 8 | 1
            segment.user(tag, power_pair_vectors(tag % 7, total, 20 + tag % 9, other))
            tag += 1

    # e = 15 with and without saturation
    segment.user(tag, power_pair_vectors(3, (1 << 31) - 1, 30, 1 << 30))
    segment.user(tag + 1, [full_scale_beams(rng)])
    tag += 2

    # e = 0 with small powers, then with every product rounded away
    segment.user(tag, channel_user(rng, 3, 60))
    segment.write(bps.ADDR_SHIFT, 15)
    segment.user(tag + 1, channel_user(rng, 2, 90))
    segment.write(bps.ADDR_SHIFT, 0)
    tag += 2

    # NOISE = 65535 with small powers and at e = 15
    segment.write(bps.ADDR_NOISE, 0xFFFF)
    a, b, c, d = four_squares(0xFFFF)
    largest = [zero_beams() for _ in range(4)]
    largest[0][3] = (a, -b)
    largest[1][3] = (c, d)
    largest[2][17] = (-b, a)
    largest[3][17] = (d, -c)
    segment.user(tag, largest)
    segment.user(tag + 1, channel_user(rng, 2, 100))
    segment.user(tag + 2, power_pair_vectors(8, (1 << 31) - 1, 12, (3 << 29) + 1))
    segment.user(tag + 3, channel_user(rng, 3, 30000))
    segment.read(bps.ADDR_NOISE)
    return [segment]


def case_ties(rng):
    segment = Segment()

    # every metric equal
    segment.user(0x7000, [zero_beams()])
    segment.write(bps.ADDR_NOISE, 100)
    segment.user(0x7001, [zero_beams(), zero_beams()])
    segment.user(0x7002, [[(1234, -567)] * bps.BEAMS, [(-89, 4321)] * bps.BEAMS])
    segment.write(bps.ADDR_NOISE, 0)

    # Equal beams tie only where both pairs have the same orientation, because
    # the floor shift of a negated imaginary part can differ by one.
    for tag, copies in ((0x7010, (6, 19)), (0x7011, (14, 27))):
        while True:
            vectors = channel_user(rng, 3, 6000)
            for vector in vectors:
                vector[copies[1]] = vector[copies[0]]
            best = best_pairs(vectors, 0, 0)
            if len(best) >= 2 and best[0] != 0:
                break
        segment.user(tag, vectors)

    # Every pair negative: each beam rounds to a power of one in its own vector,
    # while each of its correlations rounds to one in two vectors.
    segment.write(bps.ADDR_SHIFT, 15)
    vectors = []
    for beam in range(bps.BEAMS):
        vector = [(75, 0)] * bps.BEAMS
        vector[beam] = (221, 0)
        vectors.append(vector)
    assert len(best_pairs(vectors, 15, 0)) == len(bps.PAIRS)
    segment.user(0x7012, vectors)
    segment.write(bps.ADDR_SHIFT, 0)

    # two pairs sharing a beam, in chosen lanes of one word or of adjacent words
    tag = 0x7020
    for a, b, c in ((0, 2, 3), (2, 3, 5), (2, 5, 6), (0, 4, 5), (1, 9, 30), (29, 30, 31)):
        vectors = tie_shared_beam(a, b, c, (9000, -7000), (6000, 2500))
        assert best_pairs(vectors, 0, 0) == [bps.PAIRS.index((a, b)), bps.PAIRS.index((a, c))]
        segment.user(tag, vectors)
        tag += 1

    # two disjoint pairs
    vectors = tie_disjoint(5, 20, 9, 13, (7000, 3000), (2000, -1000), (1000, 2000))
    assert best_pairs(vectors, 0, 0) == [bps.PAIRS.index((5, 20)), bps.PAIRS.index((9, 13))]
    segment.user(tag, vectors)
    segment.write(bps.ADDR_SHIFT, 3)
    segment.write(bps.ADDR_NOISE, 777)
    vectors = tie_disjoint(16, 28, 11, 25, (-12000, 800), (-3000, 2000), (2000, 3000))
    assert best_pairs(vectors, 3, 777) == [bps.PAIRS.index((11, 25)), bps.PAIRS.index((16, 28))]
    segment.user(tag + 1, vectors)

    # a single best pair at the first and the last pair of every row
    segment.write(bps.ADDR_SHIFT, 0)
    segment.write(bps.ADDR_NOISE, 0xFFFF)
    tag = 0x7030
    for row in range(bps.BEAMS - 1):
        for column in (row + 1, bps.BEAMS - 1):
            vector = strongest_pair(rng, row, column)
            assert best_pairs([vector], 0, 0xFFFF) == [bps.PAIRS.index((row, column))]
            segment.user(tag, [vector])
            tag += 1
    return [segment]


def case_lowbits(rng):
    segment = Segment()
    fills = (0, 0x3FFFF, 0, None)
    for decisive_bit in range(1, 18):
        index = decisive_bit - 1
        fill = fills[index % 4]
        if fill is None:
            fill = rng.randrange(1 << 18)
        noise, vectors = near_tie_user(rng, decisive_bit, index % 3, fill)
        segment.write(bps.ADDR_NOISE, noise)
        segment.user(0xC000 + decisive_bit, vectors)
    return [segment]


def case_latency(rng):
    segment = Segment()
    segment.vector(0x8000, True, True, channel_user(rng, 1, 12000)[0])
    return [segment]


def case_reset(rng):
    segments = []
    for index in range(3):
        segment = Segment()
        if index == 2:
            segment.read_all()
        segment.write(bps.ADDR_SHIFT, 5 + index)
        segment.write(bps.ADDR_NOISE, 1000 * (index + 1))
        for user in range(3):
            count = rng.randint(1, 3)
            segment.user(0x9000 + 0x100 * index + user, channel_user(rng, count, 20000))
            segment.read(bps.ADDR_VECTOR_COUNT)
        segment.read_all()
        segments.append(segment)
    return segments


def case_egress(rng):
    segment = Segment()
    for index in range(16):
        if index % 4 == 3:
            segment.write(bps.ADDR_NOISE, rng.randrange(0x10000))
        segment.user(0xB000 + index, channel_user(rng, 1, rng.randint(4000, 30000)))
        for _ in range(rng.randint(1, 4)):
            segment.read(rng.randrange(6))

    # users that close back to back behind a full queue, each with its own
    # noise, so that two closed contexts wait for a credit together
    for _ in range(4):
        segment.read(bps.ADDR_ID)
    for index, noise in enumerate((0x0100, 0xF000, 0x0800, 0xC000)):
        segment.write(bps.ADDR_NOISE, noise)
        segment.user(0xB100 + index, channel_user(rng, 1, rng.randint(1000, 3000)))
    segment.read_all()
    return [segment]


def case_random(rng):
    segment = Segment()
    shift = 0
    vectors = 0
    tag = rng.randrange(0x10000)
    open_tag = None
    while vectors < 30 or open_tag is not None:
        choice = rng.random()
        if choice < 0.45:
            first = open_tag is None
            last = rng.random() < 0.5 or vectors >= 30
            if first:
                open_tag = tag
                tag = (tag + 1) & 0xFFFF
            if rng.random() < 0.1:
                beams = full_scale_beams(rng)
            else:
                beams = channel_user(rng, 1, level_for_shift(rng, shift))[0]
            header = bps.vector_header(open_tag, first, last)
            if rng.random() < 0.2:
                header |= rng.randrange(4) << 22 | rng.randrange(1 << 40) << 24 | rng.randrange(1 << 64) << 64
            segment.packet([header] + bps.data_beats(beams))
            vectors += 1
            if last:
                open_tag = None
        elif choice < 0.6:
            if rng.random() < 0.5:
                shift = rng.randrange(16)
                segment.write(bps.ADDR_SHIFT, shift | rng.randrange(1 << 28) << 4)
            else:
                segment.write(bps.ADDR_NOISE, rng.randrange(1 << 32))
        elif choice < 0.8:
            segment.read(rng.choice((0, 1, 2, 3, 4, 5, 5, 6, 0x99)))
        else:
            malformed(rng, segment, open_tag)
    segment.read_all()
    return [segment]


def malformed(rng, segment, open_tag):
    beams = full_scale_beams(rng)
    data = bps.data_beats(beams)
    other_tag = rng.randrange(0x10000)
    kind = rng.choice(("E1", "E2", "E3", "E4", "E5E6", "E7", "E8"))
    if kind == "E1":
        header = rng.choice((0, 4, 7, 12, 15)) | other_tag << 4
        segment.packet([header] + data[:rng.randint(0, 3)])
    elif kind == "E2":
        segment.packet([bps.vector_header(other_tag, open_tag is None, True)] + data[:rng.randint(0, 7)])
    elif kind == "E3":
        segment.packet([bps.vector_header(other_tag, open_tag is None, True)] + data + data[:rng.randint(1, 3)])
    elif kind == "E4":
        header = rng.choice((bps.write_header(other_tag, bps.ADDR_SHIFT, 15), bps.read_header(other_tag, 0)))
        segment.packet([header] + [0] * rng.randint(1, 2))
    elif kind == "E5E6":
        if open_tag is not None and other_tag == open_tag:
            other_tag ^= 1
        segment.packet([bps.vector_header(other_tag, False, rng.random() < 0.5)] + data)
    elif kind == "E7":
        if open_tag is None:
            segment.packet([bps.vector_header(other_tag, False, False)] + data)
        else:
            segment.packet([bps.vector_header(other_tag, True, True)] + data)
    else:
        segment.write(rng.choice((0, 3, 4, 5, 6, 0xC3)), rng.randrange(1 << 32))


CASES = [
    ("workload", case_workload, 0x5EED_0001,
     "sustained stream of 40 vectors, writes between users"),
    ("backpressure", case_backpressure, 0x5EED_0002,
     "20 vectors with reads and writes between packets"),
    ("config", case_config, 0x5EED_0003,
     "writes around buffered and open users, every register, bad addresses"),
    ("malformed", case_malformed, 0x5EED_0004,
     "E1 to E8 among good users, then counter reads"),
    ("saturation", case_saturation, 0x5EED_0005,
     "I = Q = -32768 at s = 0, full-scale users, 32- and 17-bit saturation"),
    ("exponent", case_exponent, 0x5EED_0006,
     "exponent boundaries, e = 0 and 15, NOISE = 65535, largest metric"),
    ("ties", case_ties, 0x5EED_0007,
     "ties across lanes and words, best pair at both ends of every row"),
    ("lowbits", case_lowbits, 0x5EED_000C,
     "near-ties decided by metric bits 1 to 17, one user for each bit"),
    ("latency", case_latency, 0x5EED_0008,
     "one single-vector user into an idle block"),
    ("reset", case_reset, 0x5EED_0009,
     "three segments separated by resets"),
    ("egress", case_egress, 0x5EED_000A,
     "reads after every user, closed users waiting for a credit"),
    ("random", case_random, 0x5EED_000B,
     "seeded mix of all packets, reserved header bits set"),
]


# Bench runs in design.json order, with what each checks beyond the checks
# that every run makes
RUNS = [
    ("+test=workload", "workload",
     "sustained rate with both ports open, FIGURE vector_cycles at most 528, activity for power"),
    ("+test=backpressure +seed=1", "backpressure",
     "srs_valid gaps and rsp_ready stalls, also between the two words of a selection"),
    ("+test=config", "config",
     "every register, writes mid-user and with the input buffer full, read-back, ignored fields"),
    ("+test=malformed", "malformed",
     "E1 to E8 dropped whole with a user open, ERROR_COUNT, unknown-address read"),
    ("+test=saturation", "saturation",
     "s = 0 with I = Q = -32768, 32-bit sums and 17-bit correlation parts saturated"),
    ("+test=exponent", "exponent",
     "exponent boundaries, e = 0 and 15, NOISE = 65535 at both"),
    ("+test=ties", "ties",
     "equal metrics within a word, across lanes and across words go to the lowest pair index"),
    ("+test=lowbits", "lowbits",
     "best pair and runner-up equal in metric bits 18 to 34 and 0, apart by two, decided by each of "
     "bits 1 to 17 in turn, with other pairs at low bits all zeros, all ones and across bit 18"),
    ("+test=latency", "latency",
     "737 cycles exactly from the last beat to the first selection word, from an idle block"),
    ("+test=reset", "reset",
     "one-cycle resets from the start state, mid-packet, mid-accumulation, mid-search, with a word "
     "waiting, at an edge that moves a beat and a word, and at a random cycle, the first beat after "
     "each by the third edge after release, segment 2 in full"),
    ("+test=egress", "egress",
     "long rsp_ready stalls with searches and reads competing for the last credit"),
    ("+test=random +seed=7", "random",
     "seeded mix of every packet, reserved header bits, varying gaps and stalls"),
]


def check_runs(root):
    """The run table matches the bench runs that design.json lists."""
    with open(os.path.join(root, "design.json")) as handle:
        listed = json.load(handle)["bench"]["plusargs"]
    if listed != [plusargs for plusargs, _, _ in RUNS]:
        raise SystemExit(f"design.json lists the runs {listed}, the run table {[run[0] for run in RUNS]}")


# -----------------------------------------------------------------------------
# Case checks
# -----------------------------------------------------------------------------

def check_case(name, segments, models):
    beats = sum(len(segment.beats) for segment in segments)
    if beats > MAX_CASE_BEATS:
        raise SystemExit(f"{name}: {beats} beats, above {MAX_CASE_BEATS}")
    for index, segment in enumerate(segments):
        if not segment.beats[-1][1]:
            raise SystemExit(f"{name}: segment {index} ends inside a packet")
        if models[index].state != "header" or models[index].user_open():
            raise SystemExit(f"{name}: segment {index} ends with a user open")

    errors = {case for model in models for case in model.errors}
    reads = sum(len(model.responses) for model in models)
    if name == "workload" and (errors or reads):
        raise SystemExit("workload: reads or malformed packets present")
    if name == "malformed" and not {f"E{n}" for n in range(1, 9)} <= errors:
        raise SystemExit(f"malformed: covers only {sorted(errors)}")
    if name not in ("malformed", "config", "random") and errors:
        raise SystemExit(f"{name}: unexpected malformed packets {sorted(errors)}")


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def write_file(path, text):
    with open(path, "w", newline="\n") as handle:
        handle.write(text)


def table_lines(rows, last_width=None):
    """A simple reStructuredText table, the last column wrapped to last_width."""
    wrapped = []
    for row in rows:
        cells = list(row)
        last = textwrap.wrap(cells[-1], last_width, break_on_hyphens=False) if last_width and len(cells[-1]) > last_width else [cells[-1]]
        wrapped.append(cells[:-1] + [last[0]])
        wrapped += [[""] * (len(cells) - 1) + [more] for more in last[1:]]
    widths = [max(len(row[column]) for row in wrapped) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(wrapped):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def write_readme(out, rows):
    lines = [
        ".. " + "=" * 75,
        ".. README.rst : testbench cases and runs, generated by the model",
        ".. " + "=" * 75,
        "",
        "=============================",
        "Testbench cases and runs",
        "=============================",
        "",
        "1 Cases",
        "=======",
        "",
        "The files in this folder are generated by model/make_cases.py, which runs",
        "the reference model on every segment. Regenerate them with",
        "``python3 model/make_cases.py --out tests/cases``, and never edit them by",
        "hand. Each segment starts from a freshly reset block. A segment's beats",
        "file holds the beat count and then one 33-digit line per beat (bit 128",
        "is ``srs_last``), and its expect file holds the word count and then the",
        "expected ``rsp_data`` words, selections in user order and read responses",
        "in read order. The order between a selection and a read response is",
        "free at the port, so the two orders are checked separately. In the reset",
        "case the testbench resets the block inside segments 0 and 1, and only",
        "segment 2 is checked in full.",
        "",
        "The table lists the cases.",
        "",
    ]
    lines += table_lines(rows)
    lines += [
        "",
        "2 Runs",
        "======",
        "",
        "The testbench ``bps_tb`` runs once for each entry below, in the order of",
        "design.json, and reads the case that its ``+test`` names. Every run",
        "compares each ``rsp_data`` word with the model's and checks that the two",
        "words of a selection leave together, that ``rsp_data`` holds while",
        "``rsp_ready`` is low, and that ``srs_ready`` and ``rsp_valid`` are low from",
        "the edge at which ``rst_n`` is sampled low through the cycle after its",
        "release and known after it. The sign-off command repeats every run on the",
        "synthesized and final netlists, from three random start states and from",
        "all ones.",
        "",
        "The RTL's own assertions are evaluated in every RTL run. Among them,",
        "``search_latency`` in ``bps_search`` fails a run when the best-pair",
        "register has not taken a correlation word's pairs by the edge that starts",
        "the eleventh cycle after the word's address cycle. The netlists carry no",
        "assertions, so there the bound is seen only through the 737-cycle",
        "figure of ``test=latency``.",
        "",
        "The table lists each run with what it checks beyond these.",
        "",
    ]
    lines += table_lines([("Run", "Case", "Checks")]
                         + [(",".join(word[1:] for word in plusargs.split()), case, checks) for plusargs, case, checks in RUNS], 60)
    lines += [
        "",
        "3 Runs outside the testbench",
        "============================",
        "",
        "Two scripts run the same cases outside the sign-off command. They are",
        "listed below.",
        "",
    ]
    lines += table_lines([
        ("Run", "Checks"),
        ("make reset-xcheck", "Icarus with every register unknown, ``rst_n`` low at one edge, the first 40 beats "
         "of the egress case, no control output unknown after the reset and every word against the model"),
        ("make lanes-check", "every run above with the cases and the RTL rebuilt at LANES = 3, 4, 5 and 6, "
         "and the latency figure for each"),
    ], 60)
    write_file(os.path.join(out, "README.rst"), "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Generate the Ozona-BPS testbench cases.")
    parser.add_argument("--out", default="tests/cases", help="output folder")
    parser.add_argument("--lanes", type=int, default=bps.package_lanes(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")),
                        help="LANES, which only the ID register shows (default: the package value)")
    parser.add_argument("--only", nargs="*", help="generate only these cases")
    arguments = parser.parse_args()
    if not 3 <= arguments.lanes <= 6:
        parser.error("--lanes must be 3 to 6")
    check_runs(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    rows = [("Case", "Exercises", "Segments", "Beats", "Words")]
    for name, builder, seed, description in CASES:
        segments = builder(random.Random(seed))
        models = []
        expects = []
        for segment in segments:
            model = bps.BpsModel(arguments.lanes)
            expects.append(model.run(segment.beats))
            models.append(model)
        check_case(name, segments, models)

        beats = sum(len(segment.beats) for segment in segments)
        words = sum(len(expect) for expect in expects)
        rows.append((name, description, str(len(segments)), str(beats), str(words)))
        if arguments.only and name not in arguments.only:
            continue

        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        for stale in os.listdir(folder):
            if stale.startswith("seg") and stale.endswith(".hex"):
                os.remove(os.path.join(folder, stale))
        for index, (segment, expect) in enumerate(zip(segments, expects)):
            write_file(os.path.join(folder, f"seg{index}_beats.hex"), bps.format_beats(segment.beats))
            write_file(os.path.join(folder, f"seg{index}_expect.hex"), bps.format_words(expect))
        print(f"{name:13s} segments {len(segments)}  beats {beats:5d}  words {words:4d}")

    write_readme(arguments.out, rows)


if __name__ == "__main__":
    main()

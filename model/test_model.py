#!/usr/bin/env python3
# =============================================================================
# test_model.py : self-checks of the Ozona-BPS reference model
# =============================================================================

import filecmp
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.dont_write_bytecode = True
sys.path.insert(0, HERE)

import bps_model as bps


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def single_user(beams_list, tag=0x0123, shift=None, noise=None, lanes=4):
    model = bps.BpsModel(lanes)
    beats = []
    if shift is not None:
        beats += [(bps.write_header(0, bps.ADDR_SHIFT, shift), True)]
    if noise is not None:
        beats += [(bps.write_header(0, bps.ADDR_NOISE, noise), True)]
    for index, beams in enumerate(beams_list):
        beats += bps.vector_packet(tag, index == 0, index == len(beams_list) - 1, beams)
    words = model.run(beats)
    check(len(words) == 2, f"expected one selection, got {len(words)} words")
    first = bps.decode_word(words[0])
    second = bps.decode_word(words[1])
    return first["i"], first["j"], first["exponent"], second["metric"], words


def beams_with(**values):
    beams = [(0, 0)] * bps.BEAMS
    for name, value in values.items():
        beams[int(name[1:])] = value
    return beams


# -----------------------------------------------------------------------------
# Encoding
# -----------------------------------------------------------------------------

def test_field_positions():
    check(bps.vector_header(0xBEEF, True, False) == 0x1BEEF1, "vector header")
    check(bps.write_header(0x0001, 0x02, 0x1234_5678) == 0x1234_5678_0200_0012, "write header")
    check(bps.read_header(0xFFFF, 0x05) == 0x050F_FFF3, "read header")

    beams = [(beam, -beam) for beam in range(bps.BEAMS)]
    beats = bps.data_beats(beams)
    check(beats[0] & 0xFFFF_FFFF == 0x0000_0000, "beam 0")
    check(beats[0] >> 32 & 0xFFFF_FFFF == 0xFFFF_0001, "beam 1: Q = -1 high, I = 1 low")
    check(beats[7] >> 96 == 0xFFE1_001F, "beam 31 in the top field of beat 7")
    check(bps.unpack_beams(beats) == beams, "beam round trip")

    words = bps.selection_words(0xABCD, 3, 17, 15, -3)
    check(words[0] == 0x8 | 0xABCD << 4 | 3 << 20 | 17 << 25 | 15 << 30, "selection word")
    check(words[1] == 0xFFFF_FFFF_FFDA_BCD9, "metric sign-extended to 44 bits")
    check(bps.read_response_word(0x0042, 0x99, 1, 0) == 0x1990_0423, "read response, error")


def test_rounding():
    cases = [(3, 1, 2), (-3, 1, -1), (1, 1, 1), (-1, 1, 0), (2, 1, 1), (-2, 1, -1),
             (1 << 14, 15, 1), ((1 << 14) - 1, 15, 0), (-(1 << 14), 15, 0), (-(1 << 14) - 1, 15, -1),
             (1 << 31, 0, 1 << 31), (-7, 0, -7)]
    for product, shift, expected in cases:
        got = bps.scale_product(product, shift)
        check(got == expected, f"({product} + half) >> {shift} = {got}, expected {expected}")


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def test_known_user():
    # p0 = 25, p1 = 5, c01 = -5 + 10j, so m(0,1) = 35 * 15 - 125 = 400 at n = 10
    i, j, exponent, metric, words = single_user([beams_with(b0=(3, 4), b1=(1, -2))], noise=10)
    check((i, j, exponent, metric) == (0, 1, 0, 400), f"one vector: {(i, j, exponent, metric)}")
    check(words[0] == 0x8 | 0x0123 << 4 | 1 << 25, "selection word of the known user")
    check(words[1] == 0x9 | 0x0123 << 4 | 400 << 20, "metric word of the known user")

    # beam 2 = 6j in a second vector: m(0,2) = 35 * 46 = 1610
    i, j, exponent, metric, _ = single_user([beams_with(b0=(3, 4), b1=(1, -2)), beams_with(b2=(0, 6))], noise=10)
    check((i, j, exponent, metric) == (0, 2, 0, 1610), f"two vectors: {(i, j, exponent, metric)}")

    covariance = bps.Covariance(0)
    covariance.add_vector(beams_with(b0=(3, 4), b1=(1, -2)))
    check(covariance.power[:3] == [25, 5, 0], "powers")
    check((covariance.real[0], covariance.imag[0]) == (-5, 10), "correlation of pair (0, 1)")


def test_full_scale_negative():
    negative = [(-32768, -32768)] * bps.BEAMS
    covariance = bps.Covariance(0)
    covariance.add_vector(negative)
    check(covariance.power[0] == (1 << 31) - 1, "2^31 power saturates on the first vector")
    check(covariance.real[0] == (1 << 31) - 1, "2^31 real part saturates on the first vector")
    check(covariance.imag[0] == 0, "imaginary part")

    # p' = c' = 65535 everywhere, so every metric is n'^2 + 2 n' 65535
    check(single_user([negative])[:4] == (0, 1, 15, 0), "n = 0")
    check(single_user([negative], noise=0xFFFF)[:4] == (0, 1, 15, 131071), "n = 65535, n' = 1")


def test_negative_saturation():
    beams = beams_with(b0=(32767, 32767), b1=(-32768, -32768))
    covariance = bps.Covariance(0)
    covariance.add_vector(beams)
    check(covariance.real[0] == -2147418112, "one vector")
    covariance.add_vector(beams)
    check(covariance.real[0] == -(1 << 31), "two vectors saturate to -2^31")
    check(covariance.power[0] == (1 << 31) - 1, "power saturates")

    # m(0,1) = 65535^2 - 65536^2 < 0, so pair (0, 2) wins at 0
    check(single_user([beams, beams])[:4] == (0, 2, 15, 0), "negative pair loses to a zero pair")


def test_saturation_is_not_a_wider_sum():
    plus = beams_with(b0=(32767, 0), b1=(32767, 0))
    minus = beams_with(b0=(32767, 0), b1=(-32767, 0))
    covariance = bps.Covariance(0)
    for _ in range(3):
        covariance.add_vector(plus)
    check(covariance.real[0] == (1 << 31) - 1, "saturated")
    covariance.add_vector(minus)
    check(covariance.real[0] == (1 << 31) - 1 - 32767 * 32767, "subtracts from the saturated value")


def test_correlation_saturation():
    # at s = 2: P = 65280 + 253 + 1 + (0 + 1) and C = 65280 + 253 + 1 + (1 + 1)
    vectors = []
    for value in ((511, 0), (31, 7), (2, 0)):
        vectors.append(beams_with(b4=value, b9=value))
    vectors.append(beams_with(b4=(-1, 0), b9=(-2, -1)))
    vectors.append(beams_with(b4=(-2, -1), b9=(-1, 0)))
    covariance = bps.Covariance(2)
    for beams in vectors:
        covariance.add_vector(beams)
    k = bps.PAIRS.index((4, 9))
    check(covariance.power[4] == covariance.power[9] == 0xFFFF, "powers 65535")
    check(covariance.real[k] == 0x10000, "real part 65536")

    # c' saturates to 65535: m = 66535^2 - 65535^2
    check(single_user(vectors, shift=2, noise=1000)[:4] == (4, 9, 0, 1000 * 132070), "17-bit saturation")


def test_exponent():
    check(bps.block_exponent([0xFFFF] + [0] * 31) == 0, "65535 gives e = 0")
    check(bps.block_exponent([0x10000] + [0] * 31) == 1, "65536 gives e = 1")
    check(bps.block_exponent([(1 << 30) - 1]) == 14, "2^30 - 1 gives e = 14")
    check(bps.block_exponent([1 << 30]) == 15, "2^30 gives e = 15")
    check(bps.block_exponent([(1 << 31) - 1]) == 15, "2^31 - 1 gives e = 15")

    # e = 0: p0 = 255^2 + 22^2 + 5^2 + 1^2 = 65535 over two vectors
    small = [beams_with(b3=(255, 22)), beams_with(b3=(5, 1), b9=(100, 0))]
    i, j, exponent, metric, _ = single_user(small, noise=0xFFFF)
    check((i, j, exponent) == (3, 9, 0), f"e = 0: {(i, j, exponent)}")
    check(metric == (0xFFFF + 65535) * (0xFFFF + 10000) - (500 ** 2 + 100 ** 2), f"e = 0 metric {metric}")

    # e = 15 at n = 65535: n' = 1
    large = [beams_with(b0=(32767, 32767), b4=(0, 1 << 14)), beams_with(b4=(-(1 << 14), 0))]
    i, j, exponent, metric, _ = single_user(large, noise=0xFFFF)
    # p0' = 65532, p4' = 16384, and the parts +-32767 * 2^14 floor to 16383 and -16384
    check((i, j, exponent) == (0, 4, 15), f"e = 15: {(i, j, exponent)}")
    check(metric == 65533 * 16385 - (16383 ** 2 + 16384 ** 2), f"e = 15 metric {metric}")


def test_truncation():
    covariance = bps.Covariance(0)
    covariance.power = [0x1_0003] + [0] * 31
    covariance.real[0] = -3
    covariance.imag[0] = 3
    exponent, metrics = bps.pair_metrics(covariance, 3)
    check(exponent == 1, "e = 1")
    check(metrics[0] == (1 + 0x8001) * 1 - (4 + 1), "floor shift of -3 and 3 by one")


def test_ties():
    check(single_user([[(0, 0)] * bps.BEAMS])[:4] == (0, 1, 0, 0), "all zero")

    # m(1,4) = m(2,4) = 25 * 100, m(1,2) = 25 * 25 - 625 = 0
    tied = [beams_with(b4=(10, 0)), beams_with(b1=(0, 5), b2=(5, 0))]
    check(single_user(tied)[:4] == (1, 4, 0, 2500), "lower pair index wins")
    swapped = [beams_with(b4=(10, 0)), beams_with(b2=(0, 5), b3=(5, 0))]
    check(single_user(swapped)[:4] == (2, 4, 0, 2500), "lower pair index wins again")


# -----------------------------------------------------------------------------
# Packets, users and registers
# -----------------------------------------------------------------------------

def test_registers():
    model = bps.BpsModel(5)
    words = model.run([(bps.read_header(7, address), True) for address in range(6)])
    check([word >> 32 for word in words] == [0x4250_0105, 0, 0, 0, 0, 0], "reset values, LANES = 5")
    model.run([(bps.write_header(0, bps.ADDR_SHIFT, 0xFFFF_FFF7), True),
               (bps.write_header(0, bps.ADDR_NOISE, 0xABCD_1234), True)])
    check((model.shift, model.noise) == (7, 0x1234), "write keeps the register's width")
    words = model.run([(bps.read_header(0x0F0F, 0x06), True)])
    check(words == [bps.read_response_word(0x0F0F, 0x06, 1, 0)], "unknown read")
    check(model.error_count == 1, "unknown read counts as an error")

    model.vector_count = bps.MASK32
    model.run(bps.vector_packet(1, True, False, [(0, 0)] * bps.BEAMS))
    check(model.vector_count == 0 and model.user_count == 1, "counter wraps")


def test_malformed():
    loud = [(30000, -30000)] * bps.BEAMS
    quiet = beams_with(b0=(3, 4), b1=(1, -2))
    data = bps.data_beats(loud)

    def packet(words):
        return [(word, index == len(words) - 1) for index, word in enumerate(words)]

    model = bps.BpsModel()
    beats = packet([bps.write_header(0, bps.ADDR_NOISE, 10)])
    beats += packet([0x7, 0x3])
    beats += bps.vector_packet(0x55, True, False, quiet)
    beats += packet([bps.vector_header(0x55, False, True)])
    beats += packet([bps.vector_header(0x55, False, True)] + data[:7])
    beats += packet([bps.vector_header(0x55, False, True)] + data + [bps.read_header(1, 0)])
    beats += packet([bps.read_header(2, 0), bps.read_header(3, 0)])
    beats += bps.vector_packet(0x66, False, True, loud)
    beats += bps.vector_packet(0x66, True, True, loud)
    beats += packet([bps.write_header(0, bps.ADDR_ID, 0)])
    beats += bps.vector_packet(0x55, False, True, [(0, 0)] * bps.BEAMS)
    beats += bps.vector_packet(0x55, False, True, loud)
    words = model.run(beats)

    check(model.errors == ["E1", "E2", "E2", "E3", "E4", "E6", "E7", "E8", "E5"], f"errors {model.errors}")
    check(model.error_count == 9, "one count per packet")
    check((model.vector_count, model.user_count) == (2, 1), "malformed vectors not counted")
    check(model.noise == 10, "malformed packets leave the registers")
    check(len(words) == 2 and bps.decode_word(words[1])["metric"] == 400, "open user survives untouched")


def test_write_during_user():
    quiet = beams_with(b0=(3, 4), b1=(1, -2))
    model = bps.BpsModel()
    beats = [(bps.write_header(0, bps.ADDR_NOISE, 10), True)]
    beats += bps.vector_packet(1, True, False, quiet)
    beats += [(bps.write_header(0, bps.ADDR_NOISE, 20), True), (bps.read_header(9, bps.ADDR_NOISE), True)]
    beats += bps.vector_packet(1, False, True, [(0, 0)] * bps.BEAMS)
    beats += bps.vector_packet(2, True, True, quiet)
    words = model.run(beats)
    check(words[0] >> 32 == 20, "read returns the new value at once")
    check(bps.decode_word(words[2])["metric"] == 400, "open user keeps n = 10")
    check(bps.decode_word(words[4])["metric"] == 45 * 25 - 125, "next user takes n = 20")


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def test_case_files():
    cases = os.path.join(ROOT, "tests", "cases")
    names = sorted(name for name in os.listdir(cases) if os.path.isdir(os.path.join(cases, name)))
    check(len(names) == 12, f"expected 12 cases, found {names}")
    for name in names:
        folder = os.path.join(cases, name)
        segment = 0
        while os.path.exists(os.path.join(folder, f"seg{segment}_beats.hex")):
            with open(os.path.join(folder, f"seg{segment}_beats.hex")) as handle:
                beats = bps.parse_beats(handle.read())
            with open(os.path.join(folder, f"seg{segment}_expect.hex")) as handle:
                expect = bps.parse_words(handle.read())
            check(bps.BpsModel(bps.package_lanes(ROOT)).run(beats) == expect, f"{name} segment {segment} differs from the model")
            segment += 1
        check(segment > 0, f"{name} has no segment")


def test_generator_reproduces():
    cases = os.path.join(ROOT, "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), "--out", scratch],
                       check=True, stdout=subprocess.DEVNULL)
        comparison = filecmp.dircmp(cases, scratch)
        pending = [comparison]
        while pending:
            current = pending.pop()
            _, mismatch, errors = filecmp.cmpfiles(current.left, current.right, current.common_files, shallow=False)
            check(not (current.left_only or current.right_only), f"file lists differ in {current.left}")
            check(not (mismatch or errors), f"{current.left}: {mismatch + errors} differ from the generator")
            pending += current.subdirs.values()


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    failures = 0
    for test in TESTS:
        try:
            test()
            print(f"PASS  {test.__name__}")
        except Exception as error:
            failures += 1
            print(f"FAIL  {test.__name__}: {type(error).__name__}: {error}")
    print(f"{len(TESTS) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# test_vqe_model.py
# Self-test of the Armavir-VQE reference model
# ============================================================================

import os
import random
import struct
import subprocess
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vqe_model as vqe
from vqe_model import (CANONICAL_NAN, Engine, e4m3_to_fraction, fp32_add_bits,
                       fp32_bits_to_fraction, group_value_bits, make_index_beat,
                       split_result_beat)

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "vqe_model.py")

# E4M3 codes used below
ONE      = 0x38
MINUS    = 0xB8
TWO      = 0x40
FOUR     = 0x48
E4M3_256 = 0x78
E4M3_MAX = 0x7E
TINY     = 0x01


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]

# ============================================================================
# Hand-worked numerics
# ============================================================================


class E4M3Decode(unittest.TestCase):

    def test_values(self):
        self.assertEqual(e4m3_to_fraction(ONE), 1)
        self.assertEqual(e4m3_to_fraction(MINUS), -1)
        self.assertEqual(e4m3_to_fraction(E4M3_MAX), 448)
        self.assertEqual(e4m3_to_fraction(0xFE), -448)
        self.assertEqual(e4m3_to_fraction(0x08), Fraction(1, 64))
        self.assertEqual(e4m3_to_fraction(TINY), Fraction(1, 512))
        self.assertEqual(e4m3_to_fraction(0x07), Fraction(7, 512))
        self.assertEqual(e4m3_to_fraction(0x3B), Fraction(11, 8))
        self.assertEqual(e4m3_to_fraction(0x00), 0)
        self.assertEqual(e4m3_to_fraction(0x80), 0)

    def test_nan(self):
        self.assertIsNone(e4m3_to_fraction(0x7F))
        self.assertIsNone(e4m3_to_fraction(0xFF))
        self.assertEqual(sum(e4m3_to_fraction(code) is None for code in range(256)), 2)


class GroupValue(unittest.TestCase):

    def group(self, weights, acts, scale):
        padding = 32 - len(weights)
        return group_value_bits(list(weights) + [0] * padding, list(acts) + [0] * padding, scale)

    def test_one(self):
        # 1.0 x 1.0 = 1.0, exponent field 127
        self.assertEqual(self.group([ONE], [ONE], 127), 0x3F800000)

    def test_scale_steps(self):
        # 1.0 x 2^(128-127) = 2.0 (0x40000000), 1.0 x 2^-1 = 0.5 (0x3F000000)
        self.assertEqual(self.group([ONE], [ONE], 128), 0x40000000)
        self.assertEqual(self.group([ONE], [ONE], 126), 0x3F000000)

    def test_full_group_of_max(self):
        # 448^2 x 32 = 49 x 2^17 = 1.10001b x 2^22, field 149 (0x95), fraction 0x440000
        self.assertEqual(self.group([E4M3_MAX] * 32, [E4M3_MAX] * 32, 127), 0x4AC40000)
        # Same sum negative: sign bit set
        self.assertEqual(self.group([0xFE] * 32, [E4M3_MAX] * 32, 127), 0xCAC40000)

    def test_smallest_product(self):
        # 2^-9 x 2^-9 = 2^-18, field 127 - 18 = 109 (0x6D)
        self.assertEqual(self.group([TINY], [TINY], 127), 0x36800000)
        # Scale 19 gives 2^-18 x 2^-108 = 2^-126, the smallest normal
        self.assertEqual(self.group([TINY], [TINY], 19), 0x00800000)
        # Scale 18 gives 2^-127, flushed to +0, and -2^-127 to -0
        self.assertEqual(self.group([TINY], [TINY], 18), 0x00000000)
        self.assertEqual(self.group([0x81], [TINY], 18), 0x80000000)

    def test_round_into_normal(self):
        # 3 x 2^-18 x 2^-109 = 1.5 x 2^-126 at scale 18 is normal (0x00C00000)
        self.assertEqual(self.group([0x03], [TINY], 18), 0x00C00000)
        # (2^25 - 1) x 2^-151 is a tie with an odd significand, rounds up to 2^-126
        self.assertEqual(vqe.round_to_fp32(False, 2 ** 25 - 1, -151), 0x00800000)
        # (2^25 - 3) x 2^-151 ties to the even 2^-126 - 2^-149 and is flushed to -0
        self.assertEqual(vqe.round_to_fp32(True, 2 ** 25 - 3, -151), 0x80000000)

    def test_tie_to_even(self):
        # 256 x 256 + 2^-9 x 2 = 2^16 (1 + 2^-24): exactly half an ulp, fraction 0 is even,
        # result 2^16 (field 143, 0x47800000)
        self.assertEqual(self.group([E4M3_256, TINY], [E4M3_256, TWO], 127), 0x47800000)
        # 2^16 + 2^-7 + 2^-8 = 2^16 (1 + 2^-23 + 2^-24): tie between fraction 1 and 2,
        # even is 2 (0x47800002)
        self.assertEqual(self.group([E4M3_256, TINY, TINY], [E4M3_256, FOUR, TWO], 127),
                         0x47800002)
        # 2^16 + 2^-8 + 2^-18 is above the tie and rounds up to fraction 1 (0x47800001)
        self.assertEqual(self.group([E4M3_256, TINY, TINY], [E4M3_256, TWO, TINY], 127),
                         0x47800001)
        # 2^16 + 2^-8 - 2^-18 is below the tie and rounds down to 0x47800000
        self.assertEqual(self.group([E4M3_256, TINY, 0x81], [E4M3_256, TWO, TINY], 127),
                         0x47800000)

    def test_overflow(self):
        # 1.0 x 2^127 is the largest power of two (field 254, 0x7F000000)
        self.assertEqual(self.group([ONE], [ONE], 254), 0x7F000000)
        # 2.0 x 2^127 = 2^128 becomes infinity, of either sign
        self.assertEqual(self.group([TWO], [ONE], 254), 0x7F800000)
        self.assertEqual(self.group([0xC0], [ONE], 254), 0xFF800000)
        self.assertEqual(self.group([E4M3_MAX] * 32, [E4M3_MAX] * 32, 254), 0x7F800000)
        # 448^2 x 32 = 1.53 x 2^22 at scale 233 is 1.53 x 2^128, also infinity;
        # at scale 232 it is 1.53 x 2^127 (field 254, fraction 0x440000)
        self.assertEqual(self.group([E4M3_MAX] * 32, [E4M3_MAX] * 32, 233), 0x7F800000)
        self.assertEqual(self.group([E4M3_MAX] * 32, [E4M3_MAX] * 32, 232), 0x7F440000)

    def test_zero(self):
        # 1 - 1 cancels exactly to +0, as do (-0) x 1 and an empty sum
        self.assertEqual(self.group([ONE, MINUS], [ONE, ONE], 127), 0x00000000)
        self.assertEqual(self.group([0x80], [ONE], 127), 0x00000000)
        self.assertEqual(self.group([], [], 200), 0x00000000)

    def test_nan(self):
        # NaN weight, NaN activation (either sign) and scale 0xFF all give 0x7FC00000
        self.assertEqual(self.group([0x7F], [ONE], 127), CANONICAL_NAN)
        self.assertEqual(self.group([ONE], [0xFF], 127), CANONICAL_NAN)
        self.assertEqual(self.group([0x7F], [0x00], 127), CANONICAL_NAN)
        self.assertEqual(self.group([ONE], [ONE], 0xFF), CANONICAL_NAN)
        self.assertEqual(self.group([0x7F], [ONE], 0), CANONICAL_NAN)


class Fp32Add(unittest.TestCase):

    def test_simple(self):
        # 1 + 1 = 2 (0x40000000), 1 + 0.5 = 1.5 (0x3FC00000), 1 - 0.5 = 0.5 (0x3F000000)
        self.assertEqual(fp32_add_bits(0x3F800000, 0x3F800000), 0x40000000)
        self.assertEqual(fp32_add_bits(0x3F800000, 0x3F000000), 0x3FC00000)
        self.assertEqual(fp32_add_bits(0x3F800000, 0xBF000000), 0x3F000000)

    def test_tie(self):
        # 1 + 2^-24 is a tie, stays 1 (0x3F800000); (1 + 2^-23) + 2^-24 goes to 1 + 2^-22
        self.assertEqual(fp32_add_bits(0x3F800000, 0x33800000), 0x3F800000)
        self.assertEqual(fp32_add_bits(0x3F800001, 0x33800000), 0x3F800002)

    def test_overflow(self):
        # (2^24 - 1) x 2^104 + 2^103 is a tie with an odd significand, rounds to 2^128
        self.assertEqual(fp32_add_bits(0x7F7FFFFF, 0x73000000), 0x7F800000)
        # Just below the tie it stays at the largest finite value
        self.assertEqual(fp32_add_bits(0x7F7FFFFF, 0x72FFFFFF), 0x7F7FFFFF)
        self.assertEqual(fp32_add_bits(0xFF7FFFFF, 0xFF7FFFFF), 0xFF800000)

    def test_flush(self):
        # 2^-126 - 1.5 x 2^-126 = -0.5 x 2^-126 becomes -0
        self.assertEqual(fp32_add_bits(0x00800000, 0x80C00000), 0x80000000)
        # 2^-125 - 1.5 x 2^-126 = 0.5 x 2^-126 becomes +0
        self.assertEqual(fp32_add_bits(0x01000000, 0x80C00000), 0x00000000)
        # 2^-125 - 2^-126 = 2^-126 stays normal (0x00800000)
        self.assertEqual(fp32_add_bits(0x01000000, 0x80800000), 0x00800000)

    def test_zeros(self):
        # Exact cancellation gives +0, only (-0) + (-0) gives -0
        self.assertEqual(fp32_add_bits(0x3F800000, 0xBF800000), 0x00000000)
        self.assertEqual(fp32_add_bits(0xBF800000, 0x3F800000), 0x00000000)
        self.assertEqual(fp32_add_bits(0x80000000, 0x80000000), 0x80000000)
        self.assertEqual(fp32_add_bits(0x00000000, 0x80000000), 0x00000000)
        self.assertEqual(fp32_add_bits(0x80000000, 0x00000000), 0x00000000)
        self.assertEqual(fp32_add_bits(0x80000000, 0xC0400000), 0xC0400000)

    def test_special(self):
        # Infinity minus infinity and every NaN give 0x7FC00000
        self.assertEqual(fp32_add_bits(0x7F800000, 0xFF800000), CANONICAL_NAN)
        self.assertEqual(fp32_add_bits(0xFF800000, 0x7F800000), CANONICAL_NAN)
        self.assertEqual(fp32_add_bits(0x7F800000, 0x7F800000), 0x7F800000)
        self.assertEqual(fp32_add_bits(0xFF800000, 0x3F800000), 0xFF800000)
        self.assertEqual(fp32_add_bits(0x3F800000, 0x7F800000), 0x7F800000)
        self.assertEqual(fp32_add_bits(0xFFFFFFFF, 0x00000000), CANONICAL_NAN)
        self.assertEqual(fp32_add_bits(0x3F800000, 0x7F800001), CANONICAL_NAN)
        self.assertEqual(fp32_add_bits(0x7FC00000, 0x7F800000), CANONICAL_NAN)

    def test_to_fraction(self):
        self.assertEqual(fp32_bits_to_fraction(0x3F800000), 1)
        self.assertEqual(fp32_bits_to_fraction(0xC0400000), -3)
        self.assertEqual(fp32_bits_to_fraction(0x00800000), Fraction(1, 1 << 126))
        self.assertEqual(fp32_bits_to_fraction(0x7F7FFFFF), (2 ** 24 - 1) * 2 ** 104)
        self.assertEqual(fp32_bits_to_fraction(0x80000000), 0)
        self.assertIsNone(fp32_bits_to_fraction(0x7F800000))
        self.assertIsNone(fp32_bits_to_fraction(CANONICAL_NAN))

# ============================================================================
# Random cross-checks
# ============================================================================


def random_normal(generator, low, high):
    field = generator.randint(low, high)
    return generator.getrandbits(1) << 31 | field << 23 | generator.getrandbits(23)


class CrossCheck(unittest.TestCase):

    def test_add_against_float(self):
        # Binary64 keeps more than 2 x 24 + 2 bits, so rounding the binary64 sum
        # of two binary32 values to binary32 rounds the exact sum correctly.
        generator = random.Random(1)
        checked = 0
        for trial in range(20000):
            a = random_normal(generator, 1, 254)
            near = (a >> 23 & 0xFF) + generator.randint(-30, 30)
            b = random_normal(generator, max(1, min(near, 254)), max(1, min(near, 254)))
            try:
                reference = float_bits(bits_float(a) + bits_float(b))
            except OverflowError:
                self.assertEqual(fp32_add_bits(a, b) & 0x7FFFFFFF, 0x7F800000)
                continue
            if reference & 0x7F800000 in (0, 0x7F800000):
                continue
            self.assertEqual(fp32_add_bits(a, b), reference, f"{a:08x} + {b:08x}")
            self.assertEqual(fp32_add_bits(b, a), reference, f"{b:08x} + {a:08x}")
            checked += 1
        self.assertGreater(checked, 15000)

    def test_add_against_fraction(self):
        generator = random.Random(2)
        for trial in range(5000):
            a = random_normal(generator, 1, 254)
            b = random_normal(generator, 1, 254)
            result = fp32_add_bits(a, b)
            exact = fp32_bits_to_fraction(a) + fp32_bits_to_fraction(b)
            if result & 0x7FFFFFFF in (0, 0x7F800000):
                continue
            value = fp32_bits_to_fraction(result)
            ulp = Fraction(2) ** ((result >> 23 & 0xFF) - 150)
            self.assertLessEqual(abs(value - exact), ulp / 2)

    def test_group_against_float(self):
        # A group sum holds at most 41 significant bits, so it is exact in binary64
        # and one cast to binary32 rounds it, where the result is normal.
        generator = random.Random(3)
        codes = [code for code in range(256) if code & 0x7F != 0x7F]
        checked = 0
        for trial in range(3000):
            weights = [generator.choice(codes) for _ in range(32)]
            acts = [generator.choice(codes) for _ in range(32)]
            scale = generator.randint(90, 160)
            exact = sum(e4m3_to_fraction(w) * e4m3_to_fraction(a) for w, a in zip(weights, acts))
            wide = float(exact) * 2.0 ** (scale - 127)
            self.assertEqual(Fraction(wide), exact * Fraction(2) ** (scale - 127))
            if wide == 0:
                self.assertEqual(group_value_bits(weights, acts, scale), 0)
                continue
            reference = float_bits(wide)
            if reference & 0x7F800000 == 0:
                continue
            self.assertEqual(group_value_bits(weights, acts, scale), reference)
            checked += 1
        self.assertGreater(checked, 2500)

# ============================================================================
# Streams
# ============================================================================


def unit_engine():
    # Codeword 0 all ones, codeword 2 all twos, both buffers all ones
    engine = Engine()
    codebook = [0] * 1024
    codebook[0] = int.from_bytes(bytes([ONE] * 8), "little")
    codebook[2] = int.from_bytes(bytes([TWO] * 8), "little")
    engine.load_codebook(codebook)
    ones = int.from_bytes(bytes([ONE] * 16), "little")
    engine.load_act(0, [ones] * 256)
    engine.load_act(1, [ones] * 256)
    return engine


def row(groups, mask, codeword=0, scale=127, act_sel=0):
    # Full row whose scales of group g ride on beat 4g + lane
    beats = []
    for j in range(4 * groups):
        lane = j % 4
        beat_scale = scale if mask >> lane & 1 else None
        tdata = make_index_beat([codeword] * 4, beat_scale, lane, act_sel if j == 0 else 0)
        beats.append((tdata, int(j == 4 * groups - 1)))
    return beats


def results_of(results):
    return [split_result_beat(tdata) + (tlast,) for tdata, tlast in results]


class Stream(unittest.TestCase):

    def test_one_row(self):
        # 32 ones per group at scale 127 give 32 (0x42000000), two groups give 64 (0x42800000)
        engine = unit_engine()
        results, errors = engine.run_rows(row(2, 0xF), [0xF])
        self.assertEqual(errors, 0)
        self.assertEqual(results_of(results), [(0x42800000, lane, 0, int(lane == 3))
                                               for lane in range(4)])
        tdata, tlast = results[3]
        self.assertEqual(tdata, 0x0000_0003_4280_0000)
        self.assertEqual(tlast, 1)

    def test_mask_and_row_number(self):
        engine = unit_engine()
        beats = row(1, 0b1010) + row(1, 0) + row(1, 0b0001) + row(1, 0b0100)
        results, errors = engine.run_rows(beats, [0b1010, 0, 0b0001, 0b0100])
        self.assertEqual(errors, 0)
        self.assertEqual(results_of(results), [(0x42000000, 1, 0, 0), (0x42000000, 3, 0, 1),
                                               (0x42000000, 0, 1, 1), (0x42000000, 2, 2, 1)])
        self.assertEqual(engine.row_count, 3)

    def test_row_number_wraps(self):
        engine = unit_engine()
        engine.row_number = 0xFFFF
        results, errors = engine.run_rows(row(1, 1) + row(1, 1), [1, 1])
        self.assertEqual([split_result_beat(tdata)[2] for tdata, tlast in results], [0xFFFF, 0])

    def test_product_placement(self):
        # Codeword 5 weight 3 is 2.0 and act1 element 8 x 2 + 3 is 4.0, so lane 1 with
        # index 5 on beat 2 sums 8 (0x41000000) and lane 0 with index 5 on beat 1 sums 0
        engine = Engine()
        codebook = [0] * 1024
        codebook[5] = TWO << 24
        engine.load_codebook(codebook)
        act = [0] * 256
        act[1] = FOUR << 24
        engine.load_act(1, act)
        beats = []
        for j in range(4):
            indices = [5 if j == 1 else 0, 5 if j == 2 else 0, 0, 0]
            beats.append((make_index_beat(indices, 127, j, int(j == 0)), int(j == 3)))
        results, errors = engine.run_rows(beats, [0xF])
        self.assertEqual(errors, 0)
        self.assertEqual([split_result_beat(tdata)[0] for tdata, tlast in results],
                         [0, 0x41000000, 0, 0])

    def test_act_sel_of_first_beat(self):
        # act1 is all zeros and the second beat asks for buffer 1: the row still uses act0
        engine = unit_engine()
        engine.load_act(1, [0] * 256)
        beats = row(1, 1, act_sel=0)
        beats[1] = (beats[1][0] | 1 << 51, 0)
        results, errors = engine.run_rows(beats, [1])
        self.assertEqual(results_of(results), [(0x42000000, 0, 0, 1)])
        results, errors = engine.run_rows(row(1, 1, act_sel=1), [1])
        self.assertEqual(results_of(results), [(0x00000000, 0, 1, 1)])

    def test_group_order(self):
        # Groups 2^127 (codeword 2: 2.0 x 1.0 x 32 = 2^6 at scale 248), then -2^127, then 1:
        # 2^127 - 2^127 = +0, then +0 + 1 = 1 (0x3F800000), never infinity
        engine = unit_engine()
        codebook = list(engine.codebook)
        codebook[3] = int.from_bytes(bytes([0xC0] * 8), "little")
        engine.load_codebook(codebook)
        beats = []
        for j in range(12):
            codeword = (2, 3, 0)[j // 4]
            scale = (248, 248, 122)[j // 4]
            tdata = make_index_beat([codeword] * 4, scale if j % 4 == 0 else None, 0)
            beats.append((tdata, int(j == 11)))
        results, errors = engine.run_rows(beats, [1])
        self.assertEqual(results_of(results), [(0x3F800000, 0, 0, 1)])

    def test_nan_scale_is_not_an_error(self):
        # Scale 0xFF that arrives in time makes one lane NaN without an error
        engine = unit_engine()
        beats = row(1, 0b0011)
        beats[0] = (make_index_beat([0] * 4, 0xFF, 0), 0)
        results, errors = engine.run_rows(beats, [0b0011])
        self.assertEqual(errors, 0)
        self.assertEqual([split_result_beat(tdata)[0] for tdata, tlast in results],
                         [CANONICAL_NAN, 0x42000000])

    def test_early_window(self):
        # Lane 0 scales on beats 0 to 5 and 8, 12: scale 6 on beat 8 (group 2) and
        # scale 7 on beat 12 (group 3) are at most four groups early, so the row is good
        engine = unit_engine()
        carriers = {0, 1, 2, 3, 4, 5, 8, 12}
        beats = [(make_index_beat([0] * 4, 127 if j in carriers else None, 0), int(j == 31))
                 for j in range(32)]
        results, errors = engine.run_rows(beats, [1])
        self.assertEqual((errors, results_of(results)), (0, [(0x43800000, 0, 0, 1)]))
        # Scale 6 on beat 6 (group 1) is five groups early
        carriers = {0, 1, 2, 3, 4, 5, 6, 12}
        beats = [(make_index_beat([0] * 4, 127 if j in carriers else None, 0), int(j == 31))
                 for j in range(32)]
        results, errors = engine.run_rows(beats, [1])
        self.assertEqual((errors, results_of(results)), (1, [(CANONICAL_NAN, 0, 1, 1)]))
        self.assertEqual(engine.row_log[-1][2], ("early", "late"))

    def malformed(self, beats, mask, reasons):
        engine = unit_engine()
        results, errors = engine.run_rows(beats, [mask])
        lanes = [lane for lane in range(4) if mask >> lane & 1]
        self.assertEqual(errors, 1)
        self.assertEqual(results_of(results), [(CANONICAL_NAN, lane, 0, int(lane == lanes[-1]))
                                               for lane in lanes])
        self.assertEqual(engine.row_log[-1][2], reasons)
        self.assertEqual(engine.error_count, 1)

    def test_short_row(self):
        beats = row(2, 0b0011)[:6]
        beats[-1] = (beats[-1][0], 1)
        self.malformed(beats, 0b0011, ("short",))

    def test_long_row(self):
        # 130 groups: beat 511 ends the row, and beats 512 to 519 are discarded with
        # their scales, which are therefore not surplus
        self.malformed(row(130, 0b1001), 0b1001, ("long",))
        beats = row(128, 0b1001)
        beats[-1] = (beats[-1][0], 0)
        beats += [(make_index_beat([0] * 4), 0), (make_index_beat([0] * 4), 1)]
        self.malformed(beats, 0b1001, ("long",))

    def test_outside_mask(self):
        self.malformed(row(2, 0b0111), 0b0011, ("outside",))

    def test_late_scale(self):
        # Lane 1 lacks its group 0 scale: group 0 is NaN and the scale on beat 5 serves
        # group 1 as planned
        beats = row(2, 0b0011)
        beats[1] = (make_index_beat([0] * 4), 0)
        self.malformed(beats, 0b0011, ("late",))
        # Moved to beat 6 instead, the scale serves group 1 and the one on beat 5 is
        # then surplus
        beats[6] = (make_index_beat([0] * 4, 127, 1), 0)
        self.malformed(beats, 0b0011, ("late", "surplus"))

    def test_surplus(self):
        beats = row(1, 0b0011)
        beats[2] = (make_index_beat([0] * 4, 127, 0), 0)
        self.malformed(beats, 0b0011, ("surplus",))

    def test_mask_zero_malformed(self):
        # Mask zero discards even a malformed row, with no result and no error
        engine = unit_engine()
        beats = row(1, 0xF)[:3]
        beats[-1] = (beats[-1][0], 1)
        self.assertEqual(engine.run_rows(beats + row(1, 1), [0, 1]),
                         ([(0x0000_0000_4200_0000, 1)], 0))

    def test_no_tlast(self):
        with self.assertRaises(ValueError):
            unit_engine().run_rows(row(1, 1)[:3], [1])

# ============================================================================
# Loads
# ============================================================================


class Loads(unittest.TestCase):

    def test_codebook_transfer(self):
        engine = Engine()
        engine.load_codebook(list(range(1024)))
        beats = [(2 * k + 1) << 64 | 2 * k for k in range(10)]
        self.assertEqual(engine.load_transfer(0, [100 << 64 | 200] + beats[1:]), 0)
        self.assertEqual(engine.codebook[:4], [200, 100, 2, 3])
        self.assertEqual(engine.codebook[20:22], [20, 21])
        self.assertEqual(engine.load_count, 1)

    def test_overlong_codebook(self):
        engine = Engine()
        beats = [(2 * k + 1) << 64 | 2 * k for k in range(520)]
        self.assertEqual(engine.load_transfer(0, beats), 1)
        self.assertEqual(engine.codebook, list(range(1024)))
        self.assertEqual((engine.error_count, engine.load_count), (1, 1))

    def test_act_transfer(self):
        engine = Engine()
        word = int.from_bytes(bytes(range(16)), "little")
        self.assertEqual(engine.load_transfer(3, [word, word << 8 & ((1 << 128) - 1)]), 0)
        self.assertEqual(engine.act[1][:18], list(range(16)) + [0, 0])
        self.assertEqual(engine.act[1][31], 14)
        self.assertEqual(engine.act[0][:16], [0] * 16)
        self.assertEqual(engine.load_transfer(1, [word] * 257), 1)
        self.assertEqual(engine.act[0][4080:4096], list(range(16)))
        self.assertEqual((engine.error_count, engine.load_count), (1, 2))

# ============================================================================
# Command line
# ============================================================================


class CommandLine(unittest.TestCase):

    def write_case(self, directory):
        engine = unit_engine()
        vqe.write_hex(os.path.join(directory, "codebook.hex"), engine.codebook, 16)
        for buffer in (0, 1):
            words = [int.from_bytes(bytes(engine.act[buffer][16 * w:16 * w + 16]), "little")
                     for w in range(256)]
            vqe.write_hex(os.path.join(directory, f"act{buffer}.hex"), words, 32)
        beats = row(1, 0b0101) + row(1, 0) + row(1, 0b0011)[:2]
        beats[-1] = (beats[-1][0], 1)
        vqe.write_hex(os.path.join(directory, "stream.hex"),
                      [tlast << 64 | tdata for tdata, tlast in beats], 17)
        vqe.write_hex(os.path.join(directory, "rows.hex"), [0b0101, 0, 0b0011], 1)

    def run_model(self, *arguments):
        return subprocess.run([sys.executable, MODEL, "expect", *arguments],
                              capture_output=True, text=True)

    def read(self, path):
        with open(path) as handle:
            return handle.read().split()

    def test_expect(self):
        with tempfile.TemporaryDirectory() as directory:
            self.write_case(directory)
            run = self.run_model(directory)
            self.assertEqual(run.returncode, 0, run.stderr)
            self.assertEqual(len(run.stdout.splitlines()), 1)
            self.assertEqual(self.read(os.path.join(directory, "expect.hex")),
                             ["00000000042000000", "10000000242000000",
                              "000010000" + "7fc00000", "100010001" + "7fc00000"])
            self.assertEqual(self.read(os.path.join(directory, "count.hex")),
                             ["0000000a", "00000004", "00000001"])

    def test_suffix(self):
        # A second stream with its own codebook, numbered on from row 2
        with tempfile.TemporaryDirectory() as directory:
            self.write_case(directory)
            codebook = [0] * 1024
            codebook[0] = int.from_bytes(bytes([TWO] * 8), "little")
            vqe.write_hex(os.path.join(directory, "codebook_2.hex"), codebook, 16)
            vqe.write_hex(os.path.join(directory, "stream_2.hex"),
                          [tlast << 64 | tdata for tdata, tlast in row(1, 0b1000)], 17)
            vqe.write_hex(os.path.join(directory, "rows_2.hex"), [0b1000], 1)
            run = self.run_model(directory, "2", "--first-row", "2")
            self.assertEqual(run.returncode, 0, run.stderr)
            self.assertEqual(self.read(os.path.join(directory, "expect_2.hex")),
                             ["10002000342800000"])
            self.assertEqual(self.read(os.path.join(directory, "count_2.hex")),
                             ["00000004", "00000001", "00000000"])

    def test_bad_files(self):
        with tempfile.TemporaryDirectory() as directory:
            self.write_case(directory)
            stream = os.path.join(directory, "stream.hex")
            with open(stream) as handle:
                good = handle.read()
            for bad in (good.replace("0", "g", 1), "2" + good[1:], good[1:],
                        good + "1" * 17 + "\n"):
                with open(stream, "w") as handle:
                    handle.write(bad)
                run = self.run_model(directory)
                self.assertNotEqual(run.returncode, 0)
                self.assertIn("stream.hex", run.stderr)
            with open(stream, "w") as handle:
                handle.write(good)
            act1 = os.path.join(directory, "act1.hex")
            with open(act1) as handle:
                act1_good = handle.read()
            with open(act1, "a") as handle:
                handle.write("0" * 32 + "\n")
            run = self.run_model(directory)
            self.assertNotEqual(run.returncode, 0)
            self.assertIn("act1.hex: expected 256 lines", run.stderr)
            with open(act1, "w") as handle:
                handle.write(act1_good)
            os.remove(os.path.join(directory, "rows.hex"))
            run = self.run_model(directory)
            self.assertNotEqual(run.returncode, 0)
            self.assertIn("rows.hex: cannot read", run.stderr)


if __name__ == "__main__":
    unittest.main()

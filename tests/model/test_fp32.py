# -----------------------------------------------------------------------------
# test_fp32.py
# FP32 fma, fix and sat_add against exact rationals
# -----------------------------------------------------------------------------

import os
import random
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))

import fp32

NAN = 0x7FC00000


# -----------------------------------------------------------------------------
# Exact reference
# -----------------------------------------------------------------------------

def decode(bits):
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return Fraction(0), sign
    return sign * Fraction(0x800000 | fraction) * Fraction(2) ** (exponent - 150), sign


def round_exact(value, ties_away=False):
    """Round a nonzero rational to FP32 with unbounded exponent, then flush."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    kept = round(scaled)
    if ties_away and scaled - int(scaled) == Fraction(1, 2):
        kept = int(scaled) + 1
    if kept == 1 << 24:
        kept = 1 << 23
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (kept & 0x7FFFFF)


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x7FFFFF)


def is_inf(bits):
    return (bits & 0x7FFFFFFF) == 0x7F800000


def reference_fma(a, b, c, ties_away=False):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return NAN
    value_a, sign_a = decode(a)
    value_b, sign_b = decode(b)
    value_c, sign_c = decode(c)
    product_sign = sign_a * sign_b
    if is_inf(a) or is_inf(b):
        other = b if is_inf(a) else a
        if not is_inf(other) and value_b * value_a == 0 and not (is_inf(a) and is_inf(b)):
            if (other & 0x7F800000) == 0:
                return NAN
        if is_inf(c) and sign_c != product_sign:
            return NAN
        return (0x80000000 if product_sign < 0 else 0) | 0x7F800000
    if is_inf(c):
        return c
    exact = value_a * value_b + value_c
    if exact == 0:
        product_zero = value_a * value_b == 0
        if product_zero and value_c == 0 and product_sign < 0 and sign_c < 0:
            return 0x80000000
        return 0
    return round_exact(exact, ties_away)


def reference_fix(v, scale):
    if is_nan(v):
        return 0, True
    value, sign = decode(v)
    if is_inf(v):
        return (-(1 << 63), True) if sign < 0 else ((1 << 63) - 1, True)
    rounded = round(value * Fraction(2) ** scale)
    if rounded > (1 << 63) - 1:
        return (1 << 63) - 1, True
    if rounded < -(1 << 63):
        return -(1 << 63), True
    return rounded, False


# -----------------------------------------------------------------------------
# Case sets
# -----------------------------------------------------------------------------

EDGE = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x00800001, 0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x7F7FFFFF,
    0xFF7FFFFF, 0x7F000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
    0xFFC00000, 0x34000000, 0x33800000, 0x1F800000, 0x20000000, 0x5F800000,
    0x40000000, 0x3F000000, 0x4B000000, 0x4B800000, 0x01000000, 0x00FFFFFF,
]


def random_normal(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def random_triples(rng, count):
    triples = []
    for _ in range(count):
        kind = rng.randrange(6)
        if kind == 0:
            triple = (rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32))
        elif kind == 1:
            triple = tuple(random_normal(rng, 100, 154) for _ in range(3))
        elif kind == 2:
            # cancellation: c close to -a*b
            a = random_normal(rng, 90, 164)
            b = random_normal(rng, 90, 164)
            product = fp32.b2f(a) * fp32.b2f(b)
            c = fp32.f2b(-product) ^ rng.choice([0, 1, 2, 3])
            triple = (a, b, c)
        elif kind == 3:
            # ties: c is an odd multiple of half an ulp of a
            a = random_normal(rng, 100, 154)
            b = (rng.randint(110, 144) << 23)
            exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 - 24
            c = (a & 0x80000000) ^ rng.choice([0, 0x80000000])
            c |= (exponent << 23) | (rng.getrandbits(2) << 21)
            triple = (a, b, c)
        elif kind == 4:
            # results near the flush and overflow limits
            low = rng.random() < 0.5
            a = random_normal(rng, 1, 70) if low else random_normal(rng, 190, 254)
            b = random_normal(rng, 60, 70) if low else random_normal(rng, 190, 200)
            c = random_normal(rng, 1, 8) if low else random_normal(rng, 240, 254)
            triple = (a, b, c)
        else:
            triple = (rng.choice(EDGE), rng.choice(EDGE), rng.choice(EDGE))
        triples.append(triple)
    return triples


def mismatches(implementation, triples):
    bad = []
    for a, b, c in triples:
        if implementation(a, b, c) != reference_fma(a, b, c):
            bad.append((a, b, c))
    return bad


# -----------------------------------------------------------------------------
# Broken variants
# -----------------------------------------------------------------------------

def fma_ties_away(a, b, c):
    # rounds a tie away from zero instead of to even
    return reference_fma(a, b, c, ties_away=True)


def fma_no_flush(a, b, c):
    # keeps a tiny result as a subnormal
    result = fp32.fma(a, b, c)
    if (result & 0x7FFFFFFF) == 0 and not any(is_nan(x) or is_inf(x) for x in (a, b, c)):
        value_a, _ = decode(a)
        value_b, _ = decode(b)
        value_c, _ = decode(c)
        exact = value_a * value_b + value_c
        if exact != 0:
            return result | 1
    return result


def fma_double_rounding(a, b, c):
    # multiply rounded to FP32 before the add
    return fp32.fma(fp32.fma(a, b, 0), 0x3F800000, c)


# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

class FmaTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(20261)

    def test_edge_products(self):
        triples = [(a, b, c) for a in EDGE for b in EDGE for c in EDGE[::3]]
        self.assertEqual(mismatches(fp32.fma, triples), [])

    def test_random(self):
        triples = random_triples(self.rng, 60000)
        self.assertEqual(mismatches(fp32.fma, triples)[:5], [])

    def test_zero_signs(self):
        self.assertEqual(fp32.fma(0x80000000, 0x3F800000, 0x00000000), 0x00000000)
        self.assertEqual(fp32.fma(0x80000000, 0x3F800000, 0x80000000), 0x80000000)
        self.assertEqual(fp32.fma(0x3F800000, 0x3F800000, 0xBF800000), 0x00000000)
        self.assertEqual(fp32.fma(0x00800000, 0x00800000, 0x00000000), 0x00000000)
        self.assertEqual(fp32.fma(0x80800000, 0x00800000, 0x00000000), 0x80000000)
        self.assertEqual(fp32.fma(0x80000001, 0x3F800000, 0x80000000), 0x80000000)

    def test_specials(self):
        self.assertEqual(fp32.fma(0x7F800000, 0x00000000, 0x3F800000), NAN)
        self.assertEqual(fp32.fma(0x7F800000, 0x00000001, 0x3F800000), NAN)
        self.assertEqual(fp32.fma(0x7F800000, 0x3F800000, 0xFF800000), NAN)
        self.assertEqual(fp32.fma(0x7F800000, 0xBF800000, 0xFF800000), 0xFF800000)
        self.assertEqual(fp32.fma(0xFFC00001, 0x3F800000, 0x00000000), NAN)
        self.assertEqual(fp32.fma(0x7F7FFFFF, 0x40000000, 0x00000000), 0x7F800000)

    def test_broken_variants_are_caught(self):
        triples = random_triples(self.rng, 20000)
        for variant in (fma_ties_away, fma_no_flush, fma_double_rounding):
            self.assertNotEqual(mismatches(variant, triples), [], variant.__name__)


class FixTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(20262)

    def cases(self, count):
        for _ in range(count):
            v = random_normal(self.rng, 60, 200)
            scale = self.rng.randint(-128, 127)
            yield v, scale
        for v in EDGE:
            for scale in (-128, -30, -1, 0, 1, 23, 40, 62, 63, 64, 127):
                yield v, scale
        # ties and the int64 limits
        for scale in range(-30, 1):
            for value in (0.5, 1.5, 2.5, -0.5, -1.5, -2.5, 3.5, -3.5):
                yield fp32.f2b(value * 2.0 ** -scale), scale
        yield 0x5F000000, 0
        yield 0xDF000000, 0
        yield 0x5F000001, 0
        yield 0xDF000001, 0
        yield 0x5EFFFFFF, 0

    def test_against_exact(self):
        for v, scale in self.cases(40000):
            self.assertEqual(fp32.fix(v, scale), reference_fix(v, scale), (hex(v), scale))

    def test_limits(self):
        self.assertEqual(fp32.fix(0x5F000000, 0), ((1 << 63) - 1, True))
        self.assertEqual(fp32.fix(0xDF000000, 0), (-(1 << 63), False))
        self.assertEqual(fp32.fix(0xDF000001, 0), (-(1 << 63), True))
        self.assertEqual(fp32.fix(0x7FC00000, 5), (0, True))
        self.assertEqual(fp32.fix(0xFF800000, 5), (-(1 << 63), True))

    def test_broken_fix_is_caught(self):
        def truncating(v, scale):
            value, flag = fp32.fix(v, scale)
            exact, _ = decode(v)
            if not is_nan(v) and not is_inf(v) and not flag:
                return int(exact * Fraction(2) ** scale), False
            return value, flag
        bad = [(v, s) for v, s in self.cases(5000) if truncating(v, s) != reference_fix(v, s)]
        self.assertNotEqual(bad, [])


class SatAddTest(unittest.TestCase):

    def test_limits(self):
        top = (1 << 63) - 1
        bottom = -(1 << 63)
        self.assertEqual(fp32.sat_add(top, 0), (top, False))
        self.assertEqual(fp32.sat_add(top, 1), (top, True))
        self.assertEqual(fp32.sat_add(bottom, -1), (bottom, True))
        self.assertEqual(fp32.sat_add(bottom, top), (-1, False))
        self.assertEqual(fp32.sat_add(-5, 3), (-2, False))

    def test_random(self):
        rng = random.Random(20263)
        for _ in range(20000):
            x = rng.randint(-(1 << 63), (1 << 63) - 1)
            y = rng.randint(-(1 << 63), (1 << 63) - 1)
            total = x + y
            clamped = min(max(total, -(1 << 63)), (1 << 63) - 1)
            self.assertEqual(fp32.sat_add(x, y), (clamped, clamped != total))


class ConversionTest(unittest.TestCase):

    def test_round_trip(self):
        for bits in EDGE:
            if not is_nan(bits):
                self.assertEqual(fp32.f2b(fp32.b2f(bits)), bits)
        self.assertEqual(fp32.f2b(1e40), 0x7F800000)
        self.assertEqual(fp32.f2b(-1e40), 0xFF800000)


if __name__ == '__main__':
    unittest.main()

# -----------------------------------------------------------------------------
# test_slice_math.py
# Slice arithmetic against an independent double evaluation
# -----------------------------------------------------------------------------

import copy
import os
import random
import sys
import time
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))

import fp32
import slice_math


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

def random_record(rng, shells, scale=30, first=0, count=None):
    la, lb, lc, ld = shells
    n = slice_math.root_count(*shells)
    if count is None:
        count = slice_math.integral_count(*shells) - first

    def value(low, high):
        return fp32.f2b(rng.uniform(low, high))

    return {
        'kind': 1, 'first_quartet': 1, 'last_quartet': 0,
        'la': la, 'lb': lb, 'lc': lc, 'ld': ld, 'nroots': n,
        'tag': rng.randrange(4096), 'first': first, 'count': count, 'scale': scale,
        'AB': [value(-1, 1) for _ in range(3)],
        'CD': [value(-1, 1) for _ in range(3)],
        'roots': [{
            'B00': value(0, 0.3), 'B10': value(0, 0.5), 'B01': value(0, 0.5),
            'W': value(0, 1),
            'C00': [value(-1, 1) for _ in range(3)],
            'D00': [value(-1, 1) for _ in range(3)],
        } for _ in range(n)],
    }


def double_integrals(record):
    """The same quadrature in double precision, by plain recursion."""
    la, lb, lc, ld = record['la'], record['lb'], record['lc'], record['ld']
    f = fp32.b2f
    results = []
    for comps in slice_math.integral_components(la, lb, lc, ld):
        total = 0.0
        for root in record['roots']:
            product = 1.0
            for u in range(3):
                b00, b10, b01 = f(root['B00']), f(root['B10']), f(root['B01'])
                c00, d00 = f(root['C00'][u]), f(root['D00'][u])
                ab, cd = f(record['AB'][u]), f(record['CD'][u])
                memo = {}

                def vrr(n, m):
                    if n < 0 or m < 0:
                        return 0.0
                    if (n, m) in memo:
                        return memo[n, m]
                    if n == 0 and m == 0:
                        result = 1.0
                    elif m == 0:
                        result = c00 * vrr(n - 1, 0) + (n - 1) * b10 * vrr(n - 2, 0)
                    else:
                        result = (d00 * vrr(n, m - 1) + (m - 1) * b01 * vrr(n, m - 2)
                                  + n * b00 * vrr(n - 1, m - 1))
                    memo[n, m] = result
                    return result

                def bra(i, j, m):
                    if j == 0:
                        return vrr(i, m)
                    return bra(i + 1, j - 1, m) + ab * bra(i, j - 1, m)

                def ket(i, j, k, l):
                    if l == 0:
                        return bra(i, j, k)
                    return ket(i, j, k + 1, l - 1) + cd * ket(i, j, k, l - 1)

                a, b, c, d = (comp[u] for comp in comps)
                product *= ket(a, b, c, d)
            total += product * f(root['W'])
        results.append(total)
    return results[record['first']:record['first'] + record['count']]


def worst_error(record, sums):
    exact = double_integrals(record)
    largest = max(abs(x) for x in exact) or 1.0
    got = [s * 2.0 ** -record['scale'] for s, _ in sums]
    return max(abs(g - e) for g, e in zip(got, exact)) / largest


# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

class RecordTest(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(41)
        for shells in ((0, 0, 0, 0), (2, 1, 0, 2), (2, 2, 2, 2)):
            record = random_record(rng, shells, scale=-17, first=3, count=5)
            beats = slice_math.encode_record(record)
            self.assertEqual(len(beats), 3 + 3 * record['nroots'])
            self.assertEqual(slice_math.decode_record(beats), record)

    def test_header_fields(self):
        rng = random.Random(42)
        record = random_record(rng, (1, 2, 0, 1), scale=-2, first=7, count=9)
        header = slice_math.encode_record(record)[0]
        self.assertEqual(header & 0xF, 1)
        self.assertEqual((header >> 14) & 7, record['nroots'])
        self.assertEqual((header >> 29) & 0x7FF, 7)
        self.assertEqual((header >> 40) & 0x3FF, 8)
        self.assertEqual((header >> 50) & 0xFF, 0xFE)
        self.assertEqual(header >> 58, 0)


class CartesianTest(unittest.TestCase):

    def test_order_and_counts(self):
        self.assertEqual(slice_math.CARTESIAN[2][1], (1, 1, 0))
        self.assertEqual(slice_math.integral_count(2, 2, 2, 2), 1296)
        self.assertEqual(slice_math.root_count(2, 2, 2, 1), 4)
        self.assertEqual(slice_math.class_index(2, 1, 0, 2), 65)
        components = slice_math.integral_components(1, 0, 0, 2)
        self.assertEqual(components[2], ((1, 0, 0), (0, 0, 0), (0, 0, 0), (1, 0, 1)))
        entries = slice_math.integral_entries(1, 0, 0, 2)
        self.assertEqual(entries[2], (slice_math.entry_index(1, 0, 0, 1),
                                      slice_math.entry_index(0, 0, 0, 0),
                                      slice_math.entry_index(0, 0, 0, 1)))


class SumsTest(unittest.TestCase):

    def test_against_double(self):
        rng = random.Random(43)
        for la in range(3):
            for lb in range(3):
                for lc in range(3):
                    for ld in range(3):
                        record = random_record(rng, (la, lb, lc, ld))
                        error = worst_error(record, slice_math.quartet_sums(record))
                        self.assertLess(error, 1e-5, (la, lb, lc, ld))

    def test_swapped_coefficients_are_caught(self):
        rng = random.Random(44)
        record = random_record(rng, (2, 1, 2, 0))
        broken = copy.deepcopy(record)
        for root in broken['roots']:
            root['B10'], root['B01'] = root['B01'], root['B10']
        self.assertGreater(worst_error(record, slice_math.quartet_sums(broken)), 1e-3)

    def test_root_terms_add_up(self):
        rng = random.Random(45)
        record = random_record(rng, (1, 1, 2, 0), scale=40)
        for terms, (total, flag) in zip(slice_math.root_terms(record),
                                        slice_math.quartet_sums(record)):
            self.assertEqual(sum(value for value, _ in terms), total)
            self.assertFalse(flag)

    def test_saturation(self):
        rng = random.Random(46)
        record = random_record(rng, (0, 0, 0, 0), scale=127)
        total, flag = slice_math.quartet_sums(record)[0]
        self.assertTrue(flag)
        self.assertIn(total, (fp32.INT64_MAX, fp32.INT64_MIN))

    def test_sum_saturates_without_term_saturation(self):
        record = random_record(random.Random(47), (0, 0, 0, 0), scale=62)
        for root in record['roots']:
            root['W'] = fp32.f2b(1.5)
        record['roots'].append(dict(record['roots'][0]))
        record['nroots'] = 2
        terms = slice_math.root_terms(record)[0]
        self.assertFalse(any(flag for _, flag in terms))
        self.assertEqual(slice_math.quartet_sums(record)[0], (fp32.INT64_MAX, True))

    def test_negative_zero_inputs(self):
        record = random_record(random.Random(48), (1, 0, 0, 0))
        for root in record['roots']:
            root['C00'] = [fp32.NEG_ZERO] * 3
        tables = slice_math.axis_tables(record)
        self.assertEqual(tables[0][0][slice_math.entry_index(1, 0, 0, 0)], fp32.POS_ZERO)

    def test_speed(self):
        record = random_record(random.Random(49), (2, 2, 2, 2), first=0, count=432)
        start = time.time()
        slice_math.quartet_sums(record)
        self.assertLess(time.time() - start, 1.0)


if __name__ == '__main__':
    unittest.main()

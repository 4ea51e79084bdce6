# -----------------------------------------------------------------------------
# test_rw_program.py
# Root-weight program, interpreter and generated ROM
# -----------------------------------------------------------------------------

import math
import os
import random
import sys
import tempfile
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..')
sys.path.insert(0, os.path.join(ROOT, 'model'))

import mpmath

import fp32
import rw_program
import tables


# -----------------------------------------------------------------------------
# Record fields in double precision
# -----------------------------------------------------------------------------

def expected_words(regs, n):
    f = {name: fp32.b2f(value) for name, value in regs.items()}
    A = [f['A' + u] for u in 'xyz']
    B = [f['B' + u] for u in 'xyz']
    C = [f['C' + u] for u in 'xyz']
    D = [f['D' + u] for u in 'xyz']
    a, b, c, d = f['ea'], f['eb'], f['ec'], f['ed']
    p, q = a + b, c + d
    s = p + q
    P = [(a * A[u] + b * B[u]) / p for u in range(3)]
    Q = [(c * C[u] + d * D[u]) / q for u in range(3)]
    AB = [A[u] - B[u] for u in range(3)]
    CD = [C[u] - D[u] for u in range(3)]
    PQ = [P[u] - Q[u] for u in range(3)]
    t = p * q / s * sum(x * x for x in PQ)
    prefactor = (2 * math.pi ** 2.5 / (p * q * math.sqrt(s))
                 * math.exp(-a * b / p * sum(x * x for x in AB)
                            - c * d / q * sum(x * x for x in CD))
                 * f['ca'] * f['cb'] * f['cc'] * f['cd'])
    roots, weights = tables.rys_rule(n, mpmath.mpf(t))
    words = AB + [0.0] + CD + [0.0]
    for k in range(n):
        t2 = float(roots[k])
        words += [t2 / (2 * s), 1 / (2 * p) - q * t2 / (2 * p * s),
                  1 / (2 * q) - p * t2 / (2 * q * s), prefactor * float(weights[k])]
        words += [P[u] - A[u] - q / s * PQ[u] * t2 for u in range(3)] + [0.0]
        words += [Q[u] - C[u] + p / s * PQ[u] * t2 for u in range(3)] + [0.0]
    return words, t


def field_error(got, expected):
    """Worst error per field, relative to the field's own size or to 1."""
    return max(abs(fp32.b2f(g) - e) / max(abs(e), 1e-3) for g, e in zip(got, expected))


def case(rng, geometry):
    centers = [[rng.uniform(-2, 2) for _ in range(3)] for _ in range(4)]
    if geometry == 'one-center':
        centers = [centers[0]] * 4
    elif geometry == 'far':
        centers[2] = [x + 7.0 for x in centers[0]]
        centers[3] = [x + 0.5 for x in centers[2]]
    exponents = [math.exp(rng.uniform(-1.5, 2.0)) for _ in range(4)]
    coefficients = [rng.uniform(0.5, 2.0) for _ in range(4)]
    return rw_program.registers_from_floats(centers, exponents, coefficients)


# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

class ProgramTest(unittest.TestCase):

    def test_fields_against_double(self):
        rng = random.Random(51)
        seen = set()
        for trial in range(30):
            geometry = ('one-center', 'molecular', 'far')[trial % 3]
            n = 1 + trial % 5
            regs = case(rng, geometry)
            words = rw_program.run_rw(regs, n)
            self.assertEqual(len(words), 4 * (2 + 3 * n))
            expected, t = expected_words(regs, n)
            seen.add('asymptotic' if t >= 32 else 'table')
            self.assertLess(field_error(words, expected), 2e-5, (trial, t))
        self.assertEqual(seen, {'asymptotic', 'table'})

    def test_broken_rom_is_caught(self):
        image, entries = rw_program.rom()
        broken = list(image)
        for pc in range(entries[3], entries[4]):
            op, d, a, b, c = rw_program.decode(broken[pc])
            if op == rw_program.OP_FMAR and c == 0:
                broken[pc] = rw_program.encode(op, d, a, b, 1)
                break
        regs = case(random.Random(52), 'molecular')
        expected, _ = expected_words(regs, 3)
        words = rw_program.execute(broken, entries[3], regs)
        self.assertGreater(field_error(words, expected), 1e-3)

    def test_order_does_not_matter(self):
        regs = case(random.Random(53), 'molecular')
        for n in range(1, 6):
            source_order = rw_program.allocate(rw_program.build(n))
            self.assertEqual(rw_program.execute(source_order, 0, regs),
                             rw_program.run_rw(regs, n))

    def test_reads_only_what_it_wrote(self):
        regs = case(random.Random(54), 'molecular')
        image, entries = rw_program.rom()
        for n in range(1, 6):
            rw_program.execute(image, entries[n], regs)
        broken = list(image)
        broken[entries[1]] = rw_program.encode(rw_program.OP_FMA, 30, 63, 62, 0)
        with self.assertRaises(ValueError):
            rw_program.execute(broken, entries[1], regs)

    def test_port_reads_cover_the_program(self):
        image, entries = rw_program.rom()
        masks = rw_program.port_reads(image)
        rng = random.Random(55)
        regimes = set()
        for trial in range(10):
            geometry = ('molecular', 'far')[trial % 2]
            n = 1 + trial % 5
            regs = case(rng, geometry)
            _, t = expected_words(regs, n)
            regimes.add('asymptotic' if t >= 32 else 'table')
            self.assertEqual(rw_program.execute(image, entries[n], regs, masks=masks),
                             rw_program.run_rw(regs, n), (trial, t))
        self.assertEqual(regimes, {'asymptotic', 'table'})

    def test_short_port_reads_are_caught(self):
        image, entries = rw_program.rom()
        table = dict(rw_program.PORT_READS)
        table[rw_program.OP_SELA] = (True, False, False)
        masks = rw_program.port_reads(image, table)
        rng = random.Random(56)
        for trial in range(20):
            regs = case(rng, 'far')
            _, t = expected_words(regs, 5)
            if t >= 32:
                break
        self.assertGreaterEqual(t, 32)
        self.assertNotEqual(rw_program.execute(image, entries[5], regs, masks=masks),
                            rw_program.run_rw(regs, 5))

    def test_rom_fits(self):
        image, entries = rw_program.rom()
        self.assertLessEqual(len(image), 2048)
        self.assertEqual(sorted(entries), [1, 2, 3, 4, 5])
        self.assertEqual(image[entries[2] - 1], 0)


class ReductionTest(unittest.TestCase):

    def test_reciprocal(self):
        x, row, power, asym = rw_program.reduce(fp32.f2b(3.0), rw_program.MODE_RCP)
        self.assertEqual((row, power, asym), (968, -1, 0))
        self.assertEqual(fp32.b2f(x), 1.5 - (1 + 8.5 / 16))

    def test_reciprocal_square_root(self):
        x, row, power, _ = rw_program.reduce(fp32.f2b(0.75), rw_program.MODE_RSQ)
        self.assertEqual((row, power), (976 + 8 + 4, 1))
        self.assertEqual(fp32.b2f(x), 1.5 - (1 + 4.5 / 8))

    def test_exp2(self):
        self.assertEqual(rw_program.reduce(fp32.f2b(200.0), rw_program.MODE_EXP2),
                         (0, 992, -255, 0))
        x, row, power, _ = rw_program.reduce(fp32.f2b(5.75), rw_program.MODE_EXP2)
        self.assertEqual((row, power, fp32.b2f(x)), (992 + 24, -5, 0.75 - 24.5 / 32))
        x, row, power, _ = rw_program.reduce(0, rw_program.MODE_EXP2)
        self.assertEqual((row, power, fp32.b2f(x)), (992, 0, -0.5 / 32))

    def test_rys(self):
        x, row, power, asym = rw_program.reduce(fp32.f2b(31.75), rw_program.MODE_RYS)
        self.assertEqual((row, asym, fp32.b2f(x)), (930, 0, 0.25))
        self.assertEqual(rw_program.reduce(fp32.f2b(32.0), rw_program.MODE_RYS),
                         (0, 930, 0, 1))
        x, row, _, _ = rw_program.reduce(fp32.f2b(1e-9), rw_program.MODE_RYS)
        self.assertEqual((row, x), (0, fp32.f2b(-0.5)))

    def test_scale(self):
        self.assertEqual(rw_program.scale(fp32.f2b(1.5), -3), fp32.f2b(1.5 / 8))
        self.assertEqual(rw_program.scale(fp32.f2b(-1.0), -127), fp32.NEG_ZERO)
        self.assertEqual(rw_program.scale(fp32.f2b(1.0), 128), fp32.POS_INF)
        self.assertEqual(rw_program.scale(fp32.CANONICAL_NAN, 5), fp32.CANONICAL_NAN)


class GeneratedFilesTest(unittest.TestCase):

    def test_rtl_is_current(self):
        with tempfile.TemporaryDirectory() as directory:
            for name in rw_program.write_rtl(directory):
                with open(os.path.join(directory, name)) as fresh:
                    path = os.path.join(ROOT, 'rtl', name)
                    self.assertTrue(os.path.exists(path), path)
                    with open(path) as committed:
                        self.assertEqual(committed.read(), fresh.read(),
                                         '%s is stale, run model/rw_program.py --rtl rtl' % name)


if __name__ == '__main__':
    unittest.main()

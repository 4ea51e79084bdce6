# -----------------------------------------------------------------------------
# test_eri_model.py
# Job packets, records, accumulation and tables
# -----------------------------------------------------------------------------

import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))

import numpy

import eri_model
import fp32
import reference
import slice_math
import tables


def sample_job(rng, shells, per_shell=(2, 1, 2, 1), first=0, count=0, tag=0x5A5):
    centers = [[rng.uniform(-1.5, 1.5) for _ in range(3)] for _ in range(4)]
    primitives = [[(math.exp(rng.uniform(-1, 1.5)), rng.uniform(0.5, 1.5))
                   for _ in range(number)] for number in per_shell]
    return eri_model.make_job(tag, shells, centers, primitives, first, count)


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


class PacketTest(unittest.TestCase):

    def test_job_packet(self):
        job = sample_job(random.Random(61), (2, 1, 0, 2), per_shell=(3, 2, 1, 2),
                         first=10, count=40)
        beats = eri_model.encode_job(job)
        self.assertEqual(len(beats), 2 + math.ceil(8 / 4))
        self.assertEqual([last for last, _ in beats], [0, 0, 0, 1])
        header = beats[0][1]
        self.assertEqual(bits(header, 0, 4), 1)
        self.assertEqual(bits(header, 4, 12), 0x5A5)
        self.assertEqual([bits(header, 16 + 2 * s, 2) for s in range(4)], [2, 1, 0, 2])
        self.assertEqual([bits(header, 24 + 3 * s, 3) for s in range(4)], [2, 1, 0, 1])
        self.assertEqual(bits(header, 36, 11), 10)
        self.assertEqual(bits(header, 47, 10), 39)
        self.assertEqual(bits(header, 57, 7), 0)
        self.assertEqual(bits(header, 224, 32), job.centers[1][2])
        self.assertEqual(bits(beats[1][1], 160, 32), job.centers[3][2])
        self.assertEqual(bits(beats[1][1], 192, 64), 0)
        # primitive 5 is the first of shell c
        self.assertEqual(bits(beats[3][1], 64, 32), job.primitives[2][0][0])
        self.assertEqual(bits(beats[3][1], 96, 32), job.primitives[2][0][1])

    def test_table_packets(self):
        beats = eri_model.table_load_packets()
        headers = [data for index, (last, data) in enumerate(beats)
                   if index == 0 or beats[index - 1][0]]
        self.assertEqual(len(headers), 147)
        self.assertEqual(len(beats), 147 + 1024)
        self.assertEqual(bits(headers[-1], 16, 10), 1022)
        self.assertEqual(bits(headers[-1], 26, 3), 1)
        self.assertEqual(beats[1][1], tables.row_word(tables.table_rows()[0]))

    def test_lines(self):
        self.assertEqual(eri_model.beat_line(1, 5), '1' + '0' * 63 + '5')
        line = eri_model.expected_line(0xABC, 7, True, -1, -3)
        self.assertEqual(line, 'abc0071' + 'f' * 16 + 'fd')


class JobTest(unittest.TestCase):

    def test_errors(self):
        rng = random.Random(62)
        good = sample_job(rng, (1, 0, 1, 0))
        self.assertFalse(eri_model.is_error(good))
        self.assertEqual(eri_model.run_job(sample_job(rng, (3, 0, 0, 0), count=1), 0), [])
        self.assertEqual(eri_model.run_job(sample_job(rng, (1, 0, 0, 0), first=2, count=2), 0), [])
        self.assertEqual(eri_model.run_job(
            sample_job(rng, (0, 0, 0, 0), per_shell=(8, 8, 8, 1)), 0), [])

    def test_accumulation_and_records(self):
        rng = random.Random(63)
        job = sample_job(rng, (1, 1, 0, 1), first=5, count=12)
        scale = 30
        records = eri_model.records(job, scale)
        self.assertEqual(len(records), job.quartets)
        decoded = [slice_math.decode_record(beats) for beats in records]
        self.assertEqual([r['first_quartet'] for r in decoded], [1, 0, 0, 0])
        self.assertEqual([r['last_quartet'] for r in decoded], [0, 0, 0, 1])
        totals = [0] * 12
        for record in decoded:
            for i, (value, _) in enumerate(slice_math.quartet_sums(record)):
                totals[i] += value
        results = eri_model.run_job(job, scale)
        self.assertEqual([index for index, _, _ in results], list(range(5, 17)))
        self.assertEqual([value for _, value, _ in results], totals)

    def test_against_reference(self):
        rng = random.Random(64)
        job = sample_job(rng, (2, 0, 1, 1))
        centers = [[fp32.b2f(x) for x in c] for c in job.centers]
        primitives = [[(fp32.b2f(e), fp32.b2f(c)) for e, c in s] for s in job.primitives]
        exact = reference.contracted_integrals(job.shells, centers, primitives)
        scale = 40
        model = numpy.array([v for _, v, _ in eri_model.run_job(job, scale)]) * 2.0 ** -scale
        self.assertLess(numpy.max(numpy.abs(model - exact)) / numpy.max(numpy.abs(exact)), 1e-5)

    def test_result_packets(self):
        job = sample_job(random.Random(65), (1, 1, 1, 0), first=1, count=20)
        packets = eri_model.result_packets(job, -5)
        self.assertEqual([len(p) for p in packets], [9, 3])
        header = packets[1][0][1]
        self.assertEqual(bits(header, 0, 4), 3)
        self.assertEqual(bits(header, 16, 11), 17)
        self.assertEqual(bits(header, 27, 5), 4)
        self.assertEqual(bits(header, 32, 1), 1)
        self.assertEqual(bits(header, 34, 8), 0xFB)
        self.assertEqual(bits(packets[0][0][1], 32, 1), 0)


class TableTest(unittest.TestCase):

    def test_layout(self):
        rows = tables.table_rows()
        self.assertEqual(len(rows), 1024)
        self.assertTrue(all(len(row) == 8 for row in rows))
        self.assertEqual(tables.weight_row(31, 5, 4), 959)
        self.assertAlmostEqual(fp32.b2f(rows[992][0]), 2 ** (-1 / 64), places=6)

    def test_cache_matches_generator(self):
        self.assertEqual(tables.generate(), tables.table_rows())

    def test_fit(self):
        rows = tables.table_rows()
        for interval in (0, 13, 31):
            for n in (1, 5):
                x = fp32.f2b(0.3125)
                roots, weights = tables.rys_rule(n, interval + 0.8125)
                for k in range(n):
                    root = fp32.b2f(tables.horner(rows[tables.root_row(interval, n, k)], x))
                    weight = fp32.b2f(tables.horner(rows[tables.weight_row(interval, n, k)], x))
                    self.assertLess(abs(root / float(roots[k]) - 1), 1e-6)
                    self.assertLess(abs(weight / float(weights[k]) - 1), 1e-6)

    def test_boys_reference(self):
        for t in (0.0, 1e-6, 0.7, 12.0, 29.9, 30.1, 45.0):
            values = reference.boys(8, t)
            for m in range(9):
                self.assertLess(abs(values[m] / float(tables.boys(m, t)) - 1), 1e-12)

    def test_hermite_constants(self):
        constants = tables.constants()
        total = sum(fp32.b2f(constants[tables.weight_constant(5, k)]) for k in range(5))
        self.assertAlmostEqual(total, math.sqrt(math.pi) / 2, places=6)


if __name__ == '__main__':
    unittest.main()

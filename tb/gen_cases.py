#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py
# Writes the cluster testbench's job, table and expected-value files
# -----------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / 'model'))

import eri_model  # noqa: E402
import tables  # noqa: E402
from slice_math import class_index, integral_count  # noqa: E402

# job groups, the high digit of each template tag; the bench picks jobs by it
SMOKE, MIX, WORKLOAD, LONG, SHORT, RESCALE, ZERO, SATURATE, ORDER, TINY, EDGE, FLAGS, NEGATED = range(13)

# classes kept for one group each, so that their scale never changes under another group's job
ZERO_CLASSES = [(0, 0, 0, 1), (0, 1, 0, 1), (1, 1, 0, 1)]
SATURATE_CLASS = (0, 2, 0, 0)
NEGATIVE_CLASS = (2, 0, 0, 0)
RESERVED = {class_index(*shells) for shells in ZERO_CLASSES + [SATURATE_CLASS, NEGATIVE_CLASS]}

# most significant bit aimed at for the largest value of a class
TARGET_BITS = 50
PROBE_SCALE = 40


def template_tag(group, number):
    return (group << 8) | number


def banner(name, description):
    rule = '// ' + '-' * 77
    return [rule, '// ' + name, '// ' + description, rule]


class Cases:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.jobs = []
        self.scales = {}
        self.negated_rows = None

    # -------------------------------------------------------------------------
    # Job shapes
    # -------------------------------------------------------------------------

    def centers(self):
        points = [tuple(self.random.uniform(-1.5, 1.5) for _ in range(3)) for _ in range(4)]
        if self.random.random() < 0.2:
            points[1] = points[0]
        return points

    def primitives(self, counts, size=1.0):
        shells = []
        for count in counts:
            shell = []
            for _ in range(count):
                exponent = 0.2 * 20.0 ** self.random.random()
                coefficient = size * self.random.uniform(0.3, 1.5) * self.random.choice((1.0, 1.0, 1.0, -1.0))
                shell.append((exponent, coefficient))
            shells.append(shell)
        return shells

    def job(self, tag, shells, counts=(1, 1, 1, 1), first=0, count=0, size=1.0):
        return eri_model.make_job(tag, shells, self.centers(), self.primitives(counts, size), first, count)

    # -------------------------------------------------------------------------
    # Scales
    # -------------------------------------------------------------------------

    def fitted_scale(self, job, target=TARGET_BITS):
        probe = PROBE_SCALE
        while True:
            results = eri_model.run_job(job, probe)
            largest = max(abs(value) for _, value, _ in results)
            if any(flag for _, _, flag in results):
                probe -= 30
            elif largest < 1 << 20 and probe < 100:
                probe += 30
            else:
                break
        return max(-128, min(127, probe + target - largest.bit_length()))

    def class_scale(self, job):
        key = job.class_index
        if key not in self.scales:
            self.scales[key] = self.fitted_scale(job) - self.random.randrange(0, 6)
        return self.scales[key]

    def add(self, job, scale, saturating=False):
        results = eri_model.run_job(job, scale)
        assert len(results) == job.count, 'job %03x is discarded by the model' % job.tag
        flags = [flag for _, _, flag in results]
        if saturating:
            assert flags[-1], 'job %03x does not saturate at its last integral' % job.tag
        else:
            assert not any(flags), 'job %03x saturates at scale %d' % (job.tag, scale)
        self.jobs.append((job, scale, results))

    def add_at_class_scale(self, job):
        self.add(job, self.class_scale(job))

    # -------------------------------------------------------------------------
    # Groups
    # -------------------------------------------------------------------------

    def random_shells(self):
        while True:
            shells = tuple(self.random.randrange(3) for _ in range(4))
            if class_index(*shells) not in RESERVED:
                return shells

    def build(self):
        tag = template_tag

        # smoke
        self.add_at_class_scale(self.job(tag(SMOKE, 0), (0, 0, 0, 0)))
        self.add_at_class_scale(self.job(tag(SMOKE, 1), (1, 1, 1, 0), first=5, count=17))
        self.add_at_class_scale(self.job(tag(SMOKE, 2), (2, 0, 1, 1), (2, 1, 1, 1), first=20, count=33))

        # random classes with contraction, and one job of huge coefficients at a negative scale
        for number in range(11):
            shells = self.random_shells()
            counts = self.random.choice([(1, 1, 1, 1), (2, 1, 1, 1), (1, 2, 1, 2), (2, 2, 1, 1), (1, 1, 3, 1), (2, 1, 2, 1)])
            total = integral_count(*shells)
            first = self.random.randrange(total) if self.random.random() < 0.5 else 0
            count = self.random.randint(1, min(total - first, 64))
            self.add_at_class_scale(self.job(tag(MIX, number), shells, counts, first, count))
        negative = self.job(tag(MIX, 11), NEGATIVE_CLASS, (1, 2, 1, 1), size=2.0 ** 20)
        scale = self.fitted_scale(negative, 60)
        assert scale < 0, 'the large job takes scale %d' % scale
        self.scales[negative.class_index] = scale
        self.add(negative, scale)

        # (dd|dd) in three jobs of 432 integrals, one primitive per shell
        centers = self.centers()
        primitives = self.primitives((1, 1, 1, 1))
        for number in range(3):
            job = eri_model.make_job(tag(WORKLOAD, number), (2, 2, 2, 2), centers, primitives, 432 * number, 432)
            self.add_at_class_scale(job)

        # a long contracted (pp|pp) job, and one of its class at another scale
        long_job = self.job(tag(LONG, 0), (1, 1, 1, 1), (2, 2, 2, 1))
        self.add_at_class_scale(long_job)
        self.add(self.job(tag(RESCALE, 0), (1, 1, 1, 1)), self.class_scale(long_job) + 3)

        # short single-quartet jobs
        for number, shells in enumerate([(0, 0, 0, 0), (1, 0, 0, 0), (0, 1, 1, 0), (1, 1, 0, 0), (0, 0, 2, 1), (1, 0, 1, 0)]):
            self.add_at_class_scale(self.job(tag(SHORT, number), shells))

        # scale 0 with large coefficients, for the cycles around a core reset
        for number, shells in enumerate(ZERO_CLASSES):
            job = self.job(tag(ZERO, number), shells, size=2.0 ** 10)
            self.add(job, 0)

        # the last integral of the range is the largest, and saturates
        while True:
            job = self.job(tag(SATURATE, 0), SATURATE_CLASS)
            values = [abs(value) for _, value, _ in eri_model.run_job(job, PROBE_SCALE)]
            largest = values.index(max(values))
            if largest >= 2:
                break
        job = eri_model.Job(job.tag, *SATURATE_CLASS, job.centers, job.primitives, 0, largest + 1)
        scale = PROBE_SCALE + 63 - max(values).bit_length()
        while not eri_model.run_job(job, scale)[-1][2]:
            scale += 1
        self.add(job, scale, saturating=True)

        # eight quartets of little work, to sit ahead of a table load
        self.add_at_class_scale(self.job(tag(ORDER, 0), (1, 0, 0, 0), (2, 2, 2, 1)))

        self.build_tiny()
        self.build_edge()
        self.build_flags()
        self.build_negated()

    # Products far below one at a negative scale. Every value of the first job rounds to zero, and the
    # second job's values round to a few units.
    def build_tiny(self):
        for number, (shells, counts, target, size) in enumerate([((1, 1, 0, 0), (2, 1, 1, 1), -60, 1.0),
                                                                  ((2, 1, 1, 0), (1, 1, 1, 1), -50, 1.0),
                                                                  ((1, 0, 1, 0), (1, 2, 1, 1), 1, 2.0 ** 8)]):
            job = self.job(template_tag(TINY, number), shells, counts, size=size)
            scale = self.fitted_scale(job, target)
            assert scale < 0, 'tiny job %d takes scale %d' % (number, scale)
            self.add(job, scale)

    # ranges that end exactly at the last integral of their class
    def build_edge(self):
        for number, (shells, count) in enumerate([((1, 0, 1, 0), 4), ((2, 0, 0, 0), 6), ((1, 1, 1, 1), 5),
                                                  ((2, 2, 0, 0), 3), ((0, 2, 2, 1), 7)]):
            total = integral_count(*shells)
            job = self.job(template_tag(EDGE, number), shells, first=total - count, count=count)
            self.add_at_class_scale(job)

    # A contracted job whose packets differ in their saturation flags. Its scale is raised until the
    # largest values saturate while a whole packet stays clear.
    def build_flags(self):
        job = self.job(template_tag(FLAGS, 0), (1, 1, 1, 1), (2, 1, 1, 1), count=48)
        scale = self.fitted_scale(job)
        while True:
            flags = [flag for _, _, flag in eri_model.run_job(job, scale)]
            packets = [flags[start:start + 16] for start in range(0, len(flags), 16)]
            mixed = any(any(packet) and not all(packet) for packet in packets)
            clear = not all(any(packet) for packet in packets)
            if mixed and clear:
                break
            scale += 1
            assert scale < 127, 'no scale gives mixed saturation flags'
        self.jobs.append((job, scale, eri_model.run_job(job, scale)))

    # Jobs evaluated with negated weight rows, so that the table's coefficient c0 is negative.
    def build_negated(self):
        rows = tables.table_rows()
        for interval in range(tables.INTERVALS):
            for n in range(1, 6):
                for k in range(n):
                    row = tables.weight_row(interval, n, k)
                    rows[row] = [word ^ 0x8000_0000 for word in rows[row]]
        self.negated_rows = rows
        tables.set_active_rows(rows)
        for number, shells in enumerate([(0, 0, 0, 0), (1, 1, 0, 0), (1, 0, 1, 1), (2, 1, 1, 0)]):
            job = self.job(template_tag(NEGATED, number), shells, (1, 2, 1, 1))
            self.add_at_class_scale(job)
        tables.set_active_rows(None)

    # -------------------------------------------------------------------------
    # Files
    # -------------------------------------------------------------------------

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        lines = banner('jobs.hex', 'Generated by tb/gen_cases.py: job packets')
        for job, _, _ in self.jobs:
            lines += [eri_model.beat_line(last, data) for last, data in eri_model.encode_job(job)]
        (folder / 'jobs.hex').write_text('\n'.join(lines) + '\n')

        lines = banner('table.hex', 'Generated by tb/gen_cases.py: table-load packets')
        lines += [eri_model.beat_line(last, data) for last, data in eri_model.table_load_packets()]
        (folder / 'table.hex').write_text('\n'.join(lines) + '\n')

        lines = banner('table_negated.hex', 'Generated by tb/gen_cases.py: table with negated weight rows')
        lines += [eri_model.beat_line(last, data) for last, data in eri_model.table_load_packets(self.negated_rows)]
        (folder / 'table_negated.hex').write_text('\n'.join(lines) + '\n')

        lines = banner('expect.hex', 'Generated by tb/gen_cases.py: expected result values')
        for job, scale, results in self.jobs:
            lines += [eri_model.expected_line(job.tag, index, flag, value, scale) for index, value, flag in results]
        (folder / 'expect.hex').write_text('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Write the case files of the cluster testbench.')
    parser.add_argument('--out', type=Path, default=ROOT / 'tests' / 'cases')
    parser.add_argument('--seed', type=int, default=20)
    options = parser.parse_args()
    cases = Cases(options.seed)
    cases.build()
    cases.write(options.out)
    for job, scale, results in cases.jobs:
        print('%03x class %2d  quartets %2d  first %3d  count %3d  scale %4d' %
              (job.tag, job.class_index, job.quartets, job.first, job.count, scale))


if __name__ == '__main__':
    main()

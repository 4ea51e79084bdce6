#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cov_cases.py
# Writes the coverage testbench's jobs, table patches and expected values
# -----------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / 'model'))

import eri_model  # noqa: E402
import fp32  # noqa: E402
import rw_program  # noqa: E402
import slice_math  # noqa: E402
import tables  # noqa: E402
from slice_math import integral_count  # noqa: E402

# job groups, the high digit of each template tag; the bench picks jobs by it
NAN, INF, ASYMPTOTIC, UNDERFLOW, MINIMUM, OVERFLOW, TABLE_INF, TABLE_BIG, ROW, STALL, PLAIN = range(11)

# table patches, by the tag of their load packets
PATCH_RCP_INF = 0x601
PATCH_RCP_BIG = 0x701
PATCH_RCP_RESTORE = 0x600
PATCH_ROW = 0x801
PATCH_ROW_RESTORE = 0x800

TARGET_BITS = 50
PROBE_SCALE = 40
QUIET_NAN = 0x7FA00000
SIGNALLING_NAN = 0x7F800001
HUGE = 0x7E967699


def template_tag(group, number):
    return (group << 8) | number


def banner(name, description):
    rule = '// ' + '-' * 77
    return [rule, '// ' + name, '// ' + description, rule]


# -----------------------------------------------------------------------------
# Event probes
# -----------------------------------------------------------------------------

# The model's own functions are wrapped to count the special cases that a
# job reaches, so that every group is known to exercise what it is for.
class Probe:
    def __init__(self):
        self.events = set()
        self.rw_fma = rw_program.fma
        self.slice_fma = slice_math.fma
        self.fix = slice_math.fix
        self.sat_add = fp32.sat_add
        self.scale = rw_program.scale
        rw_program.fma = self.wrap_fma('rw', self.rw_fma)
        slice_math.fma = self.wrap_fma('slice', self.slice_fma)
        slice_math.fix = self.wrap_fix
        fp32.sat_add = self.wrap_sat_add
        rw_program.scale = self.wrap_scale

    @staticmethod
    def special(bits):
        return bits & 0x7F800000 == 0x7F800000

    def wrap_fma(self, unit, function):
        def wrapped(a, b, c):
            result = function(a, b, c)
            if fp32.is_nan(result):
                self.events.add(unit + '_nan')
            elif self.special(result):
                if any(self.special(x) for x in (a, b, c)):
                    self.events.add(unit + '_inf')
                else:
                    self.events.add(unit + '_overflow')
            return result
        return wrapped

    def wrap_fix(self, value, scale):
        fixed, flag = self.fix(value, scale)
        if fp32.is_nan(value):
            self.events.add('fix_nan')
        if fixed == fp32.INT64_MIN and not flag:
            self.events.add('fix_minimum')
        return fixed, flag

    # only the primitive accumulation calls fp32.sat_add by attribute
    def wrap_sat_add(self, x, y):
        total, flag = self.sat_add(x, y)
        if flag:
            self.events.add('primitive_overflow')
        return total, flag

    def wrap_scale(self, value, power):
        result = self.scale(value, power)
        if self.special(value):
            self.events.add('scale_special')
        elif self.special(result):
            self.events.add('scale_overflow')
        return result

    def run(self, job, scale):
        self.events = set()
        results = eri_model.run_job(job, scale)
        for record in eri_model.record_dicts(job, scale):
            for root in record['roots']:
                w = root['W']
                if record['la'] + record['lb'] > 0 and self.slice_fma(root['C00'][2], w, fp32.POS_ZERO) == fp32.NEG_ZERO:
                    self.events.add('negative_zero')
                if record['lc'] + record['ld'] > 0 and self.slice_fma(root['D00'][2], w, fp32.POS_ZERO) == fp32.NEG_ZERO:
                    self.events.add('negative_zero')
        return results, set(self.events)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

class Cases:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.probe = Probe()
        self.jobs = []
        self.patches = []
        self.base_rows = tables.table_rows()

    def primitives(self, counts, size=1.0):
        shells = []
        for count in counts:
            shell = []
            for _ in range(count):
                exponent = 0.3 * 10.0 ** self.random.random()
                coefficient = size * self.random.uniform(0.3, 1.5) * self.random.choice((1.0, -1.0))
                shell.append((exponent, coefficient))
            shells.append(shell)
        return shells

    def centers(self, spread=1.5):
        return [tuple(self.random.uniform(-spread, spread) for _ in range(3)) for _ in range(4)]

    def job(self, tag, shells, counts=(1, 1, 1, 1), first=0, count=0, centers=None, primitives=None):
        if centers is None:
            centers = self.centers()
        if primitives is None:
            primitives = self.primitives(counts)
        return eri_model.make_job(tag, shells, centers, primitives, first, count)

    @staticmethod
    def with_bits(job, shell, primitive, exponent=None, coefficient=None):
        shells = [list(s) for s in job.primitives]
        old_exponent, old_coefficient = shells[shell][primitive]
        shells[shell][primitive] = (old_exponent if exponent is None else exponent,
                                    old_coefficient if coefficient is None else coefficient)
        return eri_model.Job(job.tag, job.la, job.lb, job.lc, job.ld, job.centers, shells, job.first, job.count)

    def fitted_scale(self, job, target=TARGET_BITS):
        probe = PROBE_SCALE
        for _ in range(20):
            results = eri_model.run_job(job, probe)
            largest = max(abs(value) for _, value, _ in results)
            if any(flag for _, _, flag in results):
                probe -= 30
            elif largest < 1 << 20 and probe < 100:
                probe += 30
            else:
                break
        return max(-128, min(127, probe + target - largest.bit_length()))

    def add(self, job, scale, wanted, group_note):
        results, events = self.probe.run(job, scale)
        assert len(results) == job.count, 'job %03x is discarded by the model' % job.tag
        missing = set(wanted) - events
        assert not missing, 'job %03x (%s) does not reach %s' % (job.tag, group_note, ', '.join(sorted(missing)))
        self.jobs.append((job, scale, results))
        return events

    # -------------------------------------------------------------------------
    # Groups
    # -------------------------------------------------------------------------

    # NaN inputs, quiet and signalling, in a coefficient, an exponent and a centre
    def build_nan(self):
        tag = template_tag
        base = self.job(tag(NAN, 0), (0, 0, 0, 0))
        self.add(self.with_bits(base, 0, 0, coefficient=QUIET_NAN), 0, {'fix_nan', 'rw_nan', 'slice_nan'}, 'NaN coefficient')
        base = self.job(tag(NAN, 1), (1, 0, 1, 0))
        self.add(self.with_bits(base, 1, 0, exponent=SIGNALLING_NAN), 0, {'fix_nan', 'rw_nan'}, 'NaN exponent')
        base = self.job(tag(NAN, 2), (1, 1, 0, 0))
        centers = list(base.centers)
        centers[2] = (centers[2][0], fp32.CANONICAL_NAN, centers[2][2])
        job = eri_model.Job(base.tag, *base.shells, centers, base.primitives, base.first, base.count)
        self.add(job, 0, {'fix_nan'}, 'NaN centre')

    # infinite inputs, and finite inputs whose products overflow
    def build_inf(self):
        tag = template_tag
        base = self.job(tag(INF, 0), (0, 0, 0, 0))
        self.add(self.with_bits(base, 1, 0, coefficient=fp32.POS_INF), 0, {'rw_inf'}, 'infinite coefficient')
        base = self.job(tag(INF, 1), (1, 1, 0, 0))
        self.add(self.with_bits(base, 0, 0, coefficient=fp32.NEG_INF), 0, {'rw_inf', 'slice_inf'}, 'negative infinite coefficient')
        base = self.job(tag(INF, 2), (0, 1, 1, 0))
        self.add(self.with_bits(base, 3, 0, exponent=fp32.POS_INF), 0, {'rw_nan'}, 'infinite exponent')
        base = self.job(tag(INF, 3), (1, 0, 0, 0))
        centers = list(base.centers)
        centers[0] = (fp32.NEG_INF, centers[0][1], centers[0][2])
        job = eri_model.Job(base.tag, *base.shells, centers, base.primitives, base.first, base.count)
        self.add(job, 0, {'rw_inf'}, 'infinite centre')
        base = self.job(tag(INF, 4), (0, 0, 1, 0))
        job = self.with_bits(self.with_bits(base, 0, 0, coefficient=HUGE), 1, 0, coefficient=HUGE)
        self.add(job, 0, {'rw_overflow'}, 'coefficient product overflow')

        # A weight near the largest FP32 value overflows in the slice. Centres that coincide in pairs keep
        # the exponential at one, so no step of the root-weight program overflows before the weight.
        centers = [(0.0, 0.3, 0.1), (0.0, 0.3, 0.1), (1.2, -0.7, 0.4), (1.2, -0.7, 0.4)]
        primitives = [[(0.1, 1.0)], [(0.12, 1.0)], [(0.09, 1.0)], [(0.11, 1.0)]]
        base = self.job(tag(INF, 5), (1, 1, 1, 0), count=20, centers=centers, primitives=primitives)
        weight = fp32.b2f(self.first_weight(base))
        for size in (1.0, 0.9, 1.1, 0.8, 1.2, 0.7):
            factor = (2.0 ** 127 / abs(weight) * size) ** 0.5
            job = base
            for shell in (0, 1):
                coefficient = fp32.f2b(fp32.b2f(base.primitives[shell][0][1]) * factor)
                job = self.with_bits(job, shell, 0, coefficient=coefficient)
            _, events = self.probe.run(job, 0)
            if 'slice_overflow' in events and 'rw_overflow' not in events:
                self.add(job, 0, {'slice_overflow'}, 'slice overflow')
                break
        else:
            raise AssertionError('no coefficient makes the slice overflow')

    def first_weight(self, job):
        return eri_model.record_dicts(job, 0)[0]['roots'][0]['W']

    # T of 32 and above, where roots and weights take their asymptotic forms
    def build_asymptotic(self):
        tag = template_tag
        for number, (shells, count, distance) in enumerate([((0, 0, 0, 0), 0, 6.0), ((1, 1, 0, 0), 0, 7.0),
                                                            ((1, 1, 1, 1), 40, 6.5), ((2, 2, 1, 1), 30, 8.0),
                                                            ((2, 2, 2, 2), 24, 9.0), ((1, 0, 1, 0), 0, 5.7)]):
            primitives = [[(1.0, 1.0)], [(1.0, 0.8)], [(1.0, 1.0)], [(1.0, -0.9)]]
            centers = [(0.0, 0.1, 0.0), (0.0, 0.1, 0.0), (distance, 0.1, 0.2), (distance, 0.1, 0.2)]
            job = self.job(tag(ASYMPTOTIC, number), shells, first=0, count=count, centers=centers, primitives=primitives)
            t_value = self.boys_argument(job)
            assert t_value >= 32.0, 'job %03x has T = %g' % (job.tag, t_value)
            self.add(job, self.fitted_scale(job), set(), 'asymptotic')

        # just below the table's last interval
        primitives = [[(1.0, 1.0)], [(1.0, 1.0)], [(1.0, 1.0)], [(1.0, 1.0)]]
        centers = [(0.0, 0.0, 0.0), (0.0, 0.0, 0.0), (5.655, 0.0, 0.0), (5.655, 0.0, 0.0)]
        job = self.job(tag(ASYMPTOTIC, 6), (1, 0, 0, 0), centers=centers, primitives=primitives)
        assert 31.0 <= self.boys_argument(job) < 32.0
        self.add(job, self.fitted_scale(job), set(), 'last interval')

    @staticmethod
    def boys_argument(job):
        ea, eb, ec, ed = (fp32.b2f(shell[0][0]) for shell in job.primitives)
        p = ea + eb
        q = ec + ed
        centers = [[fp32.b2f(v) for v in center] for center in job.centers]
        pp = [(ea * a + eb * b) / p for a, b in zip(centers[0], centers[1])]
        qq = [(ec * c + ed * d) / q for c, d in zip(centers[2], centers[3])]
        return p * q / (p + q) * sum((x - y) ** 2 for x, y in zip(pp, qq))

    # weights just above 2^-126, so that the first recurrence step underflows to -0
    def build_underflow(self):
        tag = template_tag
        found = 0
        for attempt in range(400):
            shells = [(1, 0, 0, 0), (0, 1, 1, 0), (1, 1, 1, 1)][found]
            base = self.job(tag(UNDERFLOW, found), shells, first=0, count=min(9, integral_count(*shells)))
            weight = fp32.b2f(self.first_weight(base))
            if weight == 0.0 or weight != weight:
                continue
            factor = 2.0 ** -125.5 / abs(weight) * self.random.uniform(0.8, 4.0)
            scaled = fp32.f2b(fp32.b2f(base.primitives[0][0][1]) * factor ** 0.5)
            job = self.with_bits(base, 0, 0, coefficient=scaled)
            scaled = fp32.f2b(fp32.b2f(job.primitives[1][0][1]) * factor ** 0.5)
            job = self.with_bits(job, 1, 0, coefficient=scaled)
            _, events = self.probe.run(job, 127)
            if 'negative_zero' in events:
                self.add(job, 127, {'negative_zero'}, 'underflow to -0')
                found += 1
                if found == 3:
                    return
        raise AssertionError('only %d underflow jobs found' % found)

    # a weight of exactly -2 at scale 62 converts to the smallest int64 without saturation
    def build_minimum(self):
        tag = template_tag
        for attempt in range(50):
            base = self.job(tag(MINIMUM, 0), (0, 0, 0, 0))
            base = self.with_bits(base, 0, 0, coefficient=fp32.f2b(-abs(fp32.b2f(base.primitives[0][0][1]))))
            base = self.with_bits(base, 1, 0, coefficient=fp32.f2b(abs(fp32.b2f(base.primitives[1][0][1]))))
            base = self.with_bits(base, 2, 0, coefficient=fp32.f2b(abs(fp32.b2f(base.primitives[2][0][1]))))
            weight = fp32.b2f(self.first_weight(base))
            start = fp32.f2b(fp32.b2f(base.primitives[3][0][1]) * -2.0 / weight)
            for step in range(64):
                for direction in (1, -1):
                    job = self.with_bits(base, 3, 0, coefficient=start + direction * step)
                    if self.first_weight(job) == fp32.f2b(-2.0):
                        self.add(job, 62, {'fix_minimum'}, 'smallest int64')
                        return
        raise AssertionError('no coefficient gives a weight of exactly -2')

    # Two equal primitives of shell a make the primitive sum twice the quartet sum. The scale puts
    # the largest quartet sum above 2^62, and a second job with the coefficient negated overflows
    # in the other direction.
    def build_overflow(self):
        tag = template_tag
        base = self.job(tag(OVERFLOW, 0), (1, 1, 0, 0))
        values = [abs(value) for _, value, _ in eri_model.run_job(base, PROBE_SCALE)]
        scale = PROBE_SCALE + 63 - max(values).bit_length()
        results = eri_model.run_job(base, scale)
        assert max(abs(v) for _, v, _ in results) >= 1 << 62 and not any(f for _, _, f in results)
        for number, sign in enumerate((1, -1)):
            shells = [list(s) for s in base.primitives]
            exponent, coefficient = shells[0][0]
            if sign < 0:
                coefficient ^= 0x8000_0000
            shells[0] = [(exponent, coefficient), (exponent, coefficient)]
            job = eri_model.Job(tag(OVERFLOW, number), *base.shells, base.centers, shells, base.first, base.count)
            self.add(job, scale, {'primitive_overflow'}, 'primitive overflow')

    # reciprocal rows with an infinite or a huge leading coefficient
    def build_patched_tables(self):
        tag = template_tag
        rcp_rows = range(tables.RCP_ROW, tables.RCP_ROW + 16)

        rows = [list(row) for row in self.base_rows]
        for r in rcp_rows:
            rows[r][0] = fp32.POS_INF
        self.patch(PATCH_RCP_INF, rows, tables.RCP_ROW, 16)
        tables.set_active_rows(rows)
        for number, shells in enumerate([(0, 0, 0, 0), (1, 0, 0, 0)]):
            self.add(self.job(tag(TABLE_INF, number), shells), 0, {'scale_special'}, 'infinite reciprocal row')

        rows = [list(row) for row in self.base_rows]
        for r in rcp_rows:
            rows[r][0] = fp32.f2b(2.0 ** 120)
        self.patch(PATCH_RCP_BIG, rows, tables.RCP_ROW, 16)
        tables.set_active_rows(rows)
        primitives = [[(0.01, 1.0)], [(0.012, 1.0)], [(0.011, 1.0)], [(0.009, 1.0)]]
        for number, shells in enumerate([(0, 0, 0, 0), (0, 1, 0, 0)]):
            job = self.job(tag(TABLE_BIG, number), shells, primitives=primitives)
            self.add(job, 0, {'scale_overflow'}, 'huge reciprocal row')
        tables.set_active_rows(None)
        self.patch(PATCH_RCP_RESTORE, self.base_rows, tables.RCP_ROW, 16)

        # one weight row, negated by a load of one row
        primitives = [[(1.0, 1.0)], [(1.0, 1.0)], [(1.0, 1.0)], [(1.0, 1.0)]]
        centers = [(0.0, 0.0, 0.0), (0.0, 0.0, 0.0), (1.5, 0.5, 0.0), (1.5, 0.5, 0.0)]
        job = self.job(tag(ROW, 0), (0, 0, 0, 0), centers=centers, primitives=primitives)
        interval = int(self.boys_argument(job))
        row = tables.weight_row(interval, 1, 0)
        rows = [list(r) for r in self.base_rows]
        rows[row] = [word ^ 0x8000_0000 for word in rows[row]]
        self.patch(PATCH_ROW, rows, row, 1)
        tables.set_active_rows(rows)
        scale = self.fitted_scale(job)
        self.add(job, scale, set(), 'one negated row')
        tables.set_active_rows(None)
        assert eri_model.run_job(job, scale) != self.jobs[-1][2], 'the negated row changes nothing'
        self.patch(PATCH_ROW_RESTORE, self.base_rows, row, 1)

    def patch(self, tag, rows, first, count):
        beats = []
        for start in range(first, first + count, eri_model.TABLE_PACKET_ROWS):
            length = min(eri_model.TABLE_PACKET_ROWS, first + count - start)
            packet = [eri_model._pack([(eri_model.KIND_TABLE, 0, 4), (tag, 4, 12), (start, 16, 10),
                                       (length - 1, 26, 3)])]
            packet += [tables.row_word(rows[start + r]) for r in range(length)]
            beats += [(int(i == len(packet) - 1), beat) for i, beat in enumerate(packet)]
        self.patches += beats

    # one class, many integrals per quartet, for a long outbound stall
    def build_stall(self):
        tag = template_tag
        centers = self.centers()
        primitives = self.primitives((1, 1, 1, 1))
        scale = None
        for number in range(8):
            job = eri_model.make_job(tag(STALL, number), (1, 1, 1, 1), centers, primitives, number % 2 * 17, 64)
            if scale is None:
                scale = self.fitted_scale(job)
            self.add(job, scale, set(), 'stall')

    def build_plain(self):
        tag = template_tag
        for number, shells in enumerate([(0, 0, 0, 0), (1, 0, 0, 0), (0, 1, 0, 1), (1, 1, 0, 0)]):
            job = self.job(tag(PLAIN, number), shells)
            self.add(job, self.fitted_scale(job), set(), 'plain')

    def build(self):
        self.build_nan()
        self.build_inf()
        self.build_asymptotic()
        self.build_underflow()
        self.build_minimum()
        self.build_overflow()
        self.build_patched_tables()
        self.build_stall()
        self.build_plain()

    # -------------------------------------------------------------------------
    # Files
    # -------------------------------------------------------------------------

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        lines = banner('jobs.hex', 'Generated by tests/coverage/gen_cov_cases.py: job packets')
        for job, _, _ in self.jobs:
            lines += [eri_model.beat_line(last, data) for last, data in eri_model.encode_job(job)]
        (folder / 'jobs.hex').write_text('\n'.join(lines) + '\n')

        lines = banner('patches.hex', 'Generated by tests/coverage/gen_cov_cases.py: table patches')
        lines += [eri_model.beat_line(last, data) for last, data in self.patches]
        (folder / 'patches.hex').write_text('\n'.join(lines) + '\n')

        lines = banner('expect.hex', 'Generated by tests/coverage/gen_cov_cases.py: expected values')
        for job, scale, results in self.jobs:
            lines += [eri_model.expected_line(job.tag, index, flag, value, scale) for index, value, flag in results]
        (folder / 'expect.hex').write_text('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Write the case files of the coverage testbench.')
    parser.add_argument('--out', type=Path, default=ROOT / 'tests' / 'coverage' / 'cases')
    parser.add_argument('--seed', type=int, default=7)
    options = parser.parse_args()
    cases = Cases(options.seed)
    cases.build()
    cases.write(options.out)
    for job, scale, results in cases.jobs:
        flagged = sum(1 for _, _, flag in results if flag)
        print('%03x class %2d  quartets %2d  first %3d  count %3d  scale %4d  flagged %3d' %
              (job.tag, job.class_index, job.quartets, job.first, job.count, scale, flagged))


if __name__ == '__main__':
    main()

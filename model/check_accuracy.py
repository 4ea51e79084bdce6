# -----------------------------------------------------------------------------
# check_accuracy.py
# Bit-exact model against double-precision integrals
# -----------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eri_model
import fp32
import reference
import tables
from slice_math import class_name, integral_count

# Worst error allowed, relative to the largest integral of the case. A tight
# exponent on B next to a diffuse one on A makes the bra transfer cancel, and
# the error grows with (b/a)^lb, likewise (d/c)^ld on the ket. The standard
# cases keep every exponent within a factor RATIO, and the wide cases are held
# to the bound times that growth.
BOUND = 2e-5
RATIO = 10.0

# Cases whose largest integral is below this are drawn again. Such integrals
# are screened by the host, and FP32 flushes their terms near 2^-126.
SMALLEST = 1e-10

# Fixed-point headroom: the largest integral of a job sits near 2^FIXED_BITS.
FIXED_BITS = 50


# -----------------------------------------------------------------------------
# Geometries
# -----------------------------------------------------------------------------

def random_point(rng, radius):
    return [rng.uniform(-radius, radius) for _ in range(3)]


def shifted(point, offset):
    return [point[u] + offset[u] for u in range(3)]


def normalization(exponent, l):
    """Norm of the x^l component of a primitive, folded in as a host would."""
    double_factorial = (1, 1, 3)[l]
    return ((2.0 * exponent / math.pi) ** 0.75 * (4.0 * exponent) ** (l / 2.0)
            / math.sqrt(double_factorial))


def geometry(rng, kind, shells):
    """Centers and primitives of one case; kind sets the range of T."""
    if kind == 'one-center':
        center = random_point(rng, 2.0)
        centers = [center] * 4
        exponents = (0.2, 5.0)
    elif kind == 'small-T':
        center = random_point(rng, 2.0)
        offset = random_point(rng, 0.8)
        centers = [center, shifted(center, offset), center, shifted(center, offset)]
        exponents = (0.1, 3.0)
    elif kind == 'molecular':
        centers = [random_point(rng, 1.5) for _ in range(4)]
        exponents = (0.2, 8.0)
    elif kind == 'near-32':
        center = random_point(rng, 1.0)
        direction = random_point(rng, 1.0)
        length = math.sqrt(sum(x * x for x in direction)) or 1.0
        distance = rng.uniform(3.5, 5.5)
        far = [center[u] + distance * direction[u] / length for u in range(3)]
        centers = [center, shifted(center, random_point(rng, 0.3)),
                   far, shifted(far, random_point(rng, 0.3))]
        exponents = (1.0, 4.0)
    elif kind == 'large-T':
        centers = [random_point(rng, 1.0), random_point(rng, 1.0),
                   shifted(random_point(rng, 1.0), [6.0, 3.0, -2.0]),
                   shifted(random_point(rng, 1.0), [6.0, 3.0, -2.0])]
        exponents = (0.5, 10.0)
    else:
        centers = [random_point(rng, 1.0) for _ in range(4)]
        exponents = (0.05, 500.0)

    low, high = exponents
    if kind != 'wide-exponent':
        # every exponent of the case within a factor of RATIO
        low = math.exp(rng.uniform(math.log(low), math.log(max(low, high / RATIO))))
        high = min(high, low * RATIO)
    primitives = []
    for l in shells:
        shell = []
        for _ in range(rng.randint(1, 2)):
            exponent = math.exp(rng.uniform(math.log(low), math.log(high)))
            shell.append((exponent, rng.uniform(0.3, 1.0) * normalization(exponent, l)))
        primitives.append(shell)
    return centers, primitives


KINDS = ['one-center', 'small-T', 'molecular', 'near-32', 'large-T', 'wide-exponent']


# -----------------------------------------------------------------------------
# One case
# -----------------------------------------------------------------------------

def model_values(job_template, scale, total):
    """All integrals of the class, in jobs of at most 512 integrals."""
    values = []
    flagged = False
    for first in range(0, total, eri_model.MAX_COUNT):
        job = eri_model.Job(job_template.tag, job_template.la, job_template.lb,
                            job_template.lc, job_template.ld, job_template.centers,
                            job_template.primitives, first,
                            min(eri_model.MAX_COUNT, total - first))
        for _, value, flag in eri_model.run_job(job, scale):
            values.append(value)
            flagged |= flag
    return numpy.array(values, dtype=float) * 2.0 ** (-scale), flagged


def growth(shells, primitives):
    """Largest (b/a)^lb (d/c)^ld over the primitive quartets, at least 1."""
    la, lb, lc, ld = shells
    bra = max(max(1.0, b / a) ** lb for a, _ in primitives[0] for b, _ in primitives[1])
    ket = max(max(1.0, d / c) ** ld for c, _ in primitives[2] for d, _ in primitives[3])
    return bra * ket


def case_error(shells, centers, primitives):
    job = eri_model.make_job(1, shells, centers, primitives)

    # the reference sees the FP32 inputs the model sees
    centers32 = [[fp32.b2f(x) for x in center] for center in job.centers]
    primitives32 = [[(fp32.b2f(e), fp32.b2f(c)) for e, c in shell] for shell in job.primitives]
    exact = reference.contracted_integrals(shells, centers32, primitives32)
    largest = float(numpy.max(numpy.abs(exact)))
    if 0.0 < largest < SMALLEST:
        return None

    # one-center classes of odd total momentum vanish, and so must the model
    if largest == 0.0:
        model, _ = model_values(job, FIXED_BITS, integral_count(*shells))
        return 0.0 if not numpy.any(model) else math.inf

    scale = max(-128, min(127, FIXED_BITS - math.ceil(math.log2(largest))))
    model, flagged = model_values(job, scale, integral_count(*shells))
    if flagged:
        raise ValueError('saturation at scale %d for %s' % (scale, class_name(*shells)))
    return float(numpy.max(numpy.abs(model - exact))) / largest


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def break_table():
    """Weight rows off by 2^-12 in their constant term."""
    rows = tables.table_rows()
    for interval in range(tables.INTERVALS):
        for n in range(1, tables.MAX_ROOTS + 1):
            for k in range(n):
                row = rows[tables.weight_row(interval, n, k)]
                row[0] = fp32.fma(row[0], fp32.f2b(1.0 + 2.0 ** -12), fp32.POS_ZERO)
    tables.set_active_rows(rows)


def main():
    parser = argparse.ArgumentParser(description='Model accuracy against double precision')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--cases', type=int, default=2, help='cases per class and kind')
    parser.add_argument('--bound', type=float, default=BOUND)
    parser.add_argument('--break-table', action='store_true',
                        help='perturb the weight rows to show that the check fails')
    arguments = parser.parse_args()

    if arguments.break_table:
        break_table()

    rng = random.Random(arguments.seed)
    worst_kind = {kind: 0.0 for kind in KINDS}
    print('%-8s %-9s' % ('class', 'integrals') + ''.join('%-15s' % kind for kind in KINDS))
    for la in range(3):
        for lb in range(3):
            for lc in range(3):
                for ld in range(3):
                    shells = (la, lb, lc, ld)
                    line = '%-8s %-9d' % (class_name(*shells), integral_count(*shells))
                    for kind in KINDS:
                        worst = 0.0
                        for _ in range(arguments.cases):
                            error = None
                            while error is None:
                                centers, primitives = geometry(rng, kind, shells)
                                error = case_error(shells, centers, primitives)
                            if kind == 'wide-exponent':
                                error /= growth(shells, primitives)
                            worst = max(worst, error)
                        worst_kind[kind] = max(worst_kind[kind], worst)
                        line += '%-15.2e' % worst
                    print(line, flush=True)

    standard = max(worst_kind[kind] for kind in KINDS if kind != 'wide-exponent')
    wide = worst_kind['wide-exponent']
    passed = max(standard, wide) <= arguments.bound
    print('worst error %.3e, wide exponents %.3e after growth, bound %.1e: %s'
          % (standard, wide, arguments.bound, 'PASS' if passed else 'FAIL'))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())

# -----------------------------------------------------------------------------
# tables.py
# Rys root and weight tables, seed rows, constants
# -----------------------------------------------------------------------------

import argparse
import hashlib
import os
import sys

import mpmath

import fp32

ROWS = 1024
COEFFICIENTS = 8
INTERVALS = 32
ROWS_PER_INTERVAL = 30
ASYMPTOTIC_ROW = 930
RCP_ROW = 960
RSQ_ROW = 976
EXP2_ROW = 992
MAX_ROOTS = 5
T_LIMIT = 32

PRECISION = 50

BUILD_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'build', 'model')
CACHE_FILE = os.path.join(BUILD_DIR, 'table_rows.hex')

mpmath.mp.dps = PRECISION


# -----------------------------------------------------------------------------
# Row numbering
# -----------------------------------------------------------------------------

def offset(n):
    return n * (n - 1)


def root_row(interval, n, k):
    return ROWS_PER_INTERVAL * interval + offset(n) + k


def weight_row(interval, n, k):
    return ROWS_PER_INTERVAL * interval + offset(n) + n + k


# -----------------------------------------------------------------------------
# Exact rounding of high-precision values
# -----------------------------------------------------------------------------

def to_fp32(value):
    """Round an mpf to FP32 once, nearest even, tiny values flushed."""
    value = mpmath.mpf(value)
    if value == 0:
        return fp32.POS_ZERO
    sign, mantissa, exponent, _ = value._mpf_
    return fp32._round_pack(sign, int(mantissa), int(exponent))


def from_fp32(bits):
    return mpmath.mpf(fp32.b2f(bits))


# -----------------------------------------------------------------------------
# Rys quadrature in high precision
# -----------------------------------------------------------------------------

def boys(m, t):
    """F_m(T), the integral of u^(2m) exp(-T u^2) over [0, 1]."""
    t = mpmath.mpf(t)
    if t == 0:
        return mpmath.mpf(1) / (2 * m + 1)
    order = m + mpmath.mpf(1) / 2
    return mpmath.gammainc(order, 0, t) / (2 * t ** order)


def rys_rule(n, t, moments=None):
    """Roots (as t^2) and weights of the n-point Rys rule at T = t."""
    if moments is None:
        moments = [boys(m, t) for m in range(2 * n)]

    # monic orthogonal polynomial from the Hankel system
    hankel = mpmath.matrix(n, n)
    right = mpmath.matrix(n, 1)
    for i in range(n):
        for j in range(n):
            hankel[i, j] = moments[i + j]
        right[i] = -moments[i + n]
    lower = mpmath.lu_solve(hankel, right)
    polynomial = [mpmath.mpf(1)] + [lower[n - 1 - j] for j in range(n)]
    roots = mpmath.polyroots(polynomial, maxsteps=400, extraprec=2 * PRECISION * 4)
    roots = sorted(mpmath.re(r) for r in roots)

    # weights from the first n moments
    vandermonde = mpmath.matrix(n, n)
    for i in range(n):
        for k in range(n):
            vandermonde[i, k] = roots[k] ** i
    weights = mpmath.lu_solve(vandermonde, mpmath.matrix(moments[:n]))
    return roots, [weights[k] for k in range(n)]


def all_rules(t):
    """Rules for n = 1..5 at one T, sharing the moments."""
    moments = [boys(m, t) for m in range(2 * MAX_ROOTS)]
    return {n: rys_rule(n, t, moments[:2 * n]) for n in range(1, MAX_ROOTS + 1)}


def hermite_rule(n):
    """Positive nodes squared and their weights of the 2n-point Hermite rule."""
    order = 2 * n

    # integer coefficients of H_order, lowest power first
    previous = [1]
    current = [0, 2]
    for degree in range(1, order):
        following = [0] + [2 * c for c in current]
        for j, c in enumerate(previous):
            following[j] -= 2 * degree * c
        previous, current = current, following
    roots = mpmath.polyroots(current[::-1], maxsteps=400, extraprec=400)
    positive = sorted(mpmath.re(r) for r in roots if mpmath.re(r) > 0)
    nodes = []
    weights = []
    for x in positive:
        previous = mpmath.hermite(order - 1, x)
        weight = (2 ** (order - 1) * mpmath.factorial(order) * mpmath.sqrt(mpmath.pi)
                  / (order ** 2 * previous ** 2))
        nodes.append(x * x)
        weights.append(weight)
    return nodes, weights


# -----------------------------------------------------------------------------
# Polynomial fits
# -----------------------------------------------------------------------------

def chebyshev_nodes(half_width):
    return [half_width * mpmath.cos((2 * j + 1) * mpmath.pi / (2 * COEFFICIENTS))
            for j in range(COEFFICIENTS)]


def interpolate(nodes, values):
    """Monomial coefficients c0..c7 of the interpolant through the points."""
    vandermonde = mpmath.matrix(COEFFICIENTS, COEFFICIENTS)
    for i, x in enumerate(nodes):
        for j in range(COEFFICIENTS):
            vandermonde[i, j] = x ** j
    solution = mpmath.lu_solve(vandermonde, mpmath.matrix(values))
    return [solution[j] for j in range(COEFFICIENTS)]


def reciprocal_row(center):
    return [(-1) ** j / center ** (j + 1) for j in range(COEFFICIENTS)]


def reciprocal_sqrt_row(center, factor):
    lead = 1 / mpmath.sqrt(factor * center)
    return [lead * mpmath.binomial(-mpmath.mpf(1) / 2, j) / center ** j
            for j in range(COEFFICIENTS)]


def exp2_row(center):
    lead = mpmath.power(2, -center)
    log2 = mpmath.log(2)
    return [lead * (-log2) ** j / mpmath.factorial(j) for j in range(COEFFICIENTS)]


def row_bits(coefficients):
    row = []
    for c in coefficients:
        bits = to_fp32(c)
        # a -0 coefficient would turn into +0 when copied through the FMA
        if bits == fp32.NEG_ZERO:
            bits = fp32.POS_ZERO
        row.append(bits)
    return row


def rys_rows():
    rows = {}
    nodes = chebyshev_nodes(mpmath.mpf(1) / 2)
    for interval in range(INTERVALS):
        rules = [all_rules(interval + mpmath.mpf(1) / 2 + x) for x in nodes]
        for n in range(1, MAX_ROOTS + 1):
            for k in range(n):
                roots = [rule[n][0][k] for rule in rules]
                weights = [rule[n][1][k] for rule in rules]
                rows[root_row(interval, n, k)] = row_bits(interpolate(nodes, roots))
                rows[weight_row(interval, n, k)] = row_bits(interpolate(nodes, weights))
    return rows


def seed_rows():
    rows = {}

    # reciprocal of m in [1, 2)
    for index in range(16):
        center = 1 + (index + mpmath.mpf(1) / 2) / 16
        rows[RCP_ROW + index] = row_bits(reciprocal_row(center))

    # reciprocal square root of m and of 2m
    for odd in range(2):
        for index in range(8):
            center = 1 + (index + mpmath.mpf(1) / 2) / 8
            factor = 2 if odd else 1
            rows[RSQ_ROW + 8 * odd + index] = row_bits(reciprocal_sqrt_row(center, factor))

    # 2^-f for f in [0, 1)
    for index in range(32):
        center = (index + mpmath.mpf(1) / 2) / 32
        rows[EXP2_ROW + index] = row_bits(exp2_row(center))
    return rows


# -----------------------------------------------------------------------------
# Constant ROM
# -----------------------------------------------------------------------------

K_ZERO = 0
K_ONE = 1
K_MINUS_ONE = 2
K_HALF = 3
K_LOG2E = 4
K_PREFACTOR = 5
K_NODE_BASE = 8
K_WEIGHT_BASE = 24
CONSTANTS = 64


def node_constant(n, k):
    return K_NODE_BASE + n * (n - 1) // 2 + k


def weight_constant(n, k):
    return K_WEIGHT_BASE + n * (n - 1) // 2 + k


def constant_values():
    values = [mpmath.mpf(0)] * CONSTANTS
    values[K_ONE] = mpmath.mpf(1)
    values[K_MINUS_ONE] = mpmath.mpf(-1)
    values[K_HALF] = mpmath.mpf(1) / 2
    values[K_LOG2E] = 1 / mpmath.log(2)
    values[K_PREFACTOR] = 2 * mpmath.pi ** (mpmath.mpf(5) / 2)
    for n in range(1, MAX_ROOTS + 1):
        nodes, weights = hermite_rule(n)
        for k in range(n):
            values[node_constant(n, k)] = nodes[k]
            values[weight_constant(n, k)] = weights[k]
    return values


_constants = None


def constants():
    """The 64 constant ROM words as FP32 encodings."""
    global _constants
    if _constants is None:
        _constants = [to_fp32(v) for v in constant_values()]
    return list(_constants)


# -----------------------------------------------------------------------------
# Table image and its cache
# -----------------------------------------------------------------------------

def generate():
    rows = {}
    rows.update(rys_rows())
    rows.update(seed_rows())
    return [rows[r] for r in range(ROWS)]


def source_digest():
    digest = hashlib.sha256()
    for path in (os.path.abspath(__file__), os.path.abspath(fp32.__file__)):
        with open(path, 'rb') as handle:
            digest.update(handle.read())
    return digest.hexdigest()[:16]


def write_hex(path, rows):
    directory = os.path.dirname(os.path.abspath(path))
    os.makedirs(directory, exist_ok=True)
    temporary = '%s.%d.tmp' % (path, os.getpid())
    with open(temporary, 'w') as handle:
        handle.write('# table_rows.hex, generated by model/tables.py, source %s\n'
                     % source_digest())
        for row in rows:
            handle.write(''.join('%08x' % word for word in reversed(row)) + '\n')
    os.replace(temporary, path)


def read_hex(path):
    with open(path) as handle:
        first = handle.readline()
        if source_digest() not in first:
            return None
        rows = []
        for line in handle:
            line = line.strip()
            words = [int(line[8 * j:8 * j + 8], 16) for j in range(COEFFICIENTS)]
            rows.append(words[::-1])
    if len(rows) != ROWS:
        return None
    return rows


_rows = None


def table_rows():
    """The 1024 table rows, each eight FP32 encodings c0..c7."""
    global _rows
    if _rows is None:
        rows = read_hex(CACHE_FILE) if os.path.exists(CACHE_FILE) else None
        if rows is None:
            rows = generate()
            # the cache only saves time, so a read-only tree is not an error
            try:
                write_hex(CACHE_FILE, rows)
            except OSError:
                pass
        _rows = rows
    return [list(row) for row in _rows]


_active = None


def active_rows():
    """The rows the model evaluates, without a copy."""
    if _active is not None:
        return _active
    if _rows is None:
        table_rows()
    return _rows


def set_active_rows(rows):
    """Make the model evaluate other rows (None restores the generated table)."""
    global _active
    if rows is None:
        _active = None
        return
    if len(rows) != ROWS or any(len(row) != COEFFICIENTS for row in rows):
        raise ValueError('a table has %d rows of %d words' % (ROWS, COEFFICIENTS))
    _active = [list(row) for row in rows]


def row_word(row):
    """The 256-bit table word of a row, c_j at bits 32j+31..32j."""
    word = 0
    for j, c in enumerate(row):
        word |= c << (32 * j)
    return word


# -----------------------------------------------------------------------------
# Fit accuracy
# -----------------------------------------------------------------------------

def horner(row, x_bits):
    value = row[7]
    for j in range(6, -1, -1):
        value = fp32.fma(value, x_bits, row[j])
    return value


def fit_errors(rows, samples=9):
    """Worst relative errors of the FP32 Horner evaluation, roots and weights."""
    worst = {n: [0.0, 0.0] for n in range(1, MAX_ROOTS + 1)}
    for interval in range(INTERVALS):
        for step in range(samples):
            x = fp32.f2b(-0.5 + (step + 0.5) / samples)
            t = interval + mpmath.mpf(1) / 2 + from_fp32(x)
            rules = all_rules(t)
            for n in range(1, MAX_ROOTS + 1):
                roots, weights = rules[n]
                for k in range(n):
                    root = from_fp32(horner(rows[root_row(interval, n, k)], x))
                    weight = from_fp32(horner(rows[weight_row(interval, n, k)], x))
                    worst[n][0] = max(worst[n][0], float(abs(root / roots[k] - 1)))
                    worst[n][1] = max(worst[n][1], float(abs(weight / weights[k] - 1)))
    return worst


def main():
    parser = argparse.ArgumentParser(description='Rys table generator')
    parser.add_argument('--write', metavar='FILE', help='write the table image as hex')
    parser.add_argument('--fit', action='store_true', help='print the fit errors')
    arguments = parser.parse_args()

    rows = table_rows()
    if arguments.write:
        write_hex(arguments.write, rows)
    if arguments.fit:
        print('%-6s %-14s %-14s' % ('roots', 'root error', 'weight error'))
        for n, (root_error, weight_error) in fit_errors(rows).items():
            print('%-6d %-14.3e %-14.3e' % (n, root_error, weight_error))
    return 0


if __name__ == '__main__':
    sys.exit(main())

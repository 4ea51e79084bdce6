# -----------------------------------------------------------------------------
# reference.py
# Double-precision McMurchie-Davidson integrals for accuracy checks
# -----------------------------------------------------------------------------

import math

import numpy

from slice_math import CARTESIAN

SERIES_LIMIT = 30.0


# -----------------------------------------------------------------------------
# Boys function
# -----------------------------------------------------------------------------

def boys(m_max, t):
    """F_0(T) .. F_m_max(T) in double precision."""
    values = [0.0] * (m_max + 1)
    if t < SERIES_LIMIT:
        # series for the top order, then downward recursion
        term = 1.0 / (2 * m_max + 1)
        total = term
        k = 0
        while term > total * 1e-17:
            k += 1
            term *= 2.0 * t / (2 * m_max + 2 * k + 1)
            total += term
        decay = math.exp(-t)
        values[m_max] = decay * total
        for m in range(m_max, 0, -1):
            values[m - 1] = (2.0 * t * values[m] + decay) / (2 * m - 1)
        return values

    # upward recursion is stable for large T
    decay = math.exp(-t)
    values[0] = 0.5 * math.sqrt(math.pi / t) * math.erf(math.sqrt(t))
    for m in range(m_max):
        values[m + 1] = ((2 * m + 1) * values[m] - decay) / (2.0 * t)
    return values


# -----------------------------------------------------------------------------
# Hermite expansion coefficients
# -----------------------------------------------------------------------------

def hermite_coefficients(la, lb, pa, pb, p):
    """E[i][j][t] of one axis, without the Gaussian product factor."""
    size = la + lb + 2
    e = numpy.zeros((la + 1, lb + 1, size + 1))
    e[0][0][0] = 1.0
    half = 0.5 / p
    for i in range(la + 1):
        for j in range(lb + 1):
            if i == 0 and j == 0:
                continue
            if i > 0:
                source = e[i - 1][j]
                shift = pa
            else:
                source = e[i][j - 1]
                shift = pb
            for t in range(i + j + 1):
                value = shift * source[t]
                if t > 0:
                    value += half * source[t - 1]
                value += (t + 1) * source[t + 1]
                e[i][j][t] = value
    return e


def hermite_indices(l_total):
    return [(t, u, v) for t in range(l_total + 1) for u in range(l_total + 1 - t)
            for v in range(l_total + 1 - t - u)]


def pair_matrix(la, lb, a, b, center_a, center_b, indices):
    """Rows: Cartesian pairs in index order, columns: Hermite (t, u, v)."""
    p = a + b
    center_p = [(a * center_a[u] + b * center_b[u]) / p for u in range(3)]
    axes = [hermite_coefficients(la, lb, center_p[u] - center_a[u],
                                 center_p[u] - center_b[u], p) for u in range(3)]
    rows = []
    for comp_a in CARTESIAN[la]:
        for comp_b in CARTESIAN[lb]:
            ex = axes[0][comp_a[0]][comp_b[0]]
            ey = axes[1][comp_a[1]][comp_b[1]]
            ez = axes[2][comp_a[2]][comp_b[2]]
            rows.append([ex[t] * ey[u] * ez[v] for t, u, v in indices])
    return numpy.array(rows), p, center_p


def hermite_integrals(l_total, alpha, pq):
    """R_{tuv} for t+u+v <= l_total."""
    t_arg = alpha * (pq[0] ** 2 + pq[1] ** 2 + pq[2] ** 2)
    f = boys(l_total, t_arg)
    table = {}
    for n in range(l_total + 1):
        table[n, 0, 0, 0] = (-2.0 * alpha) ** n * f[n]
    for total in range(1, l_total + 1):
        for n in range(l_total - total + 1):
            for t in range(total + 1):
                for u in range(total + 1 - t):
                    v = total - t - u
                    if t > 0:
                        value = pq[0] * table[n + 1, t - 1, u, v]
                        if t > 1:
                            value += (t - 1) * table[n + 1, t - 2, u, v]
                    elif u > 0:
                        value = pq[1] * table[n + 1, t, u - 1, v]
                        if u > 1:
                            value += (u - 1) * table[n + 1, t, u - 2, v]
                    else:
                        value = pq[2] * table[n + 1, t, u, v - 1]
                        if v > 1:
                            value += (v - 1) * table[n + 1, t, u, v - 2]
                    table[n, t, u, v] = value
    return table


# -----------------------------------------------------------------------------
# Integrals
# -----------------------------------------------------------------------------

def primitive_integrals(shells, centers, exponents):
    """All Cartesian integrals of one primitive quartet, in index order."""
    la, lb, lc, ld = shells
    a, b, c, d = exponents
    bra_indices = hermite_indices(la + lb)
    ket_indices = hermite_indices(lc + ld)
    bra, p, center_p = pair_matrix(la, lb, a, b, centers[0], centers[1], bra_indices)
    ket, q, center_q = pair_matrix(lc, ld, c, d, centers[2], centers[3], ket_indices)

    alpha = p * q / (p + q)
    pq = [center_p[u] - center_q[u] for u in range(3)]
    table = hermite_integrals(la + lb + lc + ld, alpha, pq)
    coupling = numpy.array([[(-1) ** (t2 + u2 + v2) * table[0, t1 + t2, u1 + u2, v1 + v2]
                             for t2, u2, v2 in ket_indices]
                            for t1, u1, v1 in bra_indices])

    ab2 = sum((centers[0][u] - centers[1][u]) ** 2 for u in range(3))
    cd2 = sum((centers[2][u] - centers[3][u]) ** 2 for u in range(3))
    factor = (2.0 * math.pi ** 2.5 / (p * q * math.sqrt(p + q))
              * math.exp(-a * b / p * ab2 - c * d / q * cd2))
    return factor * (bra @ coupling @ ket.T).reshape(-1)


def contracted_integrals(shells, centers, primitives):
    """Contracted integrals; primitives per shell as (exponent, coefficient)."""
    total = None
    for ea, ca in primitives[0]:
        for eb, cb in primitives[1]:
            for ec, cc in primitives[2]:
                for ed, cd in primitives[3]:
                    values = ca * cb * cc * cd * primitive_integrals(
                        shells, centers, (ea, eb, ec, ed))
                    total = values if total is None else total + values
    return total

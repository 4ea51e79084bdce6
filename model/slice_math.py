# -----------------------------------------------------------------------------
# slice_math.py
# Bit-exact slice arithmetic of one primitive quartet
# -----------------------------------------------------------------------------

from functools import lru_cache

import fp32
from fp32 import fma, fix, sat_add

ZERO = fp32.POS_ZERO
ONE = fp32.ONE

# integer multiples 1.0 .. 4.0 as FP32
MULTIPLE = [ZERO, 0x3F800000, 0x40000000, 0x40400000, 0x40800000]


# -----------------------------------------------------------------------------
# Cartesian components
# -----------------------------------------------------------------------------

CARTESIAN = {
    0: [(0, 0, 0)],
    1: [(1, 0, 0), (0, 1, 0), (0, 0, 1)],
    2: [(2, 0, 0), (1, 1, 0), (1, 0, 1), (0, 2, 0), (0, 1, 1), (0, 0, 2)],
}

SHELL_NAMES = 'spd'


def shell_size(l):
    return len(CARTESIAN[l])


def integral_count(la, lb, lc, ld):
    return shell_size(la) * shell_size(lb) * shell_size(lc) * shell_size(ld)


def root_count(la, lb, lc, ld):
    return (la + lb + lc + ld) // 2 + 1


def class_index(la, lb, lc, ld):
    return ((la * 3 + lb) * 3 + lc) * 3 + ld


def class_name(la, lb, lc, ld):
    names = [SHELL_NAMES[l] for l in (la, lb, lc, ld)]
    return '(%s%s|%s%s)' % tuple(names)


def entry_index(i, j, k, l):
    return ((i * 3 + j) * 3 + k) * 3 + l


@lru_cache(maxsize=None)
def integral_entries(la, lb, lc, ld):
    """Per integral index, the table entries (x, y, z) of its three factors."""
    entries = []
    for comp_a in CARTESIAN[la]:
        for comp_b in CARTESIAN[lb]:
            for comp_c in CARTESIAN[lc]:
                for comp_d in CARTESIAN[ld]:
                    entries.append(tuple(
                        entry_index(comp_a[u], comp_b[u], comp_c[u], comp_d[u])
                        for u in range(3)))
    return tuple(entries)


@lru_cache(maxsize=None)
def integral_components(la, lb, lc, ld):
    """Per integral index, the component exponents of the four functions."""
    components = []
    for comp_a in CARTESIAN[la]:
        for comp_b in CARTESIAN[lb]:
            for comp_c in CARTESIAN[lc]:
                for comp_d in CARTESIAN[ld]:
                    components.append((comp_a, comp_b, comp_c, comp_d))
    return tuple(components)


# -----------------------------------------------------------------------------
# Quartet record
# -----------------------------------------------------------------------------

def _field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def _words(beat):
    return [_field(beat, 32 * w, 32) for w in range(4)]


def decode_record(beats):
    """Fields of a qin record given as a list of 128-bit beats."""
    header = beats[0]
    scale = _field(header, 50, 8)
    if scale >= 128:
        scale -= 256
    record = {
        'kind': _field(header, 0, 4),
        'first_quartet': _field(header, 4, 1),
        'last_quartet': _field(header, 5, 1),
        'la': _field(header, 6, 2),
        'lb': _field(header, 8, 2),
        'lc': _field(header, 10, 2),
        'ld': _field(header, 12, 2),
        'nroots': _field(header, 14, 3),
        'tag': _field(header, 17, 12),
        'first': _field(header, 29, 11),
        'count': _field(header, 40, 10) + 1,
        'scale': scale,
    }
    record['AB'] = _words(beats[1])[:3]
    record['CD'] = _words(beats[2])[:3]
    roots = []
    for k in range(record['nroots']):
        coefficients = _words(beats[3 + 3 * k])
        c00 = _words(beats[4 + 3 * k])
        d00 = _words(beats[5 + 3 * k])
        roots.append({
            'B00': coefficients[0],
            'B10': coefficients[1],
            'B01': coefficients[2],
            'W': coefficients[3],
            'C00': c00[:3],
            'D00': d00[:3],
        })
    record['roots'] = roots
    return record


def encode_header(record):
    header = 1
    header |= record['first_quartet'] << 4
    header |= record['last_quartet'] << 5
    header |= record['la'] << 6
    header |= record['lb'] << 8
    header |= record['lc'] << 10
    header |= record['ld'] << 12
    header |= record['nroots'] << 14
    header |= record['tag'] << 17
    header |= record['first'] << 29
    header |= (record['count'] - 1) << 40
    header |= (record['scale'] & 0xFF) << 50
    return header


def _beat(words):
    beat = 0
    for position, word in enumerate(words):
        beat |= word << (32 * position)
    return beat


def body_words(record):
    """The 32-bit fields after the header beat, in record order."""
    words = list(record['AB']) + [ZERO] + list(record['CD']) + [ZERO]
    for root in record['roots']:
        words += [root['B00'], root['B10'], root['B01'], root['W']]
        words += list(root['C00']) + [ZERO]
        words += list(root['D00']) + [ZERO]
    return words


def encode_record(record):
    """qin beats (128-bit integers) of a record dict."""
    words = body_words(record)
    beats = [encode_header(record)]
    for start in range(0, len(words), 4):
        beats.append(_beat(words[start:start + 4]))
    return beats


def record_from_words(header_fields, words):
    """Record dict from header fields and the words a root-weight program OUTs."""
    record = dict(header_fields)
    record['AB'] = list(words[0:3])
    record['CD'] = list(words[4:7])
    roots = []
    for k in range(record['nroots']):
        base = 8 + 12 * k
        roots.append({
            'B00': words[base],
            'B10': words[base + 1],
            'B01': words[base + 2],
            'W': words[base + 3],
            'C00': list(words[base + 4:base + 7]),
            'D00': list(words[base + 8:base + 11]),
        })
    record['roots'] = roots
    return record


# -----------------------------------------------------------------------------
# Two-dimensional integrals
# -----------------------------------------------------------------------------

def vertical(start, c00, d00, b00, b10, b01, n_max, m_max):
    """I(n, m) for 0 <= n <= n_max, 0 <= m <= m_max, as rows by n."""
    table = [[ZERO] * (m_max + 1) for _ in range(n_max + 1)]
    table[0][0] = start

    for n in range(1, n_max + 1):
        b10_multiple = fma(MULTIPLE[n - 1], b10, ZERO) if n > 1 else ZERO
        previous = table[n - 2][0] if n >= 2 else ZERO
        inner = fma(c00, table[n - 1][0], ZERO)
        middle = fma(b10_multiple, previous, inner)
        table[n][0] = fma(ZERO, ZERO, middle)

    for m in range(1, m_max + 1):
        b01_multiple = fma(MULTIPLE[m - 1], b01, ZERO) if m > 1 else ZERO
        for n in range(0, n_max + 1):
            b00_multiple = fma(MULTIPLE[n], b00, ZERO) if n > 0 else ZERO
            diagonal = table[n - 1][m - 1] if n >= 1 else ZERO
            second = table[n][m - 2] if m >= 2 else ZERO
            inner = fma(d00, table[n][m - 1], ZERO)
            middle = fma(b01_multiple, second, inner)
            table[n][m] = fma(b00_multiple, diagonal, middle)
    return table


def transfer(table, ab, cd, la, lb, lc, ld):
    """Entries e of G(i, j, k, l) after the bra and ket transfers."""
    bra = la + lb
    ket = lc + ld
    entries = {}

    # bra transfer for every m
    h = {}
    for m in range(ket + 1):
        for i in range(bra + 1):
            h[i, 0, m] = table[i][m]
        for j in range(lb):
            for i in range(bra - j):
                h[i, j + 1, m] = fma(ab, h[i, j, m], h[i + 1, j, m])

    # ket transfer for every i <= la, j <= lb
    for i in range(la + 1):
        for j in range(lb + 1):
            g = {}
            for k in range(ket + 1):
                g[k, 0] = h[i, j, k]
            for l in range(ld):
                for k in range(ket - l):
                    g[k, l + 1] = fma(cd, g[k, l], g[k + 1, l])
            for k in range(lc + 1):
                for l in range(ld + 1):
                    entries[entry_index(i, j, k, l)] = g[k, l]
    return entries


def axis_tables(record):
    """Per root, the x, y and z entry maps of the quartet."""
    la, lb, lc, ld = record['la'], record['lb'], record['lc'], record['ld']
    tables = []
    for root in record['roots']:
        per_axis = []
        for u in range(3):
            start = root['W'] if u == 2 else ONE
            table = vertical(start, root['C00'][u], root['D00'][u], root['B00'],
                             root['B10'], root['B01'], la + lb, lc + ld)
            per_axis.append(transfer(table, record['AB'][u], record['CD'][u],
                                     la, lb, lc, ld))
        tables.append(per_axis)
    return tables


# -----------------------------------------------------------------------------
# Products and root accumulation
# -----------------------------------------------------------------------------

def root_terms(record):
    """Per integral of the record's range, the list of (F_k, flag) over roots."""
    la, lb, lc, ld = record['la'], record['lb'], record['lc'], record['ld']
    scale = record['scale']
    entries = integral_entries(la, lb, lc, ld)
    tables = axis_tables(record)
    terms = []
    for index in range(record['first'], record['first'] + record['count']):
        ex, ey, ez = entries[index]
        per_root = []
        for gx, gy, gz in tables:
            product = fma(gx[ex], gy[ey], ZERO)
            value = fma(product, gz[ez], ZERO)
            per_root.append(fix(value, scale))
        terms.append(per_root)
    return terms


def root_products(record):
    """Per integral of the record's range, the FP32 products v_k over roots."""
    la, lb, lc, ld = record['la'], record['lb'], record['lc'], record['ld']
    entries = integral_entries(la, lb, lc, ld)
    tables = axis_tables(record)
    products = []
    for index in range(record['first'], record['first'] + record['count']):
        ex, ey, ez = entries[index]
        products.append([fma(fma(gx[ex], gy[ey], ZERO), gz[ez], ZERO)
                         for gx, gy, gz in tables])
    return products


def quartet_sums(record):
    """One (S, flag) per integral of the record's range, in index order."""
    la, lb, lc, ld = record['la'], record['lb'], record['lc'], record['ld']
    scale = record['scale']
    entries = integral_entries(la, lb, lc, ld)
    tables = axis_tables(record)
    sums = []
    for index in range(record['first'], record['first'] + record['count']):
        ex, ey, ez = entries[index]
        total = None
        flag = False
        for gx, gy, gz in tables:
            product = fma(gx[ex], gy[ey], ZERO)
            value = fma(product, gz[ez], ZERO)
            fixed, saturated = fix(value, scale)
            flag |= saturated
            if total is None:
                total = fixed
            else:
                total, saturated = sat_add(total, fixed)
                flag |= saturated
        sums.append((total, flag))
    return sums

#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_vectors.py
# Test vectors for eri_fma and eri_fix
# -----------------------------------------------------------------------------

import argparse
import itertools
import multiprocessing
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import exact_reference  # noqa: E402
import fp32  # noqa: E402


# -----------------------------------------------------------------------------
# Operand helpers
# -----------------------------------------------------------------------------

SPECIALS = [
    0x00000000, 0x80000000,              # zeros
    0x00000001, 0x807fffff, 0x00400000,  # subnormals
    0x7f800000, 0xff800000,              # infinities
    0x7fc00000, 0xffc00001, 0x7f800001,  # NaNs
    0x00800000, 0x80800000,              # smallest normals
    0x7f7fffff, 0xff7fffff,              # largest normals
    0x3f800000, 0xbf800000,              # one
    0x3f800001, 0x3fffffff, 0x40000000,
    0x1f800000, 0x5f800000, 0x33800000,
]


def pack(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def normal(rng, exponent):
    exponent = max(1, min(254, exponent))
    return pack(rng.getrandbits(1), exponent, rng.getrandbits(23))


def sparse_fraction(rng):
    """Fractions with long runs of zeros or ones, which reach the rounding corners."""
    style = rng.randrange(4)
    if style == 0:
        return rng.getrandbits(23) & ~((1 << rng.randrange(24)) - 1)
    if style == 1:
        return rng.getrandbits(23) | ((1 << rng.randrange(24)) - 1)
    if style == 2:
        return 1 << rng.randrange(23)
    return rng.getrandbits(23)


# -----------------------------------------------------------------------------
# FMA operand classes
# -----------------------------------------------------------------------------

def fma_random(rng):
    kind = rng.randrange(100)
    if kind < 20:
        a, b, c = rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)
    elif kind < 45:
        # addend within the alignment window
        a = normal(rng, rng.randrange(64, 192))
        b = normal(rng, rng.randrange(64, 192))
        ep = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        c = normal(rng, ep + rng.randrange(-80, 81))
    elif kind < 65:
        # cancellation: the addend copies the top of the product
        a = pack(rng.getrandbits(1), rng.randrange(90, 165), sparse_fraction(rng))
        b = pack(rng.getrandbits(1), rng.randrange(90, 165), sparse_fraction(rng))
        product = fp32.fma(a, b, 0)
        flip = rng.getrandbits(1)
        c = (product ^ 0x80000000) if flip else product
        c ^= rng.getrandbits(rng.randrange(1, 12))
        c = (c & 0x807FFFFF) | (((((product >> 23) & 0xFF) + rng.randrange(-2, 3)) & 0xFF) << 23)
    elif kind < 75:
        # products near 2^-126
        a = normal(rng, rng.randrange(1, 254))
        eb = -126 + rng.randrange(-3, 4) + 127 - ((a >> 23) & 0xFF) + 127
        b = pack(rng.getrandbits(1), max(1, min(254, eb)), sparse_fraction(rng))
        pick = rng.randrange(3)
        if pick == 0:
            c = pack(rng.getrandbits(1), 0, 0)
        elif pick == 1:
            c = pack(rng.getrandbits(1), rng.randrange(1, 4), sparse_fraction(rng))
        else:
            c = pack(rng.getrandbits(1), 0, rng.getrandbits(23))
    elif kind < 83:
        # products near overflow
        a = normal(rng, rng.randrange(128, 255))
        eb = 127 + rng.randrange(-2, 3) + 127 - ((a >> 23) & 0xFF) + 127
        b = pack(rng.getrandbits(1), max(1, min(254, eb)), sparse_fraction(rng))
        c = normal(rng, rng.randrange(240, 255)) if rng.getrandbits(1) else rng.getrandbits(32)
    elif kind < 93:
        # ties: the product is an odd multiple of half an ulp of c
        c = pack(rng.getrandbits(1), rng.randrange(40, 215), sparse_fraction(rng))
        odd = 2 * rng.randrange(1 << rng.randrange(1, 11)) + 1
        width = odd.bit_length()
        b = pack(rng.getrandbits(1), 127 + width - 1, (odd << (24 - width)) & 0x7FFFFF)
        ec = (c >> 23) & 0xFF
        a = pack(rng.getrandbits(1), ec - 24 - (width - 1), 0)
    else:
        a = pack(rng.getrandbits(1), rng.randrange(256), sparse_fraction(rng))
        b = pack(rng.getrandbits(1), rng.randrange(256), sparse_fraction(rng))
        c = pack(rng.getrandbits(1), rng.randrange(256), sparse_fraction(rng))

    operands = [a, b, c]
    for index in range(3):
        if rng.randrange(40) == 0:
            operands[index] = rng.choice(SPECIALS) ^ (rng.getrandbits(1) << 31)
    return tuple(operands)


def fma_edges():
    return list(itertools.product(SPECIALS, repeat=3))


def fix_random(rng):
    kind = rng.randrange(100)
    if kind < 30:
        value = rng.getrandbits(32)
        scale = rng.randrange(-128, 128)
    elif kind < 70:
        # rounding region and the int64 limits
        value = pack(rng.getrandbits(1), rng.randrange(80, 200), sparse_fraction(rng))
        shift = rng.choice([rng.randrange(-28, 2), rng.randrange(36, 44), rng.randrange(-30, 45)])
        scale = max(-128, min(127, shift - ((value >> 23) & 0xFF) + 150))
    elif kind < 85:
        # exact halves
        value = pack(rng.getrandbits(1), rng.randrange(100, 160), sparse_fraction(rng))
        low = (value & 0x7FFFFF) | 0x800000
        trailing = (low & -low).bit_length() - 1
        scale = max(-128, min(127, -(((value >> 23) & 0xFF) - 150 + trailing) - 1))
    else:
        value = rng.choice(SPECIALS) ^ (rng.getrandbits(1) << 31)
        scale = rng.randrange(-128, 128)
    return value, scale


def fix_edges():
    values = SPECIALS + [0x5f000000, 0xdf000000, 0xdf000001, 0x5effffff, 0xdeffffff, 0x3f000000, 0xbf000000,
                         0x3fc00000, 0x40200000, 0xbfc00000, 0x3e800000]
    scales = [-128, -127, -100, -64, -40, -30, -25, -24, -23, -1, 0, 1, 23, 39, 40, 41, 63, 64, 100, 126, 127]
    return list(itertools.product(values, scales))


# -----------------------------------------------------------------------------
# Expected values, checked against the exact reference
# -----------------------------------------------------------------------------

def fma_line(operands):
    a, b, c = operands
    expected = fp32.fma(a, b, c)
    exact = exact_reference.fma(a, b, c)
    if expected != exact:
        raise SystemExit('reference disagreement: fma(%08x, %08x, %08x) model %08x exact %08x'
                         % (a, b, c, expected, exact))
    return '%08x%08x%08x%08x' % (a, b, c, expected)


def fix_line(operands):
    value, scale = operands
    fixed, flag = fp32.fix(value, scale)
    exact = exact_reference.fix(value, scale)
    if (fixed, flag) != exact:
        raise SystemExit('reference disagreement: fix(%08x, %d) model %r exact %r' % (value, scale, (fixed, flag), exact))
    return '%08x%02x%016x%x' % (value, scale & 0xFF, fixed & 0xFFFFFFFFFFFFFFFF, int(flag))


def write(path, lines):
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))
        handle.write('\n')


def main():
    parser = argparse.ArgumentParser(description='eri_fma and eri_fix test vectors')
    parser.add_argument('--out', required=True)
    parser.add_argument('--fma-count', type=int, default=1000000)
    parser.add_argument('--fix-count', type=int, default=200000)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    fma_cases = fma_edges() + [fma_random(rng) for _ in range(args.fma_count)]
    fix_cases = fix_edges() + [fix_random(rng) for _ in range(args.fix_count)]

    os.makedirs(args.out, exist_ok=True)
    with multiprocessing.Pool(args.jobs) as pool:
        fma_lines = pool.map(fma_line, fma_cases, chunksize=4096)
        fix_lines = pool.map(fix_line, fix_cases, chunksize=4096)
    write(os.path.join(args.out, 'fma_vectors.hex'), fma_lines)
    write(os.path.join(args.out, 'fix_vectors.hex'), fix_lines)
    print('fma vectors %d, fix vectors %d' % (len(fma_lines), len(fix_lines)))


if __name__ == '__main__':
    main()

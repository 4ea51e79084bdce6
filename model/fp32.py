# -----------------------------------------------------------------------------
# fp32.py
# Bit-exact FP32 fma, fixed-point conversion, saturating add
# -----------------------------------------------------------------------------

import struct

CANONICAL_NAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000

INT64_MAX = (1 << 63) - 1
INT64_MIN = -(1 << 63)

_EXP_MASK = 0x7F800000
_FRAC_MASK = 0x007FFFFF
_HIDDEN = 0x00800000


# -----------------------------------------------------------------------------
# Conversions
# -----------------------------------------------------------------------------

def f2b(value):
    """FP32 encoding of a Python float, rounded to nearest even."""
    try:
        return struct.unpack('<I', struct.pack('<f', value))[0]
    except OverflowError:
        return POS_INF if value > 0 else NEG_INF


def b2f(bits):
    """Python float of an FP32 encoding."""
    return struct.unpack('<f', struct.pack('<I', bits & 0xFFFFFFFF))[0]


def is_nan(bits):
    return (bits & _EXP_MASK) == _EXP_MASK and (bits & _FRAC_MASK) != 0


def _round_pack(sign, mantissa, exponent):
    # value = (-1)^sign * mantissa * 2^exponent, mantissa > 0
    length = mantissa.bit_length()
    if length > 24:
        shift = length - 24
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
            if kept == 0x1000000:
                kept = 0x800000
                shift += 1
        exponent += shift
    else:
        kept = mantissa << (24 - length)
        exponent -= 24 - length

    # kept in [2^23, 2^24), value = kept * 2^exponent
    biased = exponent + 23 + 127
    if biased <= 0:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | POS_INF
    return (sign << 31) | (biased << 23) | (kept & _FRAC_MASK)


# -----------------------------------------------------------------------------
# Fused multiply-add
# -----------------------------------------------------------------------------

def fma(a, b, c):
    """fma(a, b, c) = a*b + c rounded once to nearest even, on encodings."""
    exp_a = (a >> 23) & 0xFF
    exp_b = (b >> 23) & 0xFF
    exp_c = (c >> 23) & 0xFF
    sign_p = (a ^ b) >> 31
    sign_c = c >> 31

    # specials
    if exp_a == 255 or exp_b == 255 or exp_c == 255:
        if is_nan(a) or is_nan(b) or is_nan(c):
            return CANONICAL_NAN
        zero_a = exp_a == 0
        zero_b = exp_b == 0
        inf_p = exp_a == 255 or exp_b == 255
        if inf_p and (zero_a or zero_b):
            return CANONICAL_NAN
        if inf_p:
            if exp_c == 255 and sign_c != sign_p:
                return CANONICAL_NAN
            return (sign_p << 31) | POS_INF
        return c

    # zero product, subnormals read as zero
    if exp_a == 0 or exp_b == 0:
        if exp_c == 0:
            if sign_p and sign_c:
                return NEG_ZERO
            return POS_ZERO
        return c

    mant_p = ((a & _FRAC_MASK) | _HIDDEN) * ((b & _FRAC_MASK) | _HIDDEN)
    scale_p = exp_a + exp_b - 300

    if exp_c == 0:
        return _round_pack(sign_p, mant_p, scale_p)

    mant_c = (c & _FRAC_MASK) | _HIDDEN
    scale_c = exp_c - 150

    # A term far below the other only steers the rounding. It is replaced by
    # a sticky unit three places below the larger term to keep integers short.
    if scale_c < scale_p - 50:
        mant_p <<= 3
        scale_p -= 3
        scale_c = scale_p
        mant_c = 1
    elif scale_p + 48 < scale_c - 26:
        mant_c <<= 3
        scale_c -= 3
        scale_p = scale_c
        mant_p = 1

    if scale_p >= scale_c:
        mant_p <<= scale_p - scale_c
        low = scale_c
    else:
        mant_c <<= scale_c - scale_p
        low = scale_p

    if sign_p == sign_c:
        return _round_pack(sign_p, mant_p + mant_c, low)
    total = mant_p - mant_c
    if total > 0:
        return _round_pack(sign_p, total, low)
    if total < 0:
        return _round_pack(sign_c, -total, low)
    return POS_ZERO


# -----------------------------------------------------------------------------
# Fixed point
# -----------------------------------------------------------------------------

def fix(v, scale):
    """v * 2^scale rounded to nearest even as int64, with saturation flag."""
    exponent = (v >> 23) & 0xFF
    negative = v >> 31
    if exponent == 255:
        if v & _FRAC_MASK:
            return 0, True
        return (INT64_MIN, True) if negative else (INT64_MAX, True)
    if exponent == 0:
        return 0, False

    mantissa = (v & _FRAC_MASK) | _HIDDEN
    shift = exponent - 150 + scale
    if shift >= 0:
        if shift > 40:
            magnitude = 1 << 64
        else:
            magnitude = mantissa << shift
    else:
        drop = -shift
        if drop > 25:
            return 0, False
        magnitude = mantissa >> drop
        rest = mantissa & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and (magnitude & 1)):
            magnitude += 1

    if negative:
        if magnitude > (1 << 63):
            return INT64_MIN, True
        return -magnitude, False
    if magnitude > INT64_MAX:
        return INT64_MAX, True
    return magnitude, False


def sat_add(x, y):
    """Saturating int64 add, with flag when clamped."""
    total = x + y
    if total > INT64_MAX:
        return INT64_MAX, True
    if total < INT64_MIN:
        return INT64_MIN, True
    return total, False


def to_unsigned64(value):
    return value & 0xFFFFFFFFFFFFFFFF

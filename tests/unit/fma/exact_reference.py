# -----------------------------------------------------------------------------
# exact_reference.py
# FP32 fma and fix on exact rationals
# -----------------------------------------------------------------------------

from fractions import Fraction

CANONICAL_NAN = 0x7FC00000
INT64_MAX = (1 << 63) - 1
INT64_MIN = -(1 << 63)


# -----------------------------------------------------------------------------
# Operand classes
# -----------------------------------------------------------------------------

def fields(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def value_of(bits):
    """Exact value of a finite encoding, subnormals read as zero."""
    sign, exponent, fraction = fields(bits)
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def is_nan(bits):
    _, exponent, fraction = fields(bits)
    return exponent == 255 and fraction != 0


def is_inf(bits):
    _, exponent, fraction = fields(bits)
    return exponent == 255 and fraction == 0


def is_zero(bits):
    return fields(bits)[1] == 0


# -----------------------------------------------------------------------------
# Rounding
# -----------------------------------------------------------------------------

def round_to_fp32(value):
    """Round a nonzero rational to nearest even, unbounded exponent, then flush."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    scaled = magnitude * Fraction(2) ** (23 - exponent)
    kept = scaled.numerator // scaled.denominator
    remainder = scaled - kept
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and kept & 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1

    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (kept & 0x7FFFFF)


# -----------------------------------------------------------------------------
# Fused multiply-add
# -----------------------------------------------------------------------------

def fma(a, b, c):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    sign_product = (a ^ b) >> 31
    sign_c = c >> 31
    product_inf = is_inf(a) or is_inf(b)
    if product_inf and (is_zero(a) or is_zero(b)):
        return CANONICAL_NAN
    if product_inf and is_inf(c) and sign_c != sign_product:
        return CANONICAL_NAN
    if product_inf:
        return (sign_product << 31) | 0x7F800000
    if is_inf(c):
        return c

    exact = value_of(a) * value_of(b) + value_of(c)
    if exact != 0:
        return round_to_fp32(exact)

    # exact zero: -0 only when both terms are -0
    product_zero = is_zero(a) or is_zero(b)
    if product_zero and is_zero(c) and sign_product and sign_c:
        return 0x80000000
    return 0


# -----------------------------------------------------------------------------
# Fixed point
# -----------------------------------------------------------------------------

def fix(bits, scale):
    """Returns (int64 value, saturated)."""
    if is_nan(bits):
        return 0, True
    sign = bits >> 31
    if is_inf(bits):
        return (INT64_MIN if sign else INT64_MAX), True

    scaled = value_of(bits) * Fraction(2) ** scale
    whole = scaled.numerator // scaled.denominator
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole & 1):
        whole += 1

    if whole > INT64_MAX:
        return INT64_MAX, True
    if whole < INT64_MIN:
        return INT64_MIN, True
    return whole, False

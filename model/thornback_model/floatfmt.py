"""Solver number format: binary32 layout, round to nearest even, flush to zero, saturation.

Values are carried as Python floats that always hold a representable binary32 number.
Every operation forms its result in float64 and rounds it once more to 24 significant
bits. For +, -, * and / of binary32 operands this double rounding gives the correctly
rounded result, because 53 >= 2 * 24 + 2, and float64 never underflows on these operands,
so the flush test is made on the value rounded with unbounded exponent as required.
"""

import math
import struct

MIN_NORMAL = 2.0 ** -126
MAX_FINITE = (2.0 - 2.0 ** -23) * 2.0 ** 127
SIGNIFICAND_BITS = 24


def f(x):
    """Round a float64 value to binary32 with flush to zero and saturation."""
    if x == 0.0:
        return 0.0
    if math.isinf(x):
        return math.copysign(MAX_FINITE, x)
    mantissa, exponent = math.frexp(x)
    integer = round(mantissa * (1 << SIGNIFICAND_BITS))
    result = math.ldexp(integer, exponent - SIGNIFICAND_BITS)

    # all results below the smallest normal are +0, exact zeros included
    if abs(result) < MIN_NORMAL:
        return 0.0
    if abs(result) > MAX_FINITE:
        return math.copysign(MAX_FINITE, result)
    return result


def add(a, b):
    return f(a + b)


def sub(a, b):
    return f(a - b)


def mul(a, b):
    return f(a * b)


def recip(a):
    # 1/0 is taken as an overflow and saturates to +max, so no infinity can arise
    if a == 0.0:
        return MAX_FINITE
    return f(1.0 / a)


def from_int(n):
    n = int(n)
    if abs(n) >= 1 << 53:
        raise ValueError("integer too wide for the conversion model")
    return f(float(n))


def scale2(a, k):
    """Multiply by 2**k exactly, then flush or saturate."""
    return f(math.ldexp(a, int(k)))


def to_int_rne(a, k):
    """Round a * 2**k to the nearest integer, ties to even."""
    return round(math.ldexp(a, int(k)))


# complex operations on (re, im) pairs

def cmul(a, b):
    return (sub(mul(a[0], b[0]), mul(a[1], b[1])),
            add(mul(a[0], b[1]), mul(a[1], b[0])))


def cmulc(a, b):
    """a * conj(b)"""
    return (add(mul(a[0], b[0]), mul(a[1], b[1])),
            sub(mul(a[1], b[0]), mul(a[0], b[1])))


def csub(a, b):
    return (sub(a[0], b[0]), sub(a[1], b[1]))


def rmul(r, a):
    return (mul(r, a[0]), mul(r, a[1]))


# bit patterns

def to_bits(a):
    """Binary32 bit pattern of a value already in the format."""
    if a == 0.0:
        return 0
    if f(a) != a:
        raise ValueError("value is not a normal binary32 number: %r" % a)
    return struct.unpack("<I", struct.pack("<f", a))[0]


def from_bits(bits):
    """Value of a binary32 register; subnormal patterns read as +0."""
    bits = int(bits) & 0xFFFFFFFF
    exponent = (bits >> 23) & 0xFF
    if exponent == 0xFF:
        raise ValueError("infinity or NaN pattern 0x%08x is outside the format" % bits)
    if exponent == 0:
        return 0.0
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def register_value(value):
    """Accept a binary32 bit pattern (int) or a representable float."""
    if isinstance(value, float):
        if value != 0.0 and f(value) != value:
            raise ValueError("%r is not a binary32 value" % value)
        return value if value != 0.0 else 0.0
    return from_bits(value)

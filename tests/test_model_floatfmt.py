"""Solver number format against exact rational arithmetic."""

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from thornback_model import floatfmt as ff  # noqa: E402

MIN_NORMAL = Fraction(1, 2 ** 126)
MAX_FINITE = Fraction(2 ** 24 - 1) * 2 ** 104


def exact_round(q):
    """Nearest even with unbounded exponent, then flush and saturate, all in rationals."""
    if q == 0:
        return 0.0
    sign = -1 if q < 0 else 1
    a = abs(q)
    e = a.numerator.bit_length() - a.denominator.bit_length()
    while Fraction(2) ** e > a:
        e -= 1
    while Fraction(2) ** (e + 1) <= a:
        e += 1
    scaled = a / Fraction(2) ** (e - 23)
    n = scaled.numerator // scaled.denominator
    rest = scaled - n
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and n % 2):
        n += 1
    value = n * Fraction(2) ** (e - 23)
    if value < MIN_NORMAL:
        return 0.0
    if value > MAX_FINITE:
        value = MAX_FINITE
    return sign * float(value)


def random_binary32(rng, low=-126, high=127):
    mantissa = rng.choice([0, 1, 0x7FFFFF, 0x400000, rng.getrandbits(23), rng.getrandbits(23)])
    value = (1 + Fraction(mantissa, 2 ** 23)) * Fraction(2) ** rng.randint(low, high)
    return float(value) * rng.choice([1, -1])


OPS = {
    "add": (ff.add, lambda a, b: Fraction(a) + Fraction(b)),
    "sub": (ff.sub, lambda a, b: Fraction(a) - Fraction(b)),
    "mul": (ff.mul, lambda a, b: Fraction(a) * Fraction(b)),
}


@pytest.mark.parametrize("name", sorted(OPS))
def test_random_operations(name):
    rng = random.Random(name)
    model, exact = OPS[name]
    for _ in range(6000):
        a = random_binary32(rng)
        if name == "mul":
            # half of the products land near the flush and overflow limits
            e = math.frexp(a)[1]
            edge = rng.choice([-126, 128])
            low, high = max(-126, edge - e - 2), min(127, edge - e + 1)
            if rng.random() < 0.5 or low > high:
                low, high = -126, 127
            b = random_binary32(rng, low, high)
        else:
            e = math.frexp(a)[1] - 1
            b = random_binary32(rng, max(-126, e - 40), min(127, e + 2))
        assert ff.to_bits(model(a, b)) == ff.to_bits(exact_round(exact(a, b))), (a, b)


def test_random_reciprocals():
    rng = random.Random(7)
    for _ in range(6000):
        a = random_binary32(rng)
        assert ff.recip(a) == exact_round(1 / Fraction(a)), a


def test_ties_go_to_even():
    ulp = 2.0 ** -23
    assert ff.add(1.0, ulp / 2) == 1.0
    assert ff.add(1.0 + ulp, ulp / 2) == 1.0 + 2 * ulp
    assert ff.from_int(2 ** 24 + 1) == 2.0 ** 24
    assert ff.from_int(2 ** 24 + 3) == 2.0 ** 24 + 4
    assert ff.from_int(-(2 ** 31)) == -2.0 ** 31
    assert ff.from_int(2 ** 31 - 1) == 2.0 ** 31
    assert ff.to_int_rne(2.5, 0) == 2
    assert ff.to_int_rne(3.5, 0) == 4
    assert ff.to_int_rne(-2.5, 0) == -2


def test_flush_uses_the_unbounded_exponent():
    # (1 + 2^-23)(2 - 2^-22) 2^-127 = 2^-126 - 2^-172 rounds up to the smallest normal
    a = (1 + 2.0 ** -23) * 2.0 ** -63
    b = (2 - 2.0 ** -22) * 2.0 ** -64
    assert ff.mul(a, b) == 2.0 ** -126
    assert ff.mul(2.0 ** -100, 2.0 ** -27) == 0.0
    assert ff.sub(2.0 ** -125, 2.0 ** -126 + 2.0 ** -149) == 0.0
    assert ff.scale2(2.0 ** -120, -7) == 0.0
    assert ff.scale2(2.0 ** -120, -6) == 2.0 ** -126
    assert ff.recip(ff.MAX_FINITE) == 0.0


def test_zero_is_always_positive():
    assert ff.to_bits(ff.sub(1.5, 1.5)) == 0
    assert ff.to_bits(ff.mul(-3.0, 0.0)) == 0
    assert ff.to_bits(ff.mul(-(2.0 ** -70), 2.0 ** -70)) == 0
    assert ff.to_bits(ff.add(-0.0, -0.0)) == 0


def test_overflow_saturates():
    assert ff.mul(2.0 ** 127, 2.0) == ff.MAX_FINITE
    assert ff.mul(-(2.0 ** 127), 2.0) == -ff.MAX_FINITE
    assert ff.add(ff.MAX_FINITE, ff.MAX_FINITE) == ff.MAX_FINITE
    # a tie above max finite rounds to 2^128 and saturates back
    assert ff.add(ff.MAX_FINITE, 2.0 ** 103) == ff.MAX_FINITE
    assert ff.scale2(1.0, 200) == ff.MAX_FINITE
    assert ff.recip(0.0) == ff.MAX_FINITE


def test_register_patterns():
    assert ff.from_bits(0x3F800000) == 1.0
    assert ff.from_bits(0xC0490FDB) == ff.f(-3.14159265358979)
    assert ff.from_bits(0x00000001) == 0.0
    assert ff.from_bits(0x807FFFFF) == 0.0
    assert ff.to_bits(ff.from_bits(0x4B7FFFFF)) == 0x4B7FFFFF
    with pytest.raises(ValueError):
        ff.from_bits(0x7F800000)
    with pytest.raises(ValueError):
        ff.register_value(0.1)

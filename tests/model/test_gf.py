import numpy as np

from model import bch, gf


def test_alpha_is_primitive():
    powers = gf.EXP[:gf.ORDER]
    assert len(set(powers.tolist())) == gf.ORDER
    assert 0 not in powers
    assert gf.alpha(gf.ORDER) == 1


def test_reduction_polynomial():
    # alpha^10 = alpha^3 + 1
    assert gf.alpha(10) == 0b1001
    assert gf.alpha(11) == 0b10010


def test_field_axioms():
    rng = np.random.default_rng(7)
    for a, b, c in rng.integers(0, 1024, (2000, 3)).tolist():
        assert gf.multiply(a, b) == gf.multiply(b, a)
        assert gf.multiply(gf.multiply(a, b), c) == gf.multiply(a, gf.multiply(b, c))
        assert gf.multiply(a, b ^ c) == gf.multiply(a, b) ^ gf.multiply(a, c)
        if b:
            assert gf.multiply(gf.divide(a, b), b) == a
            assert gf.multiply(b, gf.inverse(b)) == 1


def test_multiply_against_carryless_product():
    rng = np.random.default_rng(8)
    for a, b in rng.integers(0, 1024, (500, 2)).tolist():
        product = 0
        for bit in range(10):
            if b >> bit & 1:
                product ^= a << bit
        for bit in range(18, 9, -1):
            if product >> bit & 1:
                product ^= gf.POLYNOMIAL << (bit - 10)
        assert gf.multiply(a, b) == product


def test_generator():
    assert bch.GENERATOR_DEGREE == 30

    # roots alpha^1 to alpha^6 give the designed distance 7
    for exponent in range(1, 7):
        value = 0
        for degree in range(bch.GENERATOR_DEGREE + 1):
            if bch.GENERATOR >> degree & 1:
                value ^= gf.alpha(exponent * degree)
        assert value == 0
    for element in (gf.alpha(1), gf.alpha(3), gf.alpha(5)):
        assert gf.minimal_polynomial(element).bit_length() - 1 == 10
    # g(x) divides x^1023 + 1
    remainder = 1 << 1023 | 1
    while remainder.bit_length() > bch.GENERATOR_DEGREE:
        remainder ^= bch.GENERATOR << (remainder.bit_length() - 1 - bch.GENERATOR_DEGREE)
    assert remainder == 0

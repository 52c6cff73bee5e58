"""GF(2^10) arithmetic with the primitive polynomial x^10 + x^3 + 1."""

import numpy as np

M = 10
ORDER = (1 << M) - 1
POLYNOMIAL = 0x409

# Elements are 10-bit integers, bit i the coefficient of alpha^i.
EXP = np.zeros(2 * ORDER, dtype=np.int64)
LOG = np.full(1 << M, -1, dtype=np.int64)

_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    EXP[_power + ORDER] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & (1 << M):
        _value ^= POLYNOMIAL
del _value, _power


def alpha(power):
    return int(EXP[power % ORDER])


def log(value):
    if value == 0:
        raise ZeroDivisionError("log of zero")
    return int(LOG[value])


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return int(EXP[LOG[a] + LOG[b]])


def divide(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^10)")
    if a == 0:
        return 0
    return int(EXP[(LOG[a] - LOG[b]) % ORDER])


def power(a, exponent):
    if exponent == 0:
        return 1
    if a == 0:
        return 0
    return int(EXP[(LOG[a] * exponent) % ORDER])


def inverse(a):
    return divide(1, a)


def minimal_polynomial(element):
    """Minimal polynomial of a field element over GF(2), as an int (bit k = x^k)."""
    conjugates = []
    value = element
    while value not in conjugates:
        conjugates.append(value)
        value = multiply(value, value)

    # product of (x + c) over the conjugates, coefficients in GF(2^10)
    coefficients = [1]
    for root in conjugates:
        shifted = [0] + coefficients
        for k, coefficient in enumerate(coefficients):
            shifted[k] ^= multiply(coefficient, root)
        coefficients = shifted

    result = 0
    for k, coefficient in enumerate(coefficients):
        if coefficient not in (0, 1):
            raise ArithmeticError("minimal polynomial not binary")
        result |= coefficient << k
    return result

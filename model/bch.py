"""Extended shortened BCH(1020, 989) component code."""

from functools import lru_cache

import numpy as np

from . import gf

LENGTH = 1020
INFORMATION = 989
CHECK = 31
PARITY_INDEX = 1019
SHORTENED = 1019
NO_INDEX = 0x3FF


def _multiply_binary(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


GENERATOR = _multiply_binary(
    _multiply_binary(gf.minimal_polynomial(gf.alpha(1)), gf.minimal_polynomial(gf.alpha(3))),
    gf.minimal_polynomial(gf.alpha(5)),
)
GENERATOR_DEGREE = GENERATOR.bit_length() - 1


def degree_of(index):
    return SHORTENED - 1 - index


def index_of(degree):
    return SHORTENED - 1 - degree


# Syndrome contribution of every bit, {P, S5, S3, S1}.
CONTRIBUTION = np.zeros(LENGTH, dtype=np.int64)
for _index in range(SHORTENED):
    _degree = degree_of(_index)
    CONTRIBUTION[_index] = (
        gf.alpha(_degree)
        | gf.alpha(3 * _degree) << 10
        | gf.alpha(5 * _degree) << 20
        | 1 << 30
    )
CONTRIBUTION[PARITY_INDEX] = 1 << 30
del _index, _degree

CONTRIBUTION_BITS = ((CONTRIBUTION[:, None] >> np.arange(CHECK)) & 1).astype(np.int32)
_WEIGHTS = (1 << np.arange(CHECK)).astype(np.int64)


def split(syndrome):
    return syndrome & 0x3FF, (syndrome >> 10) & 0x3FF, (syndrome >> 20) & 0x3FF, (syndrome >> 30) & 1


def syndrome_of(bits):
    """Syndrome of one 1020-bit word (array of 0/1)."""
    positions = np.flatnonzero(bits)
    return int(np.bitwise_xor.reduce(CONTRIBUTION[positions])) if positions.size else 0


def syndromes_of(words):
    """Syndromes of the rows of a (n, 1020) 0/1 array."""
    parity = (np.asarray(words, dtype=np.int32) @ CONTRIBUTION_BITS) & 1
    return parity.astype(np.int64) @ _WEIGHTS


def syndrome_of_indices(indices):
    result = 0
    for index in indices:
        result ^= int(CONTRIBUTION[index])
    return result


# Systematic encoding: x^(30 + k) mod g(x) for every information degree.
def _remainder_matrix():
    rows = np.zeros((INFORMATION, GENERATOR_DEGREE), dtype=np.int32)
    remainder = 1 << GENERATOR_DEGREE
    remainder ^= GENERATOR
    for k in range(INFORMATION):
        # row for information bit j has degree 1018 - j = 30 + (988 - j)
        rows[INFORMATION - 1 - k] = [(remainder >> bit) & 1 for bit in range(GENERATOR_DEGREE)]
        remainder <<= 1
        if remainder >> GENERATOR_DEGREE & 1:
            remainder ^= GENERATOR
    return rows


_REMAINDER = _remainder_matrix()
# column c of the check part (index 989 + c) holds degree 29 - c
_CHECK_ORDER = np.arange(GENERATOR_DEGREE - 1, -1, -1)


def encode(information):
    """Codewords for a (n, 989) or (989,) 0/1 array, each 1020 bits long."""
    information = np.asarray(information, dtype=np.int32)
    single = information.ndim == 1
    information = np.atleast_2d(information)
    remainder = (information @ _REMAINDER) & 1
    check = remainder[:, _CHECK_ORDER]
    parity = (information.sum(axis=1) + check.sum(axis=1)) & 1
    words = np.concatenate([information, check, parity[:, None]], axis=1).astype(np.uint8)
    return words[0] if single else words


# Brute-force root search over the 1019 locations.
_NEGATIVE_DEGREES = (-np.arange(SHORTENED)) % gf.ORDER


def _locate(coefficients):
    """Indices j whose locator X = alpha^(1018 - j) has sigma(1/X) = 0."""
    total = np.ones(SHORTENED, dtype=np.int64)
    for order, coefficient in enumerate(coefficients, start=1):
        if coefficient:
            total ^= gf.EXP[(gf.LOG[coefficient] + order * _NEGATIVE_DEGREES) % gf.ORDER]
    degrees = np.flatnonzero(total == 0)
    return sorted(index_of(int(degree)) for degree in degrees)


@lru_cache(maxsize=1 << 18)
def decode(syndrome):
    """Return (fail, indices) for a 31-bit syndrome; indices ascending."""
    s1, s3, s5, parity = split(syndrome)

    if s1 == 0 and s3 == 0 and s5 == 0:
        located = []
    elif s1 != 0 and gf.power(s1, 3) == s3:
        if s5 != gf.power(s1, 5):
            return True, ()
        degree = gf.log(s1)
        if degree >= SHORTENED:
            return True, ()
        located = [index_of(degree)]
    elif gf.power(s1, 3) ^ s3 == 0:
        # S1 = S3 = 0 with S5 nonzero matches no pattern of three or fewer errors
        return True, ()
    else:
        d = gf.power(s1, 3) ^ s3
        sigma2 = gf.divide(gf.multiply(gf.multiply(s1, s1), s3) ^ s5, d)
        sigma3 = d ^ gf.multiply(s1, sigma2)
        order = 3 if sigma3 else 2
        located = _locate((s1, sigma2, sigma3))
        if len(located) != order:
            return True, ()

    if len(located) % 2 != parity:
        if len(located) == 3:
            return True, ()
        located.append(PARITY_INDEX)
    return False, tuple(located)

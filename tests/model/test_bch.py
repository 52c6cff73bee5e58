import os

import numpy as np
import pytest

from model import bch, gf

VECTORS = os.path.join(os.path.dirname(__file__), "..", "cases", "decoder_vectors.hex")


@pytest.fixture(scope="module")
def pairs():
    """Syndrome of every pattern of weight 2 or less, for an exhaustive weight-3 search."""
    contribution = [int(value) for value in bch.CONTRIBUTION]
    table = {0: ()}
    for a in range(bch.LENGTH):
        table[contribution[a]] = (a,)
    for a in range(bch.LENGTH):
        for b in range(a + 1, bch.LENGTH):
            table[contribution[a] ^ contribution[b]] = (a, b)
    return contribution, table


def nearest(syndrome, pairs):
    """The unique pattern of weight 3 or less with this syndrome, or None."""
    contribution, table = pairs
    if syndrome in table:
        return table[syndrome]
    for c in range(bch.LENGTH):
        found = table.get(syndrome ^ contribution[c])
        if found is not None and len(found) == 2 and c not in found:
            return tuple(sorted(found + (c,)))
    return None


def test_encoder_gives_zero_syndromes():
    rng = np.random.default_rng(1)
    words = bch.encode(rng.integers(0, 2, (200, bch.INFORMATION)))
    assert not bch.syndromes_of(words).any()
    assert not (words.sum(axis=1) % 2).any()


def test_syndrome_fields():
    # bit 0 is the coefficient of x^1018
    s1, s3, s5, parity = bch.split(bch.syndrome_of_indices([0]))
    assert (s1, s3, s5, parity) == (gf.alpha(1018), gf.alpha(3 * 1018), gf.alpha(5 * 1018), 1)
    assert bch.syndrome_of_indices([1018]) == 1 | 1 << 10 | 1 << 20 | 1 << 30
    assert bch.syndrome_of_indices([bch.PARITY_INDEX]) == 1 << 30


def test_encoder_check_bits_are_remainder():
    rng = np.random.default_rng(2)
    information = rng.integers(0, 2, bch.INFORMATION)
    word = bch.encode(information)
    polynomial = 0
    for index in range(bch.SHORTENED):
        polynomial |= int(word[index]) << bch.degree_of(index)
    while polynomial.bit_length() > bch.GENERATOR_DEGREE:
        polynomial ^= bch.GENERATOR << (polynomial.bit_length() - 1 - bch.GENERATOR_DEGREE)
    assert polynomial == 0


@pytest.mark.parametrize("weight", [0, 1, 2, 3])
def test_corrects_up_to_three(weight):
    rng = np.random.default_rng(10 + weight)
    words = bch.encode(rng.integers(0, 2, (300, bch.INFORMATION)))
    for trial, word in enumerate(words):
        if trial % 3 == 0 and weight:
            indices = rng.choice(bch.SHORTENED, weight - 1, replace=False).tolist() + [bch.PARITY_INDEX]
        else:
            indices = rng.choice(bch.LENGTH, weight, replace=False).tolist()
        received = word.copy()
        received[indices] ^= 1
        fail, flips = bch.decode(bch.syndrome_of(received))
        assert not fail
        assert list(flips) == sorted(indices)
        received[list(flips)] ^= 1
        assert (received == word).all()


def test_flags_weight_four():
    rng = np.random.default_rng(20)
    for trial in range(1500):
        size = bch.SHORTENED if trial % 3 == 0 else bch.LENGTH
        indices = rng.choice(size, 4, replace=False).tolist()
        if trial % 3 == 0:
            indices[-1] = bch.PARITY_INDEX
        assert bch.decode(bch.syndrome_of_indices(indices)) == (True, ())


def test_shortened_part_fails():
    for degree in range(bch.SHORTENED, gf.ORDER):
        syndrome = gf.alpha(degree) | gf.alpha(3 * degree) << 10 | gf.alpha(5 * degree) << 20 | 1 << 30
        assert bch.decode(syndrome) == (True, ())
        assert bch.decode(syndrome ^ bch.syndrome_of_indices([5, 700]))[0]


def test_decoder_matches_exhaustive_search(pairs):
    rng = np.random.default_rng(30)
    for syndrome in rng.integers(0, 1 << 31, 300).tolist():
        expected = nearest(syndrome, pairs)
        assert bch.decode(syndrome) == ((True, ()) if expected is None else (False, expected))


def test_vector_file(pairs):
    with open(VECTORS) as handle:
        lines = [line.split() for line in handle if not line.startswith("#")]
    assert len(lines) >= 2000
    for fields in lines:
        syndrome, fail, count, *indices = (int(field, 16) for field in fields)
        expected = nearest(syndrome, pairs)
        if expected is None:
            assert (fail, count, indices) == (1, 0, [bch.NO_INDEX] * 3)
        else:
            assert (fail, count) == (0, len(expected))
            assert indices == list(expected) + [bch.NO_INDEX] * (3 - len(expected))

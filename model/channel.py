"""Line errors: random bit errors and bursts on the scrambled words."""

import numpy as np


def random_errors(words, ber, rng):
    errors = (rng.random(words.shape) < ber).astype(np.uint8)
    return words ^ errors, int(errors.sum())


def burst(words, start, length, rng):
    """Every line bit in the burst is replaced by a random bit, so half of them are wrong."""
    flat = words.reshape(-1).copy()
    end = min(start + length, flat.size)
    flat[start:end] = rng.integers(0, 2, end - start, dtype=np.uint8)
    return flat.reshape(words.shape)


def shift(words, offset, rng):
    """Delay the line by `offset` bits of noise, as an unaligned deserializer would."""
    if offset == 0:
        return words
    flat = np.concatenate([rng.integers(0, 2, offset, dtype=np.uint8), words.reshape(-1)])
    flat = np.concatenate([flat, rng.integers(0, 2, (-flat.size) % words.shape[1], dtype=np.uint8)])
    return flat.reshape(-1, words.shape[1])

"""OTU2 frames of a block period, the frame-synchronous scrambler and the gearbox."""

import numpy as np

from . import staircase

WORD_BITS = 128
ROW_WORDS = 255
FRAME_ROWS = 4
FRAME_WORDS = FRAME_ROWS * ROW_WORDS
PERIOD_WORDS = 2 * FRAME_WORDS
PAYLOAD_FIRST = 1
FEC_FIRST = 239
FAS = bytes.fromhex("f6f6f6282828")
MFAS_BYTE = 6


def _word_kinds():
    column = np.arange(PERIOD_WORDS) % ROW_WORDS
    overhead = np.flatnonzero(column == 0)
    payload = np.flatnonzero((column >= PAYLOAD_FIRST) & (column < FEC_FIRST))
    fec = np.flatnonzero(column >= FEC_FIRST)
    return overhead, payload, fec


OVERHEAD_WORDS, PAYLOAD_WORDS, FEC_WORDS = _word_kinds()
PAYLOAD_BITS = PAYLOAD_WORDS.size * WORD_BITS
FEC_BITS = FEC_WORDS.size * WORD_BITS
FEC_INFORMATION_BITS = FEC_BITS - staircase.CHECK_LENGTH


def scrambler_sequence(length):
    """Frame-synchronous scrambler output from its all-ones reset, first bit first."""
    state = 0xFFFF
    bits = np.zeros(length, dtype=np.uint8)
    for position in range(length):
        # bit k of state holds the x^(k+1) stage
        bits[position] = state >> 15 & 1
        feedback = (state ^ state >> 2 ^ state >> 11 ^ state >> 15) & 1
        state = (state << 1 | feedback) & 0xFFFF
    return bits


# Scrambler mask of one frame: the six FAS bytes stay clear.
FRAME_MASK = np.zeros(FRAME_WORDS * WORD_BITS, dtype=np.uint8)
FRAME_MASK[8 * len(FAS):] = scrambler_sequence(FRAME_WORDS * WORD_BITS - 8 * len(FAS))
FRAME_MASK = FRAME_MASK.reshape(FRAME_WORDS, WORD_BITS)
PERIOD_MASK = np.concatenate([FRAME_MASK, FRAME_MASK])


def bytes_to_bits(data):
    return np.unpackbits(np.frombuffer(bytes(data), dtype=np.uint8))


def overhead_words(rng, mfas):
    """The eight overhead words of a period, frame A carrying the even MFAS."""
    words = rng.integers(0, 256, (8, 16), dtype=np.uint8)
    for frame in range(2):
        first = words[4 * frame]
        first[:len(FAS)] = np.frombuffer(FAS, dtype=np.uint8)
        first[MFAS_BYTE] = (mfas + frame) & 0xFF
    return np.unpackbits(words, axis=1)


def period_bits(block, overhead):
    """The 2040 descrambled words of a block period as a (2040, 128) bit array."""
    information = staircase.information_sequence(block)
    check = staircase.check_sequence(block)
    words = np.zeros((PERIOD_WORDS, WORD_BITS), dtype=np.uint8)
    words[OVERHEAD_WORDS] = overhead
    words[PAYLOAD_WORDS] = information[:PAYLOAD_BITS].reshape(-1, WORD_BITS)
    fec = np.concatenate([check, information[PAYLOAD_BITS:staircase.CARRIED_INFORMATION]])
    words[FEC_WORDS] = fec.reshape(-1, WORD_BITS)
    return words


def scramble(words):
    """Scramble or descramble whole block periods, which start at frame A."""
    periods = words.shape[0] // PERIOD_WORDS
    return words ^ np.tile(PERIOD_MASK, (periods, 1))


def gearbox(words):
    """Block and overhead words from the descrambled words of one period."""
    payload = words[PAYLOAD_WORDS].reshape(-1)
    fec = words[FEC_WORDS].reshape(-1)
    information = np.concatenate([payload, fec[staircase.CHECK_LENGTH:], np.zeros(len(staircase.FILL_COLUMNS), dtype=np.uint8)])
    block = staircase.assemble(information, fec[:staircase.CHECK_LENGTH])
    return block, words[OVERHEAD_WORDS]


def word_of_bit():
    """Period word that carries each block bit, -1 for the fill bits."""
    index = np.arange(staircase.SIZE * staircase.SIZE).reshape(staircase.SIZE, staircase.SIZE)
    information = staircase.information_sequence(index)
    check = staircase.check_sequence(index)
    stream = np.full((PERIOD_WORDS, WORD_BITS), -1, dtype=np.int64)
    stream[PAYLOAD_WORDS] = information[:PAYLOAD_BITS].reshape(-1, WORD_BITS)
    fec = np.concatenate([check, information[PAYLOAD_BITS:staircase.CARRIED_INFORMATION]])
    stream[FEC_WORDS] = fec.reshape(-1, WORD_BITS)

    flat = stream.reshape(-1)
    carried = flat >= 0
    words = np.full(staircase.SIZE * staircase.SIZE, -1, dtype=np.int64)
    words[flat[carried]] = np.repeat(np.arange(PERIOD_WORDS), WORD_BITS)[carried]
    return words.reshape(staircase.SIZE, staircase.SIZE)


def to_hex(words):
    packed = np.packbits(words, axis=1)
    return [row.tobytes().hex() for row in packed]


def from_hex(lines):
    return np.unpackbits(np.array([np.frombuffer(bytes.fromhex(line), dtype=np.uint8) for line in lines]), axis=1)

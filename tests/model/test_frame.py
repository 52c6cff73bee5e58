import numpy as np

from model import channel, frame, staircase


def test_sequence_lengths():
    assert staircase.INFORMATION_LENGTH == 244290
    assert staircase.CHECK_LENGTH == 15810
    assert frame.PAYLOAD_BITS == 243712
    assert frame.FEC_BITS == 16384
    assert frame.FEC_INFORMATION_BITS == 574


def test_fill_bits_end_the_information_sequence():
    rows = staircase.INFORMATION_ROWS[-4:].tolist()
    columns = staircase.INFORMATION_COLUMNS_OF[-4:].tolist()
    assert rows == [509] * 4
    assert columns == [475, 476, 477, 478]


def test_every_bit_carried_once():
    seen = np.zeros((staircase.SIZE, staircase.SIZE), dtype=int)
    np.add.at(seen, (staircase.INFORMATION_ROWS, staircase.INFORMATION_COLUMNS_OF), 1)
    np.add.at(seen, (staircase.CHECK_ROWS, staircase.CHECK_COLUMNS_OF), 1)
    assert (seen == 1).all()


def test_staircase_sets_are_codewords():
    rng = np.random.default_rng(3)
    blocks = staircase.transmit(3, rng)
    previous = np.zeros((staircase.SIZE, staircase.SIZE), dtype=np.uint8)
    for block in blocks:
        assert not staircase.set_syndromes(previous, block).any()
        assert not block[staircase.FILL_ROW, list(staircase.FILL_COLUMNS)].any()
        previous = block


def test_round_trip():
    rng = np.random.default_rng(4)
    blocks = staircase.transmit(2, rng)
    for number, block in enumerate(blocks):
        overhead = frame.overhead_words(rng, 2 * number)
        line = frame.scramble(frame.period_bits(block, overhead))
        received, received_overhead = frame.gearbox(frame.scramble(line))
        assert (received == block).all()
        assert (received_overhead == overhead).all()


def test_check_bits_in_fec_area():
    words = frame.word_of_bit()
    check = words[:, staircase.INFORMATION_COLUMNS:]
    assert np.isin(check, frame.FEC_WORDS).all()
    assert (words >= 0).sum() == staircase.SIZE * staircase.SIZE - len(staircase.FILL_COLUMNS)
    assert not np.isin(words, frame.OVERHEAD_WORDS).any()
    # the check sequence ends in the fifth-last FEC word of frame B, after the last payload word
    assert check.max() == frame.FEC_WORDS[-5]
    assert check.max() > frame.PAYLOAD_WORDS.max()


def test_word_layout():
    # frame B row 4 ends with its last FEC word, a row is 255 words
    assert frame.OVERHEAD_WORDS.tolist() == [0, 255, 510, 765, 1020, 1275, 1530, 1785]
    assert frame.PAYLOAD_WORDS[:2].tolist() == [1, 2]
    assert frame.FEC_WORDS[:2].tolist() == [239, 240]


def test_scrambler_first_bytes():
    # s(n) = s(n-1) + s(n-3) + s(n-12) + s(n-16) from sixteen ones, worked by hand
    bits = [1] * 16
    while len(bits) < 64:
        bits.append(bits[-1] ^ bits[-3] ^ bits[-12] ^ bits[-16])
    by_hand = bytes(int("".join(map(str, bits[k:k + 8])), 2) for k in range(0, 64, 8))
    assert by_hand == bytes.fromhex("ffff4e9105d2131f")

    mask = np.packbits(frame.FRAME_MASK.reshape(-1))
    assert mask[:6].tobytes() == bytes(6)
    assert mask[6:14].tobytes() == by_hand


def test_fas_and_mfas_on_the_line():
    rng = np.random.default_rng(5)
    blocks = staircase.transmit(2, rng)
    line = np.concatenate([frame.scramble(frame.period_bits(block, frame.overhead_words(rng, 2 * number)))
                           for number, block in enumerate(blocks)])
    packed = np.packbits(line, axis=1)
    descrambled = np.packbits(frame.scramble(line), axis=1)
    for number in range(4):
        start = number * frame.FRAME_WORDS
        assert packed[start, :6].tobytes() == frame.FAS
        assert descrambled[start, 6] == number


def test_bit_offset_keeps_the_stream():
    rng = np.random.default_rng(6)
    words = rng.integers(0, 2, (10, 128), dtype=np.uint8)
    shifted = channel.shift(words, 37, rng)
    assert (shifted.reshape(-1)[37:37 + words.size] == words.reshape(-1)).all()
